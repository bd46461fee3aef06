# ============================================================================
# cts.tcl   clock tree, early macro clocks and timing repair
# ============================================================================

read_db $::env(DESIGN_DIR)/3_place.odb
source [file join [file dirname [info script]] platform.tcl]

set reports $::env(DESIGN_DIR)/reports
set block   [ord::get_db_block]

# Constraints with ideal clocks
set clock_tree_built 0
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
unset_case_analysis [get_ports scan_en]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* *_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Macro clock pins off their nets
# ----------------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own. Their clock
# pins are taken off before the tree is built and hung on the register tree
# afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {clk wclk rclk} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clocks [list $inst $pin_name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 40 "[llength $macro_clocks] macro clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Trunks, taps and the tree below them
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_trunk.tcl]

# LVT buffers of the f family, with wire estimated on M5 (platform.tcl)
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets                     $tap_nets \
  -root_buf                     BUFx16f_ASAP7_75t_L \
  -buf_list                     {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size         24 \
  -sink_clustering_max_diameter 40 \
  -balance_levels \
  -dont_use_dummy_load

# The tree builder puts a root buffer on each tap net, beside the tap
# buffer that drives it. The tap buffer is taken out and the root buffer is
# fed from the run, which saves a stage on every path.
set bypass {}
foreach net_name $tap_nets {
  set tap_net [$block findNet $net_name]
  set driver  [$tap_net getFirstOutput]
  set loads   [clock_sinks $tap_net]
  if {$driver eq "NULL" || [llength $loads] != 1} {
    continue
  }
  set tap_inst [$driver getInst]
  set load     [lindex $loads 0]
  if {![string match clk_*_tap* [$tap_inst getName]] || ![string match BUF* [[[$load getInst] getMaster] getName]]} {
    continue
  }
  set run_net [[$tap_inst findITerm A] getNet]
  dict set bypass [$tap_inst findITerm A] $load
  $load disconnect
  $load connect $run_net
  release_site $tap_inst
  odb::dbInst_destroy $tap_inst
  odb::dbNet_destroy $tap_net
}
set clock_taps [lmap tap $clock_taps {
  lassign $tap name feed members
  list $name [expr {[dict exists $bypass $feed] ? [dict get $bypass $feed] : $feed}] $members
}]
utl::info FLW 67 "[dict size $bypass] tap buffers taken out"

# The tree builder leaves a flop here and there on a net that also feeds
# buffers of the tree, a stage above its neighbours: in each of column 2's
# taps of run r08 one flop came 26 to 30 ps before its tap's mean
# (u_replay.slot_addr[459] on clknet_1_0__leaf_clk_core_tap2_6_1_out, beside
# three leaf buffers), and the earliest of them set the skew. Each such flop
# moves to the output of the nearest of those buffers.
set lowered 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set buffers {}
  set flops {}
  foreach iterm [clock_sinks $net] {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend buffers [$iterm getInst]
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend flops $iterm
    }
  }
  if {[llength $buffers] == 0 || [llength $flops] == 0} {
    continue
  }
  foreach iterm $flops {
    lassign [inst_point [$iterm getInst]] x y
    set nearest ""
    foreach buffer $buffers {
      lassign [inst_point $buffer] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $buffer
        set best $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    incr lowered
  }
}
utl::info FLW 45 "$lowered flops moved from a net of the tree's buffers to a leaf"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Late arrival in ps of a rising clock edge at a pin, at SS
proc slow_arrival {pin clock} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ slow \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

proc tap_mean {pins clock} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [slow_arrival $pin $clock]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

