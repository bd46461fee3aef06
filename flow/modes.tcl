# ============================================================================
# modes.tcl   the functional and shift constraints, one after the other
# ============================================================================

# Modes follow one another in the session, since a second mode added with
# set_mode and define_scene leaves the first one's scenes untimed. The
# shift constraints are read over the functional ones. Going back, the reset
# pins lose the case analysis that only the shift constraints set.
set ::flow_dir [file dirname [file normalize [info script]]]
proc load_mode {mode} {
  if {$mode eq "shift"} {
    read_sdc $::env(SHIFT_SDC)
  } else {
    unset_case_analysis [get_ports {rst_core_n rst_media_n rst_ring_n}]
    uplevel #0 [list source $::flow_dir/constraints.tcl]
  }
  set ::mode $mode
}
