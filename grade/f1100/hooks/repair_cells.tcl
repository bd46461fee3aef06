# ============================================================================
# repair_cells.tcl   SLVT for setup repair after the clock tree
# ============================================================================

# Sourced by the global-route and ECO stages after their cell lists. The
# base flow offers SLVT only at the clock tree stage; at 909 ps the routed
# paths need it later too, within the 25% share. The xp and x1p sizes stay
# barred, as in every stage.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL}]

# In run f02 the ECO stage's setup repair brought the register block's read
# path (u_csr.access_addr to u_csr.rg_rdata) from -6.9 ps to +2.3 ps on its
# estimate, and the routed ECO read -1.9 ps, the sign-off figure. Its setup
# repairs aim 5 ps above zero. The global-route stage sources this file too
# and has no such variable.
set eco_setup_margin 5