# Each tap's flops by their STA pins
set balance {}
foreach tap $clock_taps {
  lassign $tap name feed members
  set pins {}
  foreach iterm $members {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  regexp {^(clk_core|clk_media|clk_ring)} $name -> clock
  if {[string match u_* $name]} {
    set clock clk_core
  }
  lappend balance [list $name $feed $pins 0 $clock 0]
}

# A macro clock run aims at its clock's latest tap mean less the lead: the
# 40 ps of the scheduled offsets, and about half the 9 ps band that the tap
# means keep below the latest one.
set macro_lead 44.0
foreach tap $macro_taps {
  lassign $tap name feed members clock
  set pins [lmap iterm $members {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  lappend balance [list $name $feed $pins 0 $clock $macro_lead]
}

# Taps that the tree builder left early get delay buffers ahead of their
# feed pin, one or two a round, until every tap mean is within 9 ps, about
# half a buffer, of the latest tap's mean in the first round, and every
# macro run within 9 ps of its target.
set delay_master BUFx4f_ASAP7_75t_L
set rounds 6
for {set round 1} {$round <= $rounds} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means {}
  foreach item $balance {
    set mean [tap_mean [lindex $item 2] [lindex $item 4]]
    lappend means $mean
    if {$round == 1 && [lindex $item 5] == 0 && (![info exists latest([lindex $item 4])] || $mean > $latest([lindex $item 4]))} {
      set latest([lindex $item 4]) $mean
    }
  }
  set next {}
  set added 0
  foreach item $balance mean $means {
    lassign $item name feed pins delays clock lead
    set target [expr {$latest($clock) - $lead}]
    set feed_arrival [slow_arrival [get_pins "[[$feed getInst] getName]/[[$feed getMTerm] getName]"] $clock]
    utl::info FLW 64 "round $round: $name mean [format %.1f $mean] ps, feed at [format %.1f $feed_arrival] ps, [expr {$target - $mean > 0 ? [format %.1f [expr {$target - $mean}]] : 0}] ps early, $delays delay buffers"
    set steps [expr {$target - $mean > 40.0 ? 2 : ($target - $mean > 9.0 ? 1 : 0)}]
    for {set step 0} {$step < $steps && $round < $rounds} {incr step} {
      set net [$feed getNet]
      lassign [inst_point [$feed getInst]] x y
      set output [add_buffer ${name}_delay$delays $delay_master $net $x $y]
      $feed disconnect
      $feed connect $output
      incr delays
      incr added
    }
    lappend next [list $name $feed $pins $delays $clock $lead]
  }
  set balance $next
  if {$added == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Macro clock pins one level above the flop leaves
# ----------------------------------------------------------------------------

# A leaf buffer of the tree drives flops. The nets that drive leaf buffers
# are the level above. Every buffer on a clock net belongs to the tree,
# delay buffers of the balancing included.
proc tree_levels {root_name} {
  set block  [ord::get_db_block]
  set parent [dict create]
  set leaves {}
  set queue  [list [$block findNet $root_name]]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        dict set parent $inst $net
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^S?DF} $master_name] && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend leaves [$driver getInst]
      }
    }
  }
  return [list $parent [lsort -unique $leaves]]
}

# The clock port behind a net, through clock gates and buffers
proc clock_of_net {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 42 "[$net getName] has no driver"
    }
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Early offset in ps of a pin against the mean flop arrival of its clock, at
# the slow corner. The flop means do not move while the macros are hung, so
# each is measured once.
proc early_offset {pin_name clock} {
  global flop_means
  if {![info exists flop_means($clock)]} {
    set flop_means($clock) [dict get [lindex [::clock_arrival::measure $clock] 2] slow]
  }
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  return [expr {($flop_means($clock) - [dict get $found $clock slow]) * 1e12}]
}

