# ============================================================================
# eco2_trim.tcl   offset and hold fixes on the routed database
# ============================================================================

read_db $::env(DESIGN_DIR)/6_eco.odb
source flow/platform.tcl
source flow/modes.tcl
source scripts/check_targets/offsets.tcl

set block   [ord::get_db_block]
set reports $::env(DESIGN_DIR)/reports

# ----------------------------------------------------------------------------
# Offsets on the routed wires
# ----------------------------------------------------------------------------

# The SPEF of the ECO stage's own extraction, from the same database. The
# constraints follow the parasitics, since the port budgets count from the
# register nearest the mean clock arrival.
read_spef -corner slow $::env(DESIGN_DIR)/6_eco_after.spef
read_spef -corner fast $::env(DESIGN_DIR)/6_eco_after.spef
load_mode func
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* *_ASAP7_75t_SL}
sta::worst_slack_cmd max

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

proc slow_offset {pin_name} {
  set pin [sta::find_pin $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set clock [lindex [dict keys $found] 0]
  set mean [dict get [lindex [::clock_arrival::measure $clock] 2] slow]
  return [expr {([dict get $found $clock slow] - $mean) * 1e12}]
}

# The ECO stage's trim takes a delay buffer out ahead of a pin more than
# 8 ps late, and where that buffer drove a long run to the macro the pin
# moves by far more than the 17 ps that the trim expects (run rp1:
# u_bank3.u_low from 9.5 ps late to 19.3 ps early by the own check). A pin
# now more than 8 ps early gets BUFx4f delay buffers ahead of its hung
# buffer, one for each 17 ps that it is early, at least one.
set early_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set early_pins {}
foreach row $scheduled_offsets {
  lassign $row pin_name target reason
  set offset [slow_offset $pin_name]
  if {$offset < $target - 8} {
    set count [expr {max(1, int(round(($target - $offset) / 17.0)))}]
    set buffer [$block findInst "[string map {/ _} $pin_name]_buffer"]
    if {$buffer eq "NULL"} {
      utl::error FLW 170 "no hung buffer for $pin_name"
    }
    lappend early_pins [list $pin_name $target $buffer $offset $count]
  }
}

# ----------------------------------------------------------------------------
# Delay buffers
# ----------------------------------------------------------------------------

global_route -start_incremental

set start_nets [net_pins]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

foreach item $early_pins {
  lassign $item pin_name target buffer offset count
  set box [$buffer getBBox]
  for {set index 0} {$index < $count} {incr index} {
    set input [$buffer findITerm A]
    set feed  [$input getNet]
    set name  "[$buffer getName]_late$index"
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
  utl::info FLW 171 "$pin_name [format %+.1f $offset] ps against $target ps: $count delay buffers ahead of [$buffer getName]"
}
utl::info FLW 172 "[llength $early_pins] early macro clock pins slowed"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# The ECO stage repairs hold on the estimate of its new wires, and its route
# can leave a path short (run rp1: u_ingress.t_data[69]/SI at -13.6 ps at FF
# in both modes). The routed database is repaired again here, with the ECO
# stage's margin, in both modes.
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}]
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 5
load_mode shift
repair_timing -hold -hold_margin 5
load_mode func
set_dont_use [get_lib_cells {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}]
utl::info FLW 173 "[expr {[llength [$block getInsts]] - $before}] hold buffers inserted"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

global_route -end_incremental -verbose

set reroute {}
dict for {name pins} [net_pins] {
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
    lappend reroute $name
  }
}
utl::info FLW 174 "[llength $reroute] nets to route again: [join $reroute]"

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------

foreach name [lsort -unique $reroute] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set drc_report $reports/eco2_trim_drc.rpt
if {[llength $reroute] == 0} {
  set drc [open $drc_report w]
  puts $drc "No net changed, so the detailed route was not run."
  close $drc
} else {
  detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1
}

write_db $::env(DESIGN_DIR)/6_trim.odb

# ----------------------------------------------------------------------------
# Measured result
# ----------------------------------------------------------------------------

set commands [join [list \
  "read_db $::env(DESIGN_DIR)/6_trim.odb" \
  "set_thread_count $::env(THREADS)" \
  "extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules" \
  "write_spef $::env(DESIGN_DIR)/6_trim.spef" \
  "exit"] \n]
exec openroad -no_init -no_splash << $commands >@ stdout 2>@ stderr
read_spef -corner slow $::env(DESIGN_DIR)/6_trim.spef
read_spef -corner fast $::env(DESIGN_DIR)/6_trim.spef

load_mode func
sta::worst_slack_cmd max
set report [open $reports/eco2_trim.rpt w]
puts $report [format "%-40s %8s %10s %10s  %s" pin target before after buffers]
foreach item $early_pins {
  lassign $item pin_name target buffer offset count
  puts $report [format "%-40s %8d %10.1f %10.1f  %d" $pin_name $target $offset [slow_offset $pin_name] $count]
}
puts $report ""
foreach mode {func shift} {
  load_mode $mode
  foreach scene {slow fast} {
    puts $report [format "%-6s %-5s setup %8.1f ps  hold %8.1f ps" $mode $scene \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}
close $report
load_mode func
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
