# ============================================================================
# pdn.tcl   well taps, supply connections and power grid
# ============================================================================

read_db $::env(DESIGN_DIR)/1_floorplan.odb
source [file join [file dirname [info script]] platform.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Well taps
# ----------------------------------------------------------------------------

# Taps stand 50 um apart in a row and shift by 25 um from row to row, so each
# well, which two rows share, has one every 25 um. Every row segment also
# ends in a tap on both sides, which covers the short rows beside the macros.
set halo [[odb::dbDoubleProperty_find $block macro_halo] getValue]
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -distance       25 \
  -halo_width_x   $halo \
  -halo_width_y   $halo \
  -row_min_width  1.08

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.4 -offset 0.513

# M7 carries the ladders from M6 up to the mesh, one pair every 21.6 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 21.6 -offset 2.000

# East of the last VDD bump column, from x = 130 um to the core's east edge,
# M7 gets a pair every 2.16 um. The register files, the remap table and the
# media-port logic there draw their current from bumps 25 to 50 um away, and
# M7 spreads it vertically as well as M9 does.
set dbu         [$block getDbUnitsPerMicron]
set core_x0     [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_x1     [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set strip_start 130.0

# The last pair's VDD strap ends 1.328 um east of its VSS strap's centre.
set strip_pairs [expr {int(($core_x1 - $strip_start - 1.328) / 2.16) + 1}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 2.16 \
  -offset [expr {$strip_start - $core_x0}] -number_of_straps $strip_pairs

# The mesh fills M8 and M9 with nine straps of each rail in every 50 um. A
# strap's centre is its offset from the core edge, so the first VSS strap
# stands 5.554 um from the die edge and every bump of the controller, a 16 um
# pad at 25 + 50k um for VDD and 50 + 50k um for VSS, is centred on a strap of
# its own rail and covers three of them.
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.178 -pitch 5.556 -offset 3.394 -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.178 -pitch 5.556 -offset 3.394 -starts_with GROUND

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs the cuts of V6 and V8 closer than the rule deck allows, so
# their pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The SRAMs have their supply on M4 stripes. The core's M5 straps run over
# them, and vias join the two.
set ram_masters [lsearch -all -inline $macro_masters fakeram*]
define_pdn_grid -name rams -macro -cells $ram_masters -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid rams -layers {M4 M5}

# The register files draw more than 5 mW each in the IR analysis, and the
# core's 5.4 um pitch leaves each 8.4 um wide file one M5 strap per rail.
# Their own grid puts M5 and M6 straps every 1.08 um and M7 straps every
# 2.16 um over them, which carries that current from the mesh to every M4
# stripe. The M6 straps are 0.160 um wide, 0.380 um apart: at 0.288 um and
# 0.252 um (run r08) they left one signal track in each gap, and the
# router's last markers and shorts of run r08 lay in those gaps over
# u_wf_low, on nets that cross it on M6 to u_wf_high. Each gap now holds
# about four tracks, and each M5 strap keeps its via to every M6 strap.
set regfile_masters [lsearch -all -inline $macro_masters fakeregfile*]
define_pdn_grid -name regfiles -macro -cells $regfile_masters -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid regfiles -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_stripe -grid regfiles -layer M6 -width 0.160 -spacing 0.380 -pitch 1.08 -offset 0.300
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.512 -pitch 2.16 -offset 0.300
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfiles -layers {M7 M8}

pdngen

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(DESIGN_DIR)/2_pdn.odb