proc hang {iterm net master_name} {
  set block [ord::get_db_block]
  set inst  [$iterm getInst]
  set name  [$inst getName]_[[$iterm getMTerm] getName]
  set old   [$block findInst ${name}_buffer]
  if {$old ne "NULL"} {
    set old_net [[$old findITerm Y] getNet]
    release_site $old
    odb::dbInst_destroy $old
    odb::dbNet_destroy $old_net
  }
  $iterm disconnect
  if {$master_name eq "-"} {
    $iterm connect $net
    return
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_buffer]
  set early_net [odb::dbNet_create $block ${name}_early]
  set box [$iterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  place_fixed $buffer [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $early_net
  $iterm connect $early_net
}

# Every macro input holds for 50 ps, more than a launching flop's clock to
# output at FF, so the banks and register files are clocked 30 to 50 ps
# early, which their setup slack in and out allows. The remap table's
# address path has too little setup slack for it, so the table is hung level
# with the flops, within 10 ps (reports/cts_macro_paths.rpt).
set windows {fakeram7_64x256 {30 40 50} fakeram7_2048x39 {-10 0 10} fakeregfile_64x64 {30 40 50} fakeregfile_128x64 {30 40 50}}

# Each macro clock pin loads 25 fF, which would slow every sink of a tree
# net, so each pin gets a buffer of its own. The choices run from late to
# early: the nets of the path from one level above the leaf towards the
# root, and on each net the buffers from slow to fast.
set buffer_masters {BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set nominal_delay  20

set_propagated_clock [all_clocks]
set hung {}
foreach item $macro_clocks {
  lassign $item inst pin_name root_name
  set iterm [$inst findITerm $pin_name]
  if {[$iterm getNet] ne "NULL"} {
    continue
  }
  set clock [clock_of_net [$block findNet $root_name]]
  lassign [tree_levels $root_name] parent leaves
  if {[llength $leaves] == 0} {
    utl::error FLW 41 "$root_name has no leaf buffers for [$inst getName]/$pin_name"
  }

  set pin_box [$iterm getBBox]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  lassign [dict get $windows [[$inst getMaster] getName]] offset_low offset_target offset_high

  # The arrival at the tree buffer that a net drives stands for the net. The
  # net of the clock port is left out, since its load slows the whole tree.
  set choices {}
  set start   ""
  set below   $best
  while {[dict exists $parent $below]} {
    set net [dict get $parent $below]
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }

    # Only the nets of the tree builder take a macro buffer. A tap's delay
    # buffers are weak, and a trunk or spine net feeds many taps, so a load
    # there would slow every flop behind it.
    if {[string match clkbuf_* [[$driver getInst] getName]]} {
      set early [early_offset [$below getName]/A $clock]
      foreach master_name $buffer_masters {
        lappend choices [list $net $master_name]
      }
      if {$start eq "" && $early - $nominal_delay >= $offset_target} {
        set start [expr {[llength $choices] - 2}]
      }
    }
    set below [$driver getInst]
  }
  if {[llength $choices] == 0} {
    utl::error FLW 44 "no tree net below the clock port for [$inst getName]/$pin_name"
  }
  if {$start eq ""} {
    set start [expr {[llength $choices] - 1}]
  }
  hang $iterm {*}[lindex $choices $start]
  lappend hung [list $inst $pin_name $clock $choices $start {} [list $offset_low $offset_target $offset_high]]
}

# Rounds of measurement on all pins at once. A pin outside its window steps
# one choice later or earlier, or a whole net where it misses by more than
# 15 ps, and keeps the best choice measured.
set per_net [llength $buffer_masters]
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  set next  {}
  set moved 0
  foreach item $hung {
    lassign $item inst pin_name clock choices index measured window
    lassign $window offset_low offset_target offset_high
    set early [early_offset [$inst getName]/$pin_name $clock]
    dict set measured $index $early
    set step 0
    if {$early > $offset_high && $index > 0} {
      set step [expr {$early - $offset_high > 15 && $index >= $per_net ? -$per_net : -1}]
    } elseif {$early < $offset_low && $index < [llength $choices] - 1} {
      set step [expr {$offset_low - $early > 15 && $index + $per_net < [llength $choices] ? $per_net : 1}]
    }
    if {$step != 0 && ![dict exists $measured [expr {$index + $step}]] && $round < 8} {
      incr index $step
      hang [$inst findITerm $pin_name] {*}[lindex $choices $index]
      incr moved
    }
    lappend next [list $inst $pin_name $clock $choices $index $measured $window]
  }
  set hung $next
  if {$moved == 0} {
    break
  }
}

# Where no choice fell within the window, the nearest to the target is kept.
set final {}
foreach item $hung {
  lassign $item inst pin_name clock choices index measured window
  set offset_target [lindex $window 1]
  set best_index $index
  dict for {candidate early} $measured {
    if {abs($early - $offset_target) < abs([dict get $measured $best_index] - $offset_target)} {
      set best_index $candidate
    }
  }
  if {$best_index != $index} {
    hang [$inst findITerm $pin_name] {*}[lindex $choices $best_index]
  }
  lappend final [list $inst $pin_name $clock $choices $best_index]
}
estimate_parasitics -placement

set offsets [open $reports/cts_macro_offsets.rpt w]
puts $offsets [format "%-34s %-6s %-10s %-30s %-20s %10s" instance pin clock net buffer "early ps"]
foreach item $final {
  lassign $item inst pin_name clock choices index
  lassign [lindex $choices $index] net master_name
  set early [early_offset [$inst getName]/$pin_name $clock]
  puts $offsets [format "%-34s %-6s %-10s %-30s %-20s %10.1f" [$inst getName] $pin_name $clock [$net getName] $master_name $early]
  utl::info FLW 43 "[$inst getName]/$pin_name on $clock: from [$net getName] through $master_name, [format %.1f $early] ps early"
}
foreach tap $macro_taps {
  lassign $tap name feed members clock
  foreach iterm $members {
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    set early [early_offset [$inst getName]/$pin_name $clock]
    puts $offsets [format "%-34s %-6s %-10s %-30s %-20s %10.1f" [$inst getName] $pin_name $clock [[$feed getNet] getName] [[[$feed getInst] getMaster] getName] $early]
    utl::info FLW 43 "[$inst getName]/$pin_name on $clock: run $name, [format %.1f $early] ps early"
  }
}
close $offsets

# ----------------------------------------------------------------------------
# Constraints on the built tree and repair
# ----------------------------------------------------------------------------

# Port delays now count from the mean register arrival.
source [file join [file dirname [info script]] constraints.tcl]
estimate_parasitics -placement

report_clock_skew > $reports/cts_skew_before_repair.rpt
report_tns > $reports/cts_before_repair.rpt
report_wns >> $reports/cts_before_repair.rpt
report_worst_slack -min >> $reports/cts_before_repair.rpt

set inserted $reports/inserted_cts.rpt
file delete $inserted

# Setup first, with SLVT allowed
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL}]
set before [instance_names]
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
record_inserted $before setup $inserted

