# ============================================================================
# repair_cells.tcl   SLVT for setup repair after the clock tree
# ============================================================================

# Sourced by the global-route and ECO stages after their cell lists. The
# base flow offers SLVT only at the clock tree stage; at 909 ps the routed
# paths need it later too, within the 25% share. The xp and x1p sizes stay
# barred, as in every stage.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL}]
