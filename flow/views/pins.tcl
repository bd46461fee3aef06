# ============================================================================
# pins.tcl   pin order of the routed block with clocks
# ============================================================================

set_thread_count 2

set corner SS
set views  $::env(VIEWS_DIR)
file mkdir $views

source flow/views/corner_libs.tcl
read_corner_libs $corner
read_db $::env(DESIGN_DIR)/final.odb

# Only the clocks of the ports are wanted here, so the budgets may count
# from the ideal clock edge.
set constraints [expr {[info exists ::env(VIEW_CONSTRAINTS)] ? $::env(VIEW_CONSTRAINTS) : "constraints"}]
source $constraints/wpq_slice_func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Clock of each signal port
# ----------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    dict set clock_ports [get_full_name $pin] [get_name $clock]
  }
}

# Inputs take the clocks of the registers that capture them, outputs the
# clocks of the registers that launch them. The ports are unclocked for the
# second pass, so that a path through from an input does not stand in for a
# register.
set clocks  {}
set notes   {}
set through {}
set inputs  {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name] || [get_property $port direction] ne "input"} {
    continue
  }
  lappend inputs $port
  set unclocked 0
  foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    regexp {^\S+ \S+ [v^](?:max|min) (\S+) } [[$end path] tag] -> launch
    if {$launch eq "unclocked"} {
      set unclocked 1
    } elseif {[$end is_output_delay]} {
      dict lappend through [get_full_name [$end pin]] $name
    } elseif {[$end target_clk] ne "NULL"} {
      dict set clocks $name [get_name [$end target_clk]] 1
    }
  }
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$unclocked} {
    dict set clocks $name async {}
    dict set notes $name "asserted asynchronously, released through the synchronizers of each domain"
  } elseif {$value in {0 1}} {
    dict set clocks $name none {}
    dict set notes $name "static test control, held at $value in the func mode"
  }
}

foreach port $inputs {
  unset_input_delay $port
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach end [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    regexp {^\S+ \S+ [v^](?:max|min) (\S+) } [[$end path] tag] -> launch
    dict set clocks $name $launch 1
  }
  if {[dict exists $through $name]} {
    dict set notes $name "combinational path from [join [lsort -unique [dict get $through $name]] {, }]"
  }
}

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------

set rows {}
foreach bterm [$block getBTerms] {
  set name      [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set supply    [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$supply} {
        set edge  top
        set clock none
        set note  [format "%s strap %.1f um wide, from y %.3f to %.3f um" \
          [string tolower [$bterm getSigType]] [expr {double([$box getDX]) / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      } else {
        if {[$box xMin] == [$die xMin]} {
          set edge west
        } elseif {[$box xMax] == [$die xMax]} {
          set edge east
        } elseif {[$box yMin] == [$die yMin]} {
          set edge south
        } elseif {[$box yMax] == [$die yMax]} {
          set edge north
        } else {
          error "pin $name is not on the die edge"
        }
        if {[dict exists $clock_ports $name]} {
          set clock [dict get $clock_ports $name]
          set note  "clock input"
        } elseif {[dict exists $clocks $name]} {
          set clock [join [lsort [dict keys [dict get $clocks $name]]] " "]
          set note  [expr {[dict exists $notes $name] ? [dict get $notes $name] : ""}]
        } else {
          error "pin $name meets no register and has no reason for it"
        }
      }
      set along [expr {$edge in {west east} ? $y : $x}]
      lappend rows [list [lsearch {west south east north top} $edge] $along $name $direction $edge $layer $x $y $clock $note]
    }
  }
}
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------

set table [open $views/wpq_slice.pins.csv w]
puts $table "# wpq_slice.pins.csv written by flow/views/pins.tcl from the final database"
puts $table "name,direction,edge,layer,x_um,y_um,clock,note"
foreach row $rows {
  lassign $row order along name direction edge layer x y clock note
  puts $table [format "%s,%s,%s,%s,%.3f,%.3f,%s,\"%s\"" $name $direction $edge $layer $x $y $clock $note]
}
close $table

# ----------------------------------------------------------------------------
# Pin groups for the integration notes
# ----------------------------------------------------------------------------

# One row for each run of a bus that shares direction, edge and clock
set groups {}
foreach row $rows {
  lassign $row order along name direction edge layer x y clock note
  set bus $name
  set bit ""
  regexp {^(\w+)\[(\d+)\]$} $name -> bus bit
  set key [list $bus $direction $edge $clock $note]
  dict lappend groups $key [list $bit $layer $along]
}

set table {{Port Direction Edge Layers {Span (um)} Clock Note}}
dict for {key members} $groups {
  lassign $key bus direction edge clock note
  set bits   [lsort -integer [lsearch -all -inline -not [lmap member $members {lindex $member 0}] ""]]
  set layers [lsort -unique [lmap member $members {lindex $member 1}]]
  set spans  [lsort -real [lmap member $members {lindex $member 2}]]
  set port   $bus
  if {[llength $bits] == 1} {
    set port "$bus\[[lindex $bits 0]\]"
  } elseif {[llength $bits] > 1} {
    set port "$bus\[[lindex $bits end]:[lindex $bits 0]\]"
    if {[lindex $bits end] - [lindex $bits 0] + 1 != [llength $bits]} {
      set port "$bus ([llength $bits] bits)"
    }
  }
  set span [format "%.3f" [lindex $spans 0]]
  if {[llength $spans] > 1} {
    set span [format "%.3f to %.3f" [lindex $spans 0] [lindex $spans end]]
  }
  lappend table [list "``$port``" $direction $edge [join $layers ", "] $span $clock $note]
}

set widths {}
foreach column [lindex $table 0] {
  lappend widths 0
}
foreach row $table {
  set index 0
  foreach field $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
    incr index
  }
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]

set summary [open $views/wpq_slice.pins.rst w]
puts $summary ".. wpq_slice.pins.rst written by flow/views/pins.tcl from the final database"
puts $summary ""
puts $summary $rule
set first 1
foreach row $table {
  set fields {}
  foreach field $row width $widths {
    lappend fields [format "%-*s" $width $field]
  }
  puts $summary [string trimright [join $fields "  "]]
  if {$first} {
    puts $summary $rule
    set first 0
  }
}
puts $summary $rule
close $summary