# Hold with the HB delay cells freed
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}]
set before [instance_names]
repair_timing -hold -hold_margin 15 -verbose
record_inserted $before hold $inserted

# Hold chains on long scan hops can break the slew limit, so the electrical
# repair follows, with the same margins as at placement.
set before [instance_names]
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 100
record_inserted $before slew $inserted

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports at SS and FF
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency -include_internal_latency > $reports/cts_latency.rpt
report_tns > $reports/cts_summary.rpt
report_wns >> $reports/cts_summary.rpt
report_worst_slack -max >> $reports/cts_summary.rpt
report_worst_slack -min >> $reports/cts_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/cts_summary.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_hold.rpt
report_design_area >> $reports/cts_summary.rpt

# Worst setup and hold slack into and out of each macro, the reasons for
# its clock offset
proc worst_slack_ps {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return "-"
  }
  return [format "%.1f" [expr {[[lindex $ends 0] slack] * 1e12}]]
}
set paths [open $reports/cts_macro_paths.rpt w]
puts $paths [format "%-34s %10s %10s %10s %10s" macro "setup in" "setup out" "hold in" "hold out"]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin_name [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $pin_name in {clk wclk rclk}} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      lappend inputs [$inst getName]/$pin_name
    } else {
      lappend outputs [$inst getName]/$pin_name
    }
  }
  puts $paths [format "%-34s %10s %10s %10s %10s" [$inst getName] \
    [worst_slack_ps -to [get_pins $inputs] -path_delay max] [worst_slack_ps -through [get_pins $outputs] -path_delay max] \
    [worst_slack_ps -to [get_pins $inputs] -path_delay min] [worst_slack_ps -through [get_pins $outputs] -path_delay min]]
}
close $paths

write_db $::env(DESIGN_DIR)/5_cts.odb
