# ============================================================================
# route.tcl   repair, place and route the ECO's cells
# ============================================================================

read_db $::env(ECO1_DIR)/3_stitch.odb
source flow/platform.tcl
source flow/modes.tcl

set block   [ord::get_db_block]
set reports $::env(ECO1_DIR)/reports

set inserted_report $reports/inserted_eco1.rpt
file delete $inserted_report

# ----------------------------------------------------------------------------
# Release 1.0 cells and nets
# ----------------------------------------------------------------------------

# Release 1.0's cells are what the cone copy found and did not name eco1_,
# its registers and clock buffer apart.
set new_registers {u_ring_node.ring_out_valid_reg}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend new_registers "u_ring_node.ring_out_data\\\[$bit\\\]_reg"
}
proc is_new {name} {
  return [expr {[string match eco1_* $name] || [lsearch -exact $::new_registers $name] >= 0}]
}

set touched_file [open $reports/eco1_touched_nets.txt]
set touched [lsort -unique [split [string trim [read $touched_file]] \n]]
close $touched_file

# Release 1.0's cells and nets are never changed by a repair, those nets
# that the ECO connected to included. The output buffers of the ring ports
# and of scan_out[9], whose inputs the ECO moved, are left free, because the
# resizer stops on a net whose loads it may not buffer in front of. The
# repairs thus work on the new logic and its own nets.
set changed_cells {}
foreach port {ring_out_valid ring_out_data[0] ring_out_data[1] ring_out_data[2] ring_out_data[3]
              ring_out_data[4] ring_out_data[5] ring_out_data[6] ring_out_data[7] scan_out[9]} {
  lappend changed_cells [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
}
set frozen_cells {}
foreach inst [$block getInsts] {
  if {![is_new [$inst getName]] && [lsearch -exact $changed_cells $inst] < 0} {
    lappend frozen_cells $inst
  }
}
set frozen_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![string match eco1_* [$net getName]]} {
    lappend frozen_nets $net
  }
}
utl::info FLW 160 "[llength $frozen_cells] cells and [llength $frozen_nets] nets of release 1.0 held, [llength $touched] of its nets touched"

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Cells that a repair inserted, and their nets, take the eco1_ prefix, so
# that they are told apart from release 1.0's, and go into the record.
proc adopt_inserted {before kind} {
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      continue
    }
    $inst rename eco1_$name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![string match eco1_* [$net getName]]
          && ![dict exists $::start_nets [$net getName]]} {
        $net rename eco1_[$net getName]
      }
    }
    set report [open $::inserted_report a]
    puts $report [format "%-8s %-40s %s" $kind eco1_$name [[$inst getMaster] getName]]
    close $report
    incr count
  }
  utl::info FLW 161 "$kind repair inserted $count cells"
}

