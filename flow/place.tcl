# ============================================================================
# place.tcl   scan flops, global and detailed placement, timing reports
# ============================================================================

read_db $::env(DESIGN_DIR)/2_pdn.odb
source [file join [file dirname [info script]] platform.tcl]

set reports $::env(DESIGN_DIR)/reports

# ----------------------------------------------------------------------------
# Scan flops and constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]

# Constraints before the clock tree
set clock_tree_built 0
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}

# The scan enable is left free in the flow, so that repair builds its tree
# and the shift paths get hold repair after the clock tree. The sign-off
# modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# The HB delay cells and the other xp cells are saved for hold repair after
# the tree, and SLVT for timing repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* *_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Port buffers
buffer_ports

# buffer_ports passes over the inputs held by case analysis. The scan enable
# reaches every scan flop, so it and the scan mode get their port buffers
# here, in front of their loads, and repair_design builds the trees. The
# -net form of insert_buffer crashes on a net driven by a port.
foreach port {scan_en scan_mode} {
  set loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
  if {[llength $loads] > 0} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -buffer_name ${port}_buffer
  }
}

# Timing and routability driven placement
global_placement \
  -timing_driven \
  -routability_driven \
  -density   0.60 \
  -pad_left  1 \
  -pad_right 1

# A grade's flow may add steps here, on the global placement: the 1.1 GHz
# grade places its output registers and their port buffers beside their
# pins. FLOW_HOOKS names the folder of such steps; the base flow sets none.
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/after_global_placement.tcl]} {
  source $::env(FLOW_HOOKS)/after_global_placement.tcl
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]

write_db $::env(DESIGN_DIR)/3_gplace.odb

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Slew, capacitance and fanout, with a fifth of each limit kept back for
# the longer routed wires. Wires over 100 um, such as the scan hops to the
# south edge, get repeaters.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 100

# Each tie cell drives a single pin, placed beside it.
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $master_name] && $master_name ni $tie_masters} {
    lappend tie_masters $master_name
  }
}
foreach master_name $tie_masters {
  set output [expr {[string match TIEHI* $master_name] ? "H" : "L"}]
  repair_tie_fanout -separation 2 [lindex [get_lib_pins */$master_name/$output] 0]
}

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

# A grade's own steps ahead of legalization
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/before_detailed_placement.tcl]} {
  source $::env(FLOW_HOOKS)/before_detailed_placement.tcl
}

# One site of padding each side while legalizing
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# Cells added since the grid was built need their supply pins joined.
global_connect

# ----------------------------------------------------------------------------
# Timing reports at SS
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# Worst paths by class
set macros [get_cells -filter "ref_name =~ fake*"]
set path_classes [list \
  core_registers  [list -from [all_registers -clock clk_core  -clock_pins] -to [all_registers -clock clk_core  -data_pins]] \
  media_registers [list -from [all_registers -clock clk_media -clock_pins] -to [all_registers -clock clk_media -data_pins]] \
  ring_registers  [list -from [all_registers -clock clk_ring  -clock_pins] -to [all_registers -clock clk_ring  -data_pins]] \
  macro_read      [list -from $macros] \
  macro_write     [list -to   $macros] \
  host_inputs     [list -from [get_ports host_*]] \
  host_outputs    [list -to   [get_ports host_*]] \
  media_inputs    [list -from [get_ports media_*]] \
  media_outputs   [list -to   [get_ports media_*]] \
  ring_ports      [list -through [get_ports ring_*]]]

foreach {class selection} $path_classes {
  report_checks {*}$selection -path_delay max -group_path_count 5 \
    -fields {slew cap fanout} -digits 3 > $reports/place_$class.rpt
}

# Worst slack of each class
set summary [open $reports/place_timing.rpt w]
foreach {class selection} $path_classes {
  set path [lindex [find_timing_paths {*}$selection -path_delay max] 0]
  if {$path eq ""} {
    puts $summary [format "%-18s %10s" $class "no path"]
  } else {
    puts $summary [format "%-18s %10.1f ps" $class [get_property $path slack]]
  }
}
close $summary

# Totals and electrical violations
report_tns > $reports/place_summary.rpt
report_wns >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.rpt
report_design_area

write_db $::env(DESIGN_DIR)/3_place.odb
write_verilog $::env(DESIGN_DIR)/3_place.v
