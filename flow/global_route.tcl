# ============================================================================
# global_route.tcl   global route, antenna and timing repair
# ============================================================================

read_db $::env(DESIGN_DIR)/5_cts.odb
source [file join [file dirname [info script]] platform.tcl]

set reports $::env(DESIGN_DIR)/reports

source [file join [file dirname [info script]] constraints.tcl]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* *_ASAP7_75t_SL}
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}]
# A grade may free more cells for repair: the 1.1 GHz grade frees SLVT.
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/repair_cells.tcl]} {
  source $::env(FLOW_HOOKS)/repair_cells.tcl
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-M7 0.25

global_route \
  -congestion_report_file $reports/route_congestion.rpt \
  -verbose

# ASAP7's technology file has no antenna rules, so this finds nothing; it
# stays in so that the stage does the same on a kit that has them.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $reports/route_antenna.rpt

# Slew, setup and hold on the routed estimate, before the router fixes the
# wires. Hold buffers on long scan hops can break the slew limit, so the
# electrical repair comes first. The edits are routed again incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
set inserted $reports/inserted_grt.rpt
file delete $inserted
set before [instance_names]
repair_design -slew_margin 20 -cap_margin 20
record_inserted $before slew $inserted
set before [instance_names]
# Routed nets differ from the global route's estimate by net: over all nets
# the extracted capacitance was 1.00 times the estimate (median 1.06 above
# 5 fF), but on the worst path of run r07 two nets came out 1.6 times as
# large, and a path with 8 ps at this stage missed by 111 ps at sign-off.
# Setup is repaired here with 30 ps of margin for that spread.
repair_timing -setup -setup_margin 30 -repair_tns 100
record_inserted $before setup $inserted
set before [instance_names]
repair_timing -hold -hold_margin 10
record_inserted $before hold $inserted

# Hold in the shift mode, whose constraints are read over the functional
# ones. The tester pins have no minimum input delay there, against 60 ps for
# the host inputs in func, and on the global-route estimate of run r08 the
# shift mode missed hold at FF on 533 endpoints, at the ingress port
# registers (about -39 ps at their data inputs). Repaired here, the buffers
# are routed with the rest. Back in the functional mode, hold buffers on
# paths short of setup are made faster as far as hold in both modes allows
# (hold_trim.tcl), and setup is then repaired by sizing alone, which keeps
# the hold buffers.
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] hold_trim.tcl]
load_mode shift
set before [instance_names]
repair_timing -hold -hold_margin 10
record_inserted $before hold $inserted
load_mode func
set_dont_use [get_lib_cells {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}]
file delete $reports/hold_trim_grt.rpt
hold_trim 30 10 $reports/hold_trim_grt.rpt
if {[sta::worst_slack_cmd max] < 0.030e-9} {
  set before [instance_names]
  repair_timing -setup -setup_margin 30 -sequence "sizeup,swap"
  record_inserted $before setup $inserted
}
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -verbose
estimate_parasitics -global_routing

report_tns > $reports/route_grt_summary.rpt
report_wns >> $reports/route_grt_summary.rpt
report_worst_slack -max >> $reports/route_grt_summary.rpt
report_worst_slack -min >> $reports/route_grt_summary.rpt

# Insertion, skew and macro clock offsets on the routed estimate
source [file join [file dirname [info script]] clock_report.tcl]
write_clock_report $reports/grt_clocks.rpt

write_db $::env(DESIGN_DIR)/6_grt.odb

