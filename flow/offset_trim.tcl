# ============================================================================
# offset_trim.tcl   macro clock offsets trimmed on the routed database
# ============================================================================

# Sourced by eco.tcl with the functional constraints and the extracted
# parasitics. Each scheduled offset's buffer, hung beside its macro pin by
# the tree stage, is sized up, or loses a delay buffer ahead of it, while
# the pin lies more than 8 ps late against its target at SS. Changed cells
# are legalized with the others, and eco.tcl routes their nets again.
source [file join [file dirname [info script]] .. scripts check_targets offsets.tcl]

set trim_masters {BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set trim_report $reports/eco_offsets.rpt

# Offset in ps of a clock pin against its clock's register mean at SS
proc slow_offset {pin_name} {
  set pin [sta::find_pin $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {[dict size $found] != 1} {
    utl::error FLW 90 "$pin_name has [dict size $found] clocks"
  }
  set clock [lindex [dict keys $found] 0]
  if {![info exists ::trim_means($clock)]} {
    set ::trim_means($clock) [dict get [lindex [::clock_arrival::measure $clock] 2] slow]
  }
  return [expr {([dict get $found $clock slow] - $::trim_means($clock)) * 1e12}]
}

# A pin that is late with its buffer at the largest size loses the last
# delay buffer that the tree stage put ahead of that buffer, about 17 ps at
# SS, once. In run r08 three clk_media pins stood 0.1 to 1.0 ps beyond the
# 15 ps tolerance on the routed database, each with one delay buffer ahead.
# The arrival measured here after such a change is not that of the routed
# wires, since the extracted parasitics do not know the new connection (a
# trial on r08's routed database read 17 to 39 ps earlier); the stage's
# extraction after the route gives the figure. An early pin is left as it
# is, since a smaller buffer would slow its edge at the macro pin.
proc remove_delay_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set driver [$input getFirstOutput]
  if {$driver eq "NULL" || ![string match *_delay* [[$driver getInst] getName]]} {
    return 0
  }
  set delay [$driver getInst]
  set feed [[$delay findITerm A] getNet]
  if {[llength [$input getITerms]] != 2} {
    return 0
  }
  set delay_name [$delay getName]
  [$buffer findITerm A] disconnect
  [$delay findITerm A] disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $input
  [$buffer findITerm A] connect $feed
  utl::info FLW 93 "[$buffer getName]: delay buffer $delay_name taken out"
  return 1
}

set trim_rows {}
foreach row $scheduled_offsets {
  lassign $row pin_name target reason
  set buffer [$block findInst "[string map {/ _} $pin_name]_buffer"]
  if {$buffer eq "NULL"} {
    utl::error FLW 91 "no hung buffer for $pin_name"
  }
  lappend trim_rows [list $pin_name $target $buffer]
}

set report [open $trim_report w]
puts $report [format "%-40s %8s %10s %10s  %s" pin target before after buffer]
array unset trim_means
sta::worst_slack_cmd max
set start {}
foreach row $trim_rows {
  lappend start [slow_offset [lindex $row 0]]
}

for {set round 1} {$round <= 6} {incr round} {
  array unset trim_means
  sta::worst_slack_cmd max
  set moved 0
  foreach row $trim_rows {
    lassign $row pin_name target buffer
    set offset [slow_offset $pin_name]
    set index  [lsearch -exact $trim_masters [[$buffer getMaster] getName]]
    set step 0
    if {$offset > $target + 8 && $index >= 0 && $index < [llength $trim_masters] - 1} {
      set step 1
    } elseif {$offset > $target + 8 && ![info exists ::trim_removed($pin_name)] && [remove_delay_buffer $buffer]} {
      set ::trim_removed($pin_name) 1
      incr moved
    }
    if {$step != 0} {
      $buffer swapMaster [[ord::get_db] findMaster [lindex $trim_masters [expr {$index + $step}]]]
      $buffer setPlacementStatus PLACED
      incr moved
    }
  }
  utl::info FLW 92 "offset trim round $round: $moved buffers resized"
  if {$moved == 0} {
    break
  }
}

# A grade may slow an early pin as well.
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/offset_early.tcl]} {
  source $::env(FLOW_HOOKS)/offset_early.tcl
}

array unset trim_means
sta::worst_slack_cmd max
foreach row $trim_rows before $start {
  lassign $row pin_name target buffer
  puts $report [format "%-40s %+8.0f %+10.1f %+10.1f  %s" $pin_name $target $before [slow_offset $pin_name] [[$buffer getMaster] getName]]
}
close $report
