# ============================================================================
# eco.tcl   slew, setup and hold repair on the routed database
# ============================================================================

read_db $::env(DESIGN_DIR)/6_route.odb
source [file join [file dirname [info script]] platform.tcl]

set flow_dir [file dirname [info script]]
set reports  $::env(DESIGN_DIR)/reports
set block    [ord::get_db_block]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Extraction runs in a session of its own on the database file, because it
# rewrites the routed wires of the session that runs it (here from 2.76 to
# 0.52 million wire entries), and the router then read 2.6 million
# violations and crashed. The SPEF is read for each corner, which agrees with
# sign-off to the picosecond.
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

source [file join $flow_dir modes.tcl]
source [file join $flow_dir hold_trim.tcl]

proc report_state {file} {
  set report [open $file a]
  puts $report [format "%-6s %-5s %12s %12s %12s %12s" mode scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach scene {slow fast} {
    set values {}
    foreach min_max {max min} {
      lappend values [sta::format_time [sta::worst_slack_scene $scene $min_max] 1]
      lappend values [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 1]
    }
    puts $report [format "%-6s %-5s %12s %12s %12s %12s" $::mode $scene {*}$values]
  }
  puts $report ""
  close $report
  report_checks -path_delay max -scenes slow -group_path_count 3 -format end >> $file
  report_checks -path_delay min -scenes fast -group_path_count 3 -format end >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Master, origin and orientation of every instance
proc instance_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $state
}

# Pins of every signal net
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Constraints and measured start
# ----------------------------------------------------------------------------

# The constraints follow the parasitics, because the port delays count from
# a register whose clock arrives at the mean, picked as the SDC is read.
read_extraction $::env(DESIGN_DIR)/6_route.odb $::env(DESIGN_DIR)/6_eco_before.spef
load_mode func
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* *_ASAP7_75t_SL}
# A grade may free more cells for repair (the 1.1 GHz grade frees SLVT), and
# set a setup margin for the repairs below.
set eco_setup_margin 0
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/repair_cells.tcl]} {
  source $::env(FLOW_HOOKS)/repair_cells.tcl
}

set before_report $reports/eco_before.rpt
close [open $before_report w]
report_state $before_report
load_mode shift
report_state $before_report
load_mode func

set start_instances [instance_state]
set start_nets      [net_pins]

set inserted_report $reports/inserted_eco.rpt
file delete $inserted_report

global_route -start_incremental

# ----------------------------------------------------------------------------
# Scheduled offsets
# ----------------------------------------------------------------------------

source [file join $flow_dir offset_trim.tcl]

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# The new wires are estimated until they are routed, and the routed ones come
# out longer around the macros, so slew and capacitance are held 20% under
# their limits here.
set before [instance_names]
repair_design -slew_margin 20 -cap_margin 20
record_inserted $before slew $inserted_report

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

if {[sta::worst_slack_cmd max] < $eco_setup_margin * 1e-12} {
  set before [instance_names]
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
  record_inserted $before setup $inserted_report
}

# ----------------------------------------------------------------------------
# Hold repair, functional then shift
# ----------------------------------------------------------------------------

# The HB delay cells are freed for hold alone. Left free for the electrical
# repair, they were taken as buffers on long wires.
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}]

# Timing at the top reads hold inside the block 4 to 6 ps worse than the
# block alone, hence the 5 ps margin.
set before [instance_names]
repair_timing -hold -hold_margin 5
record_inserted $before hold $inserted_report

load_mode shift
set before [instance_names]
repair_timing -hold -hold_margin 5
record_inserted $before hold $inserted_report

# The shift repair sees only the shift clocks, so functional setup is checked
# again: hold buffers on paths short of setup are made faster as far as hold
# in both modes allows (hold_trim.tcl), and sizing alone follows, because
# removing buffers would take out the hold buffers just inserted.
load_mode func
set_dont_use [get_lib_cells {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}]
file delete $reports/hold_trim_eco.rpt
hold_trim 10 5 $reports/hold_trim_eco.rpt
if {[sta::worst_slack_cmd max] < $eco_setup_margin * 1e-12} {
  set before [instance_names]
  repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap"
  record_inserted $before setup $inserted_report
}

