# ============================================================================
# endpoints.tcl   failing setup endpoints at SS by unit and start point
# ============================================================================

# ENDPOINTS_DB is a stage database of the grade; a database before the clock
# tree is timed with ideal clocks, a later one with the tree propagated. The
# report goes to ENDPOINTS_REPORT. A routed database is timed with the
# parasitics of ENDPOINTS_SPEF, an unrouted one with the placement estimate.
read_db $::env(ENDPOINTS_DB)
source [file join [file dirname [info script]] .. .. flow platform.tcl]

set built [expr {[file tail $::env(ENDPOINTS_DB)] ni {3_gplace.odb 3_place.odb}}]
if {$built} {
  source [file join [file dirname [info script]] .. .. flow constraints.tcl]
} else {
  set clock_tree_built 0
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"]
}
if {[info exists ::env(ENDPOINTS_SPEF)]} {
  read_spef $::env(ENDPOINTS_SPEF)
} else {
  estimate_parasitics -placement
}

# Unit of a pin: the instance's first name, or the port's bus
proc unit_of {pin_name} {
  set name [string map {\\ {}} $pin_name]
  if {[string first / $name] < 0} {
    return "port [regsub {\[[0-9]+\]$} $name {}]"
  }
  set inst [file dirname $name]
  set unit [lindex [split $inst .] 0]
  return $unit
}

# Start point of a path: a register without its bit, or a port's bus
proc start_of {pin_name} {
  set name [string map {\\ {}} $pin_name]
  if {[string first / $name] < 0} {
    return [regsub {\[[0-9]+\]$} $name {}]
  }
  set inst [file dirname $name]
  regsub {(\[[0-9]+\])+_reg$} $inst {_reg} inst
  regsub {_reg$} $inst {} inst
  return $inst
}

set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]

set failing 0
set tns 0.0
set worst 0.0
array set unit_count {}
array set unit_worst {}
array set start_count {}
array set start_worst {}
foreach path $paths {
  set slack [get_property $path slack]
  set end   [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set unit  [unit_of $end]
  set key   "$unit|[start_of $start]"
  incr failing
  set tns [expr {$tns + $slack}]
  set worst [expr {min($worst, $slack)}]
  if {![info exists unit_count($unit)]} {
    set unit_count($unit) 0
    set unit_worst($unit) 0.0
  }
  incr unit_count($unit)
  set unit_worst($unit) [expr {min($unit_worst($unit), $slack)}]
  if {![info exists start_count($key)]} {
    set start_count($key) 0
    set start_worst($key) 0.0
  }
  incr start_count($key)
  set start_worst($key) [expr {min($start_worst($key), $slack)}]
}

set report [open $::env(ENDPOINTS_REPORT) w]
puts $report "database  [file tail $::env(ENDPOINTS_DB)], clocks [expr {$built ? {propagated} : {ideal}}], corner slow (SS), func mode"
puts $report [format "failing endpoints %d, worst %.1f ps, TNS %.1f ns" $failing $worst [expr {$tns / 1000.0}]]
puts $report ""

# Units, worst first
puts $report [format "%-28s %8s %10s" unit endpoints "worst ps"]
set units [lsort -command {apply {{a b} {expr {$::unit_worst($a) < $::unit_worst($b) ? -1 : 1}}}} [array names unit_count]]
foreach unit $units {
  puts $report [format "%-28s %8d %10.1f" $unit $unit_count($unit) $unit_worst($unit)]
}
puts $report ""

# Start points within each unit, the ten worst
puts $report [format "%-28s %-48s %8s %10s" unit "start point" endpoints "worst ps"]
foreach unit $units {
  set keys [lsearch -all -inline -glob [array names start_count] "$unit|*"]
  set keys [lsort -command {apply {{a b} {expr {$::start_worst($a) < $::start_worst($b) ? -1 : 1}}}} $keys]
  foreach key [lrange $keys 0 9] {
    puts $report [format "%-28s %-48s %8d %10.1f" $unit [lindex [split $key |] 1] $start_count($key) $start_worst($key)]
  }
  if {[llength $keys] > 10} {
    puts $report [format "%-28s %-48s" $unit "... [expr {[llength $keys] - 10}] more start points"]
  }
}
puts $report ""

# Every macro pin: worst setup into the macro and out of it
proc worst_ps {args} {
  set found [find_timing_paths {*}$args -path_delay max -corner slow -group_path_count 1 -sort_by_slack]
  if {[llength $found] == 0} {
    return "-"
  }
  return [format "%.1f" [get_property [lindex $found 0] slack]]
}
puts $report [format "%-34s %10s %10s" macro "setup in" "setup out"]
foreach inst [[ord::get_db_block] getInsts] {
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
  puts $report [format "%-34s %10s %10s" [$inst getName] \
    [worst_ps -to [get_pins $inputs]] [worst_ps -through [get_pins $outputs]]]
}
puts $report ""

# Host inputs: failing, and the hold buffers on the way to their registers
set records [glob -nocomplain [file dirname $::env(ENDPOINTS_DB)]/reports/inserted_*.rpt]
set hold_cells [dict create]
foreach record $records {
  set file [open $record]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "hold"} {
      dict set hold_cells [lindex $line 1] 1
    }
  }
  close $file
}
set host_ports [get_ports {host_valid host_addr[*] host_offset[*] host_data[*]}]
set buffered 0
foreach port $host_ports {
  set net [[ord::get_db_block] findNet [get_full_name $port]]
  set seen 0
  while {$net ne "NULL" && $seen < 8} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $hold_cells [$inst getName]]} {
        incr buffered
        set next "NULL"
        set seen 8
        break
      }
      if {[llength [$net getITerms]] == 1 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
    incr seen
  }
}
set host_failing 0
foreach key [array names start_count] {
  if {[string match "*|host_*" $key]} {
    incr host_failing $start_count($key)
  }
}
puts $report [format "host inputs %d, failing setup %d, carrying a hold buffer before their first register %d (hold records: %d files)" \
  [llength $host_ports] $host_failing $buffered [llength $records]]
close $report

# Threshold flavours of the standard cells, taps and fill left out
set report [open $::env(ENDPOINTS_REPORT) a]
array set flavour {L 0 R 0 SL 0}
set standard 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "CORE_SPACER" ||
      [regexp {^(DECAP|FILLER)} [$master getName]]} {
    continue
  }
  incr standard
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr flavour($vt)
  }
}
puts $report [format "standard cells %d: LVT %.1f %%, RVT %.1f %%, SLVT %.1f %%" $standard \
  [expr {100.0 * $flavour(L) / $standard}] [expr {100.0 * $flavour(R) / $standard}] [expr {100.0 * $flavour(SL) / $standard}]]
close $report
