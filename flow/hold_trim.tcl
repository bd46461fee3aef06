# ============================================================================
# hold_trim.tcl   hold buffers made faster where functional setup needs it
# ============================================================================

# Hold repair sees one mode at a time. In the shift mode the tester pins have
# no minimum input delay, so the host inputs get hold buffers there, and the
# repair takes the cell that clears the miss at once: in run r08 a host input
# got an HB4xp67 and a second buffer, 90 ps at FF where about 16 ps were
# missing, and the functional setup of that input missed by 33 ps at SS
# (host_data[277] to u_ingress.p_data[277]), which sizing could not recover.
#
# hold_trim takes each hold buffer whose functional setup slack at SS is
# under the setup margin one rung down a ladder of faster cells, then reads
# its hold slack in both modes and takes it back one rung where either is
# under the hold margin; that buffer is then left where it is. Rounds repeat
# until no buffer moves. Of two hold buffers in a row, only the first moves
# in a round, so that the two don't spend the same hold slack twice.

# The ladder, by delay at FF at the Liberty tables' middle entry: HB4xp67
# 45.1 ps, HB3xp67 36.5, HB2xp67 28.4, HB1xp67 20.4 in RVT, and HB1xp67
# 16.7 in LVT (88.1, 70.2, 54.0, 39.1 and 30.5 ps at SS). BUFx2 in RVT, which
# hold repair also takes, is slower than HB1xp67 (23.5 ps at FF) and is
# moved to it.
set hold_trim_ladder {
  HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
  HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
}
set hold_trim_entry {
  HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R
  HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R
  BUFx2_ASAP7_75t_R   HB1xp67_ASAP7_75t_R
  BUFx2_ASAP7_75t_L   HB1xp67_ASAP7_75t_L
}

# Worst slack in ps through the output of an instance, over both scenes; a
# pin on no constrained path reads as 1 ns
proc hold_trim_slack {inst min_max} {
  set slack [get_property [get_pins [$inst getName]/Y] slack_$min_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return 1000.0
  }
  return $slack
}

proc hold_trim_faster {master} {
  global hold_trim_ladder hold_trim_entry
  set index [lsearch -exact $hold_trim_ladder $master]
  if {$index >= 0} {
    return [lindex $hold_trim_ladder [expr {$index + 1}]]
  }
  if {[dict exists $hold_trim_entry $master]} {
    return [dict get $hold_trim_entry $master]
  }
  return ""
}

proc hold_trim_swap {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
}

# Each hold buffer, named hold<N> by hold repair, is a candidate. The
# functional mode is loaded on entry and on return. The report gets one line
# a change and one a round.
proc hold_trim {setup_margin_ps hold_margin_ps report_file} {
  set block [ord::get_db_block]
  set setup_margin $setup_margin_ps
  set hold_margin  $hold_margin_ps
  set report [open $report_file a]
  puts $report "hold trim: setup margin $setup_margin_ps ps, hold margin $hold_margin_ps ps"

  set buffers {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend buffers $inst
    }
  }
  # name -> master before the trim, and the buffers left where they are
  set original [dict create]
  foreach inst $buffers {
    dict set original [$inst getName] [[$inst getMaster] getName]
  }
  set settled [dict create]

  set round 0
  while {$round < 6} {
    incr round
    # Functional mode: buffers short of setup move one rung down.
    set moved [dict create]
    set moved_inputs  [dict create]
    set moved_outputs [dict create]
    foreach inst $buffers {
      set name [$inst getName]
      if {[dict exists $settled $name]} {
        continue
      }
      set faster [hold_trim_faster [[$inst getMaster] getName]]
      if {$faster eq ""} {
        continue
      }
      if {[hold_trim_slack $inst max] >= $setup_margin} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if {[dict exists $moved_outputs [$input getName]] ||
          [dict exists $moved_inputs [$output getName]]} {
        continue
      }
      dict set moved $name [list [[$inst getMaster] getName] $faster]
      dict set moved_inputs  [$input getName] 1
      dict set moved_outputs [$output getName] 1
    }
    dict for {name change} $moved {
      hold_trim_swap [$block findInst $name] [lindex $change 1]
    }
    if {[dict size $moved] == 0} {
      puts $report "round $round: no buffer short of setup can move"
      break
    }

    # Hold in both modes: a buffer under the margin in either goes back.
    set back [dict create]
    foreach mode {shift func} {
      load_mode $mode
      dict for {name change} $moved {
        if {[dict exists $back $name]} {
          continue
        }
        if {[hold_trim_slack [$block findInst $name] min] < $hold_margin} {
          dict set back $name $mode
        }
      }
      if {$mode eq "shift"} {
        # Reverted here, the functional check reads the final choice.
        dict for {name mode_failed} $back {
          hold_trim_swap [$block findInst $name] [lindex [dict get $moved $name] 0]
        }
      }
    }
    dict for {name mode_failed} $back {
      if {$mode_failed eq "func"} {
        hold_trim_swap [$block findInst $name] [lindex [dict get $moved $name] 0]
      }
      dict set settled $name 1
    }
    dict for {name change} $moved {
      lassign $change from to
      if {[dict exists $back $name]} {
        puts $report [format "  round %d  %-12s %-22s kept, hold in %s under the margin at %s" \
          $round $name $from [dict get $back $name] $to]
      } else {
        puts $report [format "  round %d  %-12s %-22s -> %s" $round $name $from $to]
      }
    }
    puts $report "round $round: [dict size $moved] moved, [dict size $back] taken back"
  }

  set changed 0
  foreach inst $buffers {
    if {[[$inst getMaster] getName] ne [dict get $original [$inst getName]]} {
      incr changed
    }
  }
  puts $report "hold trim: $changed of [llength $buffers] hold buffers faster after $round rounds"
  puts $report "functional setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps"
  close $report
  return $changed
}