proc report_state {file title} {
  set report [open $file a]
  puts $report "$title"
  puts $report [format "%-6s %-5s %12s %12s %12s %12s" mode scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach mode {func shift} {
    load_mode $mode
    foreach scene {slow fast} {
      set values {}
      foreach min_max {max min} {
        lappend values [sta::format_time [sta::worst_slack_scene $scene $min_max] 1]
        lappend values [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 1]
      }
      puts $report [format "%-6s %-5s %12s %12s %12s %12s" $mode $scene {*}$values]
    }
  }
  puts $report ""
  close $report
  load_mode func
}

# Paths through the ECO's cells, worst first, in each mode
proc report_new_paths {file} {
  set pins {}
  foreach name $::new_registers {
    foreach pin {D SI SE} {
      lappend pins [sta::find_pin "$name/$pin"]
    }
  }
  foreach mode {func shift} {
    load_mode $mode
    report_checks -path_delay max -scenes slow -to $pins -group_path_count 3 -format end >> $file
    report_checks -path_delay min -scenes fast -to $pins -group_path_count 3 -format end >> $file
    report_checks -path_delay min -scenes fast -to [get_ports {ring_out_* scan_out[9]}] -group_path_count 3 -format end >> $file
  }
  load_mode func
}

# Extraction runs in a session of its own on a written database, because it
# rewrites the routed wires of the session that runs it.
proc read_extraction {odb spef} {
  set commands [join [list \
    "read_db $odb" \
    "set_thread_count $::env(THREADS)" \
    "extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules" \
    "write_spef $spef" \
    "exit"] \n]
  exec openroad -no_init -no_splash << $commands >@ stdout 2>@ stderr
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc destroy_wires {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The router can stop with DRT-1231 on a pin of a net that was not touched;
# the message names the pin, whose net is then routed again.
proc blocked_nets {log_file} {
  set handle [open $log_file]
  set text [read $handle]
  close $handle
  set names {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set inst  [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  return [lsort -unique $names]
}

# ----------------------------------------------------------------------------
# Repair, placement and route
# ----------------------------------------------------------------------------

# One round repairs electrical, setup and hold in both modes at SS and FF,
# places the new and changed cells with every release 1.0 cell locked,
# and routes every net that the ECO made, changed or moved.
set ::start_nets [dict create]
foreach net [$block getNets] {
  dict set ::start_nets [$net getName] 1
}

proc eco_round {round} {
  global block reports

  foreach object [concat $::frozen_cells $::frozen_nets] {
    $object setDoNotTouch 1
  }
  global_route -start_incremental

  # every new cell is moved once, so that the global router takes its nets
  foreach inst [$block getInsts] {
    if {[is_new [$inst getName]]} {
      $inst setPlacementStatus PLACED
      $inst setLocation {*}[$inst getLocation]
    }
  }

  load_mode func
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* *_ASAP7_75t_SL}
  set before [instance_names]
  repair_design -slew_margin 20 -cap_margin 20
  adopt_inserted $before slew

  if {[sta::worst_slack_cmd max] < 0} {
    set before [instance_names]
    repair_timing -setup -setup_margin 0 -repair_tns 100
    adopt_inserted $before setup
  }

  # The HB delay cells serve hold alone, with the 5 ps margin of release
  # 1.0's own ECO stage.
  unset_dont_use [get_lib_cells {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}]
  foreach mode {func shift} {
    load_mode $mode
    set before [instance_names]
    repair_timing -hold -hold_margin 5
    adopt_inserted $before hold
  }
  load_mode func
  set_dont_use [get_lib_cells {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}]
  if {[sta::worst_slack_cmd max] < 0} {
    set before [instance_names]
    repair_timing -setup -setup_margin 0 -sequence "sizeup,swap"
    adopt_inserted $before setup
  }

  # legalization of the new cells alone
  set locked {}
  foreach inst [$block getInsts] {
    if {![is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental -verbose
  foreach object [concat $::frozen_cells $::frozen_nets] {
    $object setDoNotTouch 0
  }

  # nets of every new cell, and release 1.0 nets that gained or lost a pin
  set reroute [dict create]
  foreach name $::touched {
    dict set reroute $name 1
  }
  foreach inst [$block getInsts] {
    if {![is_new [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set reroute [$net getName] 1
      }
    }
  }
  utl::info FLW 162 "round $round: [dict size $reroute] nets to route"
  destroy_wires [dict keys $reroute]

  set drc_report $reports/eco1_drc_$round.rpt
  set route_log  $reports/eco1_route_$round.log
  if {[catch {tee -file $route_log [list detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1]} message]} {
    set blocked [blocked_nets $route_log]
    if {[llength $blocked] == 0} {
      error $message
    }
    utl::warn FLW 163 "detailed route stopped, routing [llength $blocked] more nets: [join $blocked]"
    destroy_wires $blocked
    detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1
  }
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# The first round repairs on wire estimates from the cells' places. Each
# later round repairs on the extracted route, and one more follows while
# a slack in either mode is negative at SS or FF.
set state_report $reports/eco1_state.rpt
close [open $state_report w]

load_mode func
estimate_parasitics -placement
report_state $state_report "Before round 1, placement estimates"
eco_round 1
write_db $::env(ECO1_DIR)/6_eco_round1.odb

set round 1
while {1} {
  read_extraction $::env(ECO1_DIR)/6_eco_round$round.odb $::env(ECO1_DIR)/6_eco_round$round.spef
  report_state $state_report "After round $round, extracted"
  set worst 1.0
  foreach mode {func shift} {
    load_mode $mode
    foreach scene {slow fast} {
      foreach min_max {max min} {
        set worst [expr {min($worst, [sta::worst_slack_scene $scene $min_max])}]
      }
    }
  }
  load_mode func
  if {$worst >= 0 || $round == 3} {
    break
  }
  incr round
  eco_round $round
  write_db $::env(ECO1_DIR)/6_eco_round$round.odb
}
if {$worst < 0} {
  utl::warn FLW 164 "slack [sta::format_time $worst 1] after $round rounds"
}

set paths_report $reports/eco1_paths.rpt
close [open $paths_report w]
report_new_paths $paths_report

file copy -force $::env(ECO1_DIR)/6_eco_round$round.odb $::env(ECO1_DIR)/6_eco.odb