# ----------------------------------------------------------------------------
# Legalization of the new and resized cells
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_instances $name]} {
    continue
  }
  set master [lindex [dict get $start_instances $name] 0]
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master} {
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

# ----------------------------------------------------------------------------
# Wires to route again
# ----------------------------------------------------------------------------

# A net is routed again when its pins changed, or when one of its cells was
# resized or moved.
set end_instances [instance_state]
set end_nets      [net_pins]
set changed_instances {}
dict for {name state} $end_instances {
  if {![dict exists $start_instances $name] || [dict get $start_instances $name] ne $state} {
    lappend changed_instances $name
  }
}

set reroute [dict create]
dict for {name pins} $end_nets {
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
    dict set reroute $name 1
  }
}
foreach name $changed_instances {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] 1
    }
  }
}

# The markers that the detailed route left stand on single nets, which are
# routed again from their guides.
set markers {}
if {[file exists $reports/route_drc.rpt]} {
  set marker_file [open $reports/route_drc.rpt]
  set markers [regexp -all -inline {net:\S+} [read $marker_file]]
  close $marker_file
} else {
  utl::warn FLW 82 "no route_drc.rpt from the detailed route, so no marker nets are routed again"
}
foreach marker $markers {
  set name [string map {\\ {}} [string range $marker 4 end]]
  if {[$block findNet $name] ne "NULL"} {
    dict set reroute $name 1
  }
}

utl::info FLW 80 "[llength $changed_instances] cells new, resized or moved, [dict size $reroute] nets to route again"

proc destroy_wires {names} {
  foreach name $names {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires [dict keys $reroute]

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
set edge_nets [gcell_edge_nets]
utl::info FLW 83 "[llength $edge_nets] nets end a wire on a gcell line inside their own pin, routed again: [join $edge_nets]"
destroy_wires $edge_nets

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $reports/eco_drc.rpt

# A routed block can stop the router with DRT-1231, a pin without an access
# point, on a net that was not touched (run r09: u_ingress.t_data[155]_reg/D
# in the router's third iteration). The message names the pin, and only in
# the log, so the route's log is kept with tee. The wires of the pin's net
# are destroyed as well and the route is run once more.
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
  foreach {match name} [regexp -all -inline {DRT-1231[^\n]*?net (\S+)} $text] {
    lappend names $name
  }
  return [lsort -unique $names]
}

set route_log $reports/eco_route.log
if {[dict size $reroute] == 0} {
  set drc [open $drc_report w]
  puts $drc "No net changed, so the detailed route was not run."
  close $drc
} elseif {[catch {tee -file $route_log [list detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1]} message]} {
  set blocked [blocked_nets $route_log]
  if {[llength $blocked] == 0} {
    error $message
  }
  utl::warn FLW 81 "detailed route stopped, routing [llength $blocked] more nets: [join $blocked]"
  destroy_wires $blocked
  detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1
}

# Records of cells that a later repair removed again are dropped.
set record [open $inserted_report]
set lines [split [string trim [read $record]] \n]
close $record
set record [open $inserted_report w]
foreach line $lines {
  if {[$block findInst [lindex $line 1]] ne "NULL"} {
    puts $record $line
  }
}
close $record

write_db $::env(DESIGN_DIR)/6_eco.odb

# ----------------------------------------------------------------------------
# Measured result
# ----------------------------------------------------------------------------

read_extraction $::env(DESIGN_DIR)/6_eco.odb $::env(DESIGN_DIR)/6_eco_after.spef
load_mode func

set after_report $reports/eco_after.rpt
close [open $after_report w]
report_state $after_report
load_mode shift
report_state $after_report
