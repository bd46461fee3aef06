# ============================================================================
# flat_timing.tcl   port slacks of the routed block at one corner
# ============================================================================

set_thread_count 2

set corner $::env(VIEW_CORNER)
set check  $::env(CHECK_DIR)
file mkdir $check

source flow/views/corner_libs.tcl
read_corner_libs $corner
read_db   $::env(DESIGN_DIR)/final.odb
read_spef $::env(DESIGN_DIR)/final.spef

# ----------------------------------------------------------------------------
# Constraints as the model saw them
# ----------------------------------------------------------------------------

# The model is written without input drivers, so the flat block is timed
# without them too.
set constraints [expr {[info exists ::env(VIEW_CONSTRAINTS)] ? $::env(VIEW_CONSTRAINTS) : "constraints"}]
set sdc_copy    $check/wpq_slice_func_$corner.sdc
set source      [open $constraints/wpq_slice_func.sdc]
set copy        [open $sdc_copy w]
foreach line [split [read -nonewline $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $source
close $copy

# Port budgets count from the ideal clock edge here, as they do at a top
# that holds the model, so the SDC is read before the clocks propagate.
source $sdc_copy
set_propagated_clock [all_clocks]

# The model is written without derates, and the top applies its own.
unset_timing_derate

read_spef $::env(DESIGN_DIR)/final.spef

# ----------------------------------------------------------------------------
# Top that holds the model in place of the block
# ----------------------------------------------------------------------------

set block      [ord::get_db_block]
set directions {}
set bits       {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bus  $name
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend bits $bus $bit
  }
  dict set directions $bus [string tolower [$bterm getIoType]]
}

set wrapper [open $check/wpq_slice_top_$corner.v w]
puts $wrapper "module wpq_slice_top ([join [dict keys $directions] {, }]);"
dict for {bus direction} $directions {
  set range ""
  if {[dict exists $bits $bus]} {
    set indices [lsort -integer [dict get $bits $bus]]
    set range   "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  puts $wrapper "  $direction $range$bus;"
}
set connections {}
foreach bus [dict keys $directions] {
  lappend connections ".$bus\($bus\)"
}
puts $wrapper "  wpq_slice u_slice ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

source scripts/check_views/port_timing.tcl
write_port_slacks $check/flat_$corner.txt
