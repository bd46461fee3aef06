# ============================================================================
# offset_early.tcl   delay buffers ahead of early macro clock pins
# ============================================================================

# Sourced by flow/offset_trim.tcl on the routed database. In run f02 the
# register files' clk_core pins stood 28 to 30 ps earlier than their -40 ps
# target after the route, past the 60 ps bound, and the base trim speeds up
# late pins only. A pin more than 8 ps early gets BUFx4f delay buffers
# ahead of its hung buffer, one for each 17 ps that it is early (the delay
# buffer of the tree stage at SS), two at most. The stage's extraction after
# the route gives the pin's new offset.
set early_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

array unset trim_means
sta::worst_slack_cmd max
set early_pins {}
foreach row $trim_rows {
  lassign $row pin_name target buffer
  set offset [slow_offset $pin_name]
  set count [expr {min(2, int(round(($target - $offset) / 17.0)))}]
  if {$offset < $target - 8 && $count > 0} {
    lappend early_pins [list $pin_name $target $buffer $offset $count]
  }
}

foreach item $early_pins {
  lassign $item pin_name target buffer offset count
  set box [$buffer getBBox]
  for {set index 0} {$index < $count} {incr index} {
    set input [$buffer findITerm A]
    set feed  [$input getNet]
    set name  "[$buffer getName]_early$index"
    set delay [odb::dbInst_create $block $early_master $name]
    set net   [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $net
    $input connect $net
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
  }
  utl::info FLW 95 "$pin_name [format %+.1f $offset] ps against $target ps: $count delay buffers ahead of [$buffer getName]"
}
utl::info FLW 96 "[llength $early_pins] early macro clock pins slowed"
