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

# Release 1.0's ECO stage found the cause of the router's DRT-1231 stops
# (flow/eco.tcl, where this procedure stands too; it is repeated here so
# that release 1.0's stage inputs stay as they are). The ECO's first
# route stopped so in its third iteration, on u_drain_select.older[153].
# A routed wire can end exactly on a gcell line inside a pin of its own net,
# away from the pin's access point (run r09: the wire of u_ingress.l_data[155]
# ends at x = 17.100 um, a gcell line, on the M2 shape of
# u_ingress.t_data[155]_reg/D, whose access point is at 17.109 um). A later
# router iteration whose worker ends on that line takes the pin into the
# worker by the wire's end but finds none of its access points inside, and
# stops with DRT-1231. Both pins that stopped run r09's ECO route were of this
# kind, among 87 such nets of its detailed route (27 on standard cells, 60 on
# macro pins). Their wires are destroyed too, and the router connects them
# again from their guides.
proc gcell_edge_nets {} {
  set grid [$::block getGCellGrid]
  set lines_x [dict create]
  set lines_y [dict create]
  foreach x [$grid getGridX] { dict set lines_x $x 1 }
  foreach y [$grid getGridY] { dict set lines_y $y 1 }
  set names {}
  set path_itr [odb::dbWirePathItr]
  set path     [odb::dbWirePath]
  set shape    [odb::dbWirePathShape]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    # wire ends and joints that lie on a gcell line
    set ends {}
    $path_itr begin [$net getWire]
    while {[$path_itr getNextPath $path]} {
      set point [$path cget -point]
      lappend ends [$point getX] [$point getY] [[$path cget -layer] getName]
      while {[$path_itr getNextShape $shape]} {
        set point [$shape cget -point]
        lappend ends [$point getX] [$point getY] [[$shape cget -layer] getName]
      }
    }
    set edge_ends {}
    foreach {x y layer} $ends {
      if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} {
        lappend edge_ends $x $y $layer
      }
    }
    if {[llength $edge_ends] == 0} {
      continue
    }
    set found 0
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        set layer_name [$layer getName]
        foreach {x y end_layer} $edge_ends {
          if {$end_layer eq $layer_name
              && $x >= [$rect xMin] && $x <= [$rect xMax]
              && $y >= [$rect yMin] && $y <= [$rect yMax]} {
            set found 1
            break
          }
        }
        if {$found} break
      }
      if {$found} break
    }
    if {$found} {
      lappend names [$net getName]
    }
  }
  return $names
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

  # The global router takes only the nets that are made, connected or moved
  # in its incremental window, while the cone and stitch steps made theirs
  # in sessions of their own. Such a net between cells that legalization
  # left in place got no guide, and the detailed router left it open without
  # a word (run eco1: 22 nets, open in LVS); moving a cell by a site and back
  # made no guide either. Every net of a new cell without a guide is thus
  # made again here, on the same pins and under its own name.
  set remade 0
  foreach inst [$block getInsts] {
    if {![is_new [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getGuides]] > 0 || [llength [$net getBTerms]] > 0} {
        continue
      }
      set name  [$net getName]
      set type  [$net getSigType]
      set pins  [$net getITerms]
      set fresh [odb::dbNet_create $block ${name}_remade]
      $fresh setSigType $type
      foreach pin $pins {
        $pin disconnect
        $pin connect $fresh
      }
      odb::dbNet_destroy $net
      $fresh rename $name
      incr remade
    }
  }
  utl::info FLW 168 "round $round: $remade nets without a guide made again"

  # The first round repairs on wire estimates from the cells' places, made
  # once the nets are final.
  if {$round == 1} {
    load_mode func
    estimate_parasitics -placement
    report_state $::state_report "Before round 1, placement estimates"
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

  foreach object [concat $::frozen_cells $::frozen_nets] {
    $object setDoNotTouch 0
  }
  global_route -end_incremental -verbose

  # every net to route has a guide
  set unguided {}
  foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      lappend unguided $name
    }
  }
  if {[llength $unguided] > 0} {
    utl::error FLW 167 "round $round: [llength $unguided] nets to route have no guide: [join [lrange $unguided 0 9]]"
  }
  utl::info FLW 162 "round $round: [dict size $reroute] nets to route"
  destroy_wires [dict keys $reroute]
  set edge_nets [gcell_edge_nets]
  utl::info FLW 165 "round $round: [llength $edge_nets] nets end a wire on a gcell line inside their own pin, routed again: [join $edge_nets]"
  destroy_wires $edge_nets

  set drc_report $reports/eco1_drc_$round.rpt
  set route_log  $reports/eco1_route_$round.log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -file $route_log [list detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1]} message]} {
      break
    }
    set blocked [blocked_nets $route_log]
    if {[llength $blocked] == 0 || $attempt == 3} {
      error $message
    }
    utl::warn FLW 163 "detailed route stopped, routing [llength $blocked] more nets: [join $blocked]"
    destroy_wires $blocked
  }

  # every net to route has a wire again
  set unrouted {}
  foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted] > 0} {
    utl::error FLW 166 "round $round: [llength $unrouted] nets have no wire after the route: [join [lrange $unrouted 0 9]]"
  }
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# The first round repairs on wire estimates from the cells' places. Each
# later round repairs on the extracted route, and one more follows while
# a slack in either mode is negative at SS or FF.
set ::state_report $reports/eco1_state.rpt
close [open $::state_report w]

eco_round 1
write_db $::env(ECO1_DIR)/6_eco_round1.odb

set round 1
while {1} {
  read_extraction $::env(ECO1_DIR)/6_eco_round$round.odb $::env(ECO1_DIR)/6_eco_round$round.spef
  report_state $::state_report "After round $round, extracted"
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
