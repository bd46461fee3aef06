# ============================================================================
# clock_trunk.tcl   clock roots, trunks and taps below the tree builder
# ============================================================================

# Sourced by cts.tcl with the macro clock pins already taken off. Each clock
# gets a root buffer at its pin and a buffered trunk out to taps placed over
# its sinks. The tree builder then works below the taps only, and the taps
# are balanced against each other by measurement in cts.tcl.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A tap's tree spans at most tap_span um. At 80 um (run r08) the tree
# builder's upper nets ran unbuffered over up to 67 um, and routed they came
# out far above the estimate: a level-one net of u_w_gate's first part,
# 25 fF estimated, was 38 fF and 162 um routed, and its 24 flops came
# 28 ps later than at the tree stage, the latest of the block.
set trunk_master    BUFx16f_ASAP7_75t_L
set trunk_spacing   125.0
set tap_sink_limit  400
set tap_span        50.0
set trunk_turn      0

# A grade's flow may change these settings (FLOW_HOOKS names its folder).
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/clock_trunk.tcl]} {
  source $::env(FLOW_HOOKS)/clock_trunk.tcl
}

# ----------------------------------------------------------------------------
# Sites for fixed buffers
# ----------------------------------------------------------------------------

# Trunk and tap buffers take a legal site at once and are set FIRM, so that
# legalization moves the logic around them and never the buffers.
set occupied {}
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
    set box [$inst getBBox]
    set margin [expr {[$master isBlock] ? round(2.0 * $dbu) : 0}]
    lappend occupied [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    if {[$master isBlock]} {
      lappend macro_boxes [lindex $occupied end]
    }
  }
}

proc site_is_free {x0 y0 x1 y1} {
  global occupied
  foreach box $occupied {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# Nearest free site to a point in um, searched over the rows by distance
proc place_fixed {inst x_um y_um} {
  global occupied
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set x     [expr {round($x_um * $dbu)}]
  set y     [expr {round($y_um * $dbu)}]
  set width [[$inst getMaster] getWidth]
  set candidates {}
  foreach row [$block getRows] {
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_y [$box yMin]
    set dy [expr {abs($row_y + [$box dy] / 2 - $y)}]
    if {$dy > 20 * $dbu} {
      continue
    }
    set first [expr {[$box xMin]}]
    set last  [expr {[$box xMax] - $width}]
    if {$last < $first} {
      continue
    }
    set wanted [expr {$first + $site * round(double($x - $width / 2 - $first) / $site)}]
    set wanted [expr {min(max($wanted, $first), $last)}]
    lappend candidates [list [expr {$dy + abs($wanted - $x)}] $row $wanted $site $first $last]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost row wanted site first last
    set row_y  [[$row getBBox] yMin]
    set height [[$inst getMaster] getHeight]
    for {set step 0} {$step < 200} {incr step} {
      foreach sign {1 -1} {
        set cx [expr {$wanted + $sign * $step * $site}]
        if {$cx < $first || $cx > $last} {
          continue
        }
        if {[site_is_free $cx $row_y [expr {$cx + $width}] [expr {$row_y + $height}]]} {
          $inst setOrient [$row getOrient]
          $inst setLocation $cx $row_y
          $inst setPlacementStatus FIRM
          lappend occupied [list $cx $row_y [expr {$cx + $width}] [expr {$row_y + $height}]]
          return
        }
      }
    }
  }
  utl::error FLW 60 "no free site near $x_um $y_um for [$inst getName]"
}

proc release_site {inst} {
  global occupied
  set box [$inst getBBox]
  set index [lsearch -exact $occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  if {$index >= 0} {
    set occupied [lreplace $occupied $index $index]
  }
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer at a point, fed from a net; returns its output net
proc add_buffer {name master_name input_net x_um y_um} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  place_fixed $inst $x_um $y_um
  set output [new_clock_net ${name}_out]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  return $output
}

# Buffers every trunk_spacing um along an L from one point to another, the
# last one at the far point; returns the net of the last buffer
# Points of a run's buffers, every trunk_spacing um along an L from one
# point to another, the last one at the far point. The L runs along x first
# (order xy) or along y first (order yx).
proc run_points {from to order} {
  global trunk_spacing
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count  [expr {max(1, int(ceil($length / $trunk_spacing)))}]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / $count}]
    if {$order eq "xy"} {
      set run_x [expr {abs($x1 - $x0)}]
      if {$along <= $run_x} {
        set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
        set y $y0
      } else {
        set x $x1
        set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run_x)}]
      }
    } else {
      set run_y [expr {abs($y1 - $y0)}]
      if {$along <= $run_y} {
        set x $x0
        set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
      } else {
        set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $run_y)}]
        set y $y1
      }
    }
    lappend points [list $x $y]
  }
  return $points
}

# Distance in um from a point to the nearest point off the macros, straight
# along x or y and inside the core: about how far the point's buffer moves
# when it takes a free site
proc macro_escape {x y} {
  global macro_boxes
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set px [expr {$x * $dbu}]
  set py [expr {$y * $dbu}]
  set best ""
  foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
    set qx $px
    set qy $py
    set moved 1
    while {$moved} {
      set moved 0
      foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$qx >= $bx0 && $qx <= $bx1 && $qy >= $by0 && $qy <= $by1} {
          if {$dx > 0} { set qx [expr {$bx1 + 1}] }
          if {$dx < 0} { set qx [expr {$bx0 - 1}] }
          if {$dy > 0} { set qy [expr {$by1 + 1}] }
          if {$dy < 0} { set qy [expr {$by0 - 1}] }
          set moved 1
        }
      }
    }
    if {$qx < [$core xMin] || $qx > [$core xMax] || $qy < [$core yMin] || $qy > [$core yMax]} {
      continue
    }
    set distance [expr {(abs($qx - $px) + abs($qy - $py)) / double($dbu)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return [expr {$best eq "" ? 1e6 : $best}]
}

# Sum of the escapes of a run's points
proc run_escape {points} {
  set sum 0.0
  foreach point $points {
    set sum [expr {$sum + [macro_escape {*}$point]}]
  }
  return $sum
}

# Buffers along a run; returns the net of the last buffer. A run goes along
# x first. Where trunk_turn is set (by a grade's hook), a run whose points
# along y first lie nearer to free sites goes that way: a point on a macro
# takes the nearest free site, which can lie in the next channel.
proc buffer_run {prefix input_net from to {last_name ""}} {
  global trunk_master trunk_turn
  set points [run_points $from $to xy]
  if {$trunk_turn} {
    set turned [run_points $from $to yx]
    set escape_x [run_escape $points]
    set escape_y [run_escape $turned]
    if {$escape_y < $escape_x} {
      utl::info FLW 73 "$prefix: along y first, its buffers [format %.1f $escape_y] um off their points against [format %.1f $escape_x] um"
      set points $turned
    }
  }
  set count [llength $points]
  set net $input_net
  set i 0
  foreach point $points {
    incr i
    lassign $point x y
    set name [expr {$i == $count && $last_name ne "" ? $last_name : "${prefix}_$i"}]
    set net [add_buffer $name $trunk_master $net $x $y]
  }
  return $net
}

proc pin_point {net_name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set pin   [lindex [[lindex [[$block findNet $net_name] getBTerms] 0] getBPins] 0]
  set box   [$pin getBBox]
  set core  [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0, [$core xMin]), [$core xMax]) / $dbu}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0, [$core yMin]), [$core yMax]) / $dbu}]
  return [list $x $y]
}

proc inst_point {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [inst_point [$iterm getInst]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $iterms]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Moves sink pins onto a new tap net
proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# clk_core columns
# ----------------------------------------------------------------------------

# The sinks fall into four columns that follow the floorplan: the west
# logic column, the first channel with the west half of the low bank
# column, the second channel with the rest of the low and the west half of
# the high column, and the east logic from the middle of the high column
# on. Sinks above and below the bank stacks join the column beneath them.
set bank_low  [$block findInst u_bank0.u_low.u_macro]
set bank_high [$block findInst u_bank0.u_high.u_macro]
if {$bank_low eq "NULL" || $bank_high eq "NULL"} {
  utl::error FLW 61 "bank 0 macros not found"
}
set channel_width [[odb::dbDoubleProperty_find $block channel_width] getValue]
set low_box  [$bank_low getBBox]
set high_box [$bank_high getBBox]
set column_edges [list \
  [expr {[$low_box xMin] / double($dbu) - $channel_width}] \
  [expr {([$low_box xMin] + [$low_box xMax]) / 2.0 / $dbu}] \
  [expr {([$high_box xMin] + [$high_box xMax]) / 2.0 / $dbu}]]

set core_net  [$block findNet clk_core]
set core_pin  [pin_point clk_core]
array set column_sinks {0 {} 1 {} 2 {} 3 {}}
set gates {}
foreach iterm [clock_sinks $core_net] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates $iterm
    continue
  }
  set x [lindex [inst_point [$iterm getInst]] 0]
  set column 0
  foreach edge $column_edges {
    if {$x >= $edge} {
      incr column
    }
  }
  lappend column_sinks($column) $iterm
}

# Each column is cut in halves, across its longer side at the median sink,
# until no part holds more than tap_sink_limit sinks. The parts are compact
# and hold alike counts, so the trees below their taps come out alike. A
# clock gate is a tap of its own.
proc bisect {sinks limit span} {
  set points [lmap iterm $sinks {list $iterm {*}[inst_point [$iterm getInst]]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $limit && max($width, $height) <= $span)} {
    return [list $sinks]
  }
  set axis   [expr {$width > $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  if {[llength $sinks] > $limit} {
    set half [expr {[llength $sorted] / 2}]
  } else {
    # Few sinks over a wide span are cut at the middle of the span, which
    # keeps a far group of sinks together.
    set values [expr {$axis == 1 ? $xs : $ys}]
    set middle [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2}]
    set half 0
    foreach point $sorted {
      if {[lindex $point $axis] > $middle} {
        break
      }
      incr half
    }
  }
  set sorted [lmap point $sorted {lindex $point 0}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] [bisect [lrange $sorted $half end] $limit $span]]
}

set taps {}
foreach column {0 1 2 3} {
  set part 0
  foreach members [bisect $column_sinks($column) $tap_sink_limit $tap_span] {
    if {[llength $members] > 0} {
      lappend taps [list $column $part $members]
      incr part
    }
  }
}
# A clock gate stands where the placer put it, which for a gate of a wide
# register group is far from some of its registers: the run from the gate
# of u_l_gate to its southern part was 158 um, and that part came 30 ps
# after the latest tap at the tree stage (placement of run r08). Each gate
# is moved to the centre of its registers, so that its runs stay short.
foreach gate $gates {
  set gate_inst [$gate getInst]
  set gated [clock_sinks [[$gate_inst findITerm GCLK] getNet]]
  if {[llength $gated] > 0} {
    place_fixed $gate_inst {*}[centroid $gated]
  }
}
foreach gate $gates {
  set x [lindex [inst_point [$gate getInst]] 0]
  set column 0
  foreach edge $column_edges {
    if {$x >= $edge} {
      incr column
    }
  }
  lappend taps [list $column gate [list $gate]]
}

# ----------------------------------------------------------------------------
# clk_core trunk
# ----------------------------------------------------------------------------

# Root at the pin, a run to the middle of the columns and of the taps'
# heights, one run to each column's spine at that height, and from the
# spine one run to each tap. Every column is reached over the middle, so the
# west column, next to the pin, sees the same trunk length as the east. A
# clock gate and the tree below it take about two buffer stages more than a
# tap, so its run starts at the root.
array set column_x {}
foreach tap $taps {
  lassign $tap column part members
  lassign [centroid $members] x y
  lappend column_x($column) $x
}
set spine_x {}
foreach column [lsort -integer [array names column_x]] {
  lappend spine_x [expr {[tcl::mathop::+ {*}$column_x($column)] / [llength $column_x($column)]}]
  set column_spine($column) [lindex $spine_x end]
}
set tap_y {}
foreach tap $taps {
  lappend tap_y [lindex [centroid [lindex $tap 2]] 1]
}
set middle_x [expr {([tcl::mathfunc::min {*}$spine_x] + [tcl::mathfunc::max {*}$spine_x]) / 2}]
set middle_y [expr {([tcl::mathfunc::min {*}$tap_y] + [tcl::mathfunc::max {*}$tap_y]) / 2}]
lassign $core_pin pin_x pin_y

set root_net  [add_buffer clk_core_root $trunk_master $core_net $pin_x $pin_y]
set middle_net [buffer_run clk_core_trunk $root_net [list $pin_x $pin_y] [list $middle_x $middle_y]]
set clock_root(clk_core) [list $root_net [list $pin_x $pin_y]]

set tap_nets {}
set clock_taps {}
foreach column [lsort -integer [array names column_spine]] {
  set spine_net [buffer_run clk_core_spine$column $middle_net [list $middle_x $middle_y] [list $column_spine($column) $middle_y]]
  set column_spine_net($column) $spine_net
  foreach tap $taps {
    lassign $tap tap_column part members
    if {$tap_column != $column} {
      continue
    }
    lassign [centroid $members] x y
    if {$part eq "gate"} {
      # The gate's registers are cut into parts as a column's are, and a
      # buffer beside the gate drives a run to each part. As one tap, the
      # 512 registers of a gate spread over 105 ps at the tree stage of run
      # r08, since the tree builder does not balance a wide gated tree.
      set gate [lindex $members 0]
      set prefix clk_core_gate[llength $clock_taps]
      set feed [buffer_run $prefix $root_net [list $pin_x $pin_y] [list $x $y]]
      move_sinks $members $feed
      set output [[[$gate getInst] findITerm GCLK] getNet]
      set gated  [clock_sinks $output]
      set drive  [add_buffer ${prefix}_drive $trunk_master $output $x $y]
      set gate_part 0
      foreach part_members [bisect $gated $tap_sink_limit $tap_span] {
        lassign [centroid $part_members] part_x part_y
        set name ${prefix}_tap$gate_part
        set tap_feed [buffer_run $name $drive [list $x $y] [list $part_x $part_y]]
        move_sinks $part_members $tap_feed
        lappend tap_nets [$tap_feed getName]
        set last [[$tap_feed getFirstOutput] getInst]
        lappend clock_taps [list $name [$last findITerm A] $part_members]
        utl::info FLW 66 "$name: [llength $part_members] sinks of [[$gate getInst] getName] at [format %.1f $part_x] [format %.1f $part_y]"
        incr gate_part
      }
      utl::info FLW 65 "[[$gate getInst] getName] at [format %.1f $x] [format %.1f $y], fed from the root, $gate_part taps"
    } else {
      set name clk_core_tap${column}_$part
      utl::info FLW 66 "$name: [llength $members] sinks at [format %.1f $x] [format %.1f $y]"
      set feed [buffer_run $name $spine_net [list $column_spine($column) $middle_y] [list $x $y]]
      move_sinks $members $feed
      lappend tap_nets [$feed getName]
      set last [[$feed getFirstOutput] getInst]
      lappend clock_taps [list $name [$last findITerm A] $members]
    }
  }
}
utl::info FLW 62 "clk_core: [llength $clock_taps] taps over [array size column_spine] columns, [llength $gates] clock gates"

# ----------------------------------------------------------------------------
# clk_media and clk_ring trunks
# ----------------------------------------------------------------------------

# The sinks of each are cut as those of clk_core, with runs from the root to
# the middle of the taps and from there to each tap.
foreach clock {clk_media clk_ring} {
  set net   [$block findNet $clock]
  set parts [bisect [clock_sinks $net] $tap_sink_limit $tap_span]
  set centres [lmap members $parts {centroid $members}]
  set xs [lmap centre $centres {lindex $centre 0}]
  set ys [lmap centre $centres {lindex $centre 1}]
  set middle [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  set pin  [pin_point $clock]
  set root [add_buffer ${clock}_root $trunk_master $net {*}$pin]
  set clock_root($clock) [list $root $pin]
  set middle_net [buffer_run ${clock}_trunk $root $pin $middle]
  set part 0
  foreach members $parts centre $centres {
    set name ${clock}_tap$part
    set feed [buffer_run $name $middle_net $middle $centre]
    move_sinks $members $feed
    lappend tap_nets [$feed getName]
    set last [[$feed getFirstOutput] getInst]
    lappend clock_taps [list $name [$last findITerm A] $members]
    utl::info FLW 63 "$name: [llength $members] sinks at [format %.1f [lindex $centre 0]] [format %.1f [lindex $centre 1]]"
    incr part
  }
}

# ----------------------------------------------------------------------------
# Macro clock runs
# ----------------------------------------------------------------------------

# The banks and register files are clocked about 40 ps ahead of their
# clock's flops (the scheduled offsets). Hung on a net of the tree below a
# tap, such a pin came at most about 30 ps early in run r07, since the
# earliest net of that tree is already two buffer stages in. So these pins
# get runs of their own, each ending in a buffer beside its pin, and
# cts.tcl adds delay buffers ahead of that last buffer until the pin is at
# its target, as it does for the taps.
#   - A bank's run starts with a buffer at its column's spine, so that its
#     wire does not load the net that feeds the taps.
#   - The register files lie in the south-east corner, about 120 um south
#     of the spines and the middle of the trunk. On the placement of run
#     r08, runs from the spines reached their clk_core pins 6 to 43 ps late,
#     and one run from the middle of each trunk 37 ps (clk_core) and 45 ps
#     (clk_media) late. So the pins of each clock share one run from the
#     clock's root net, as the clock gates do, out to the pins' centre,
#     where each pin's buffer hangs. The clk_core run starts with a buffer
#     of its own at the root: its wire straight on the root net made every
#     tap 21 ps later. The clk_media run starts on the root net itself,
#     which made that clock's taps 7 ps later, since with a buffer of its
#     own there its pins came 18 to 20 ps late.
# The remap table, level with the flops, stays on the tree.
set macro_taps {}
array set group_pins {}
proc macro_pin_point {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc add_macro_tap {name iterm feed clock} {
  global macro_taps
  $iterm connect $feed
  set last [[$feed getFirstOutput] getInst]
  lappend macro_taps [list $name [$last findITerm A] [list $iterm] $clock]
}
foreach item $macro_clocks {
  lassign $item inst pin_name source_name
  set master_name [[$inst getMaster] getName]
  set source_net [$block findNet $source_name]
  if {$master_name ni {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} || [llength [$source_net getBTerms]] == 0} {
    continue
  }
  set clock [[lindex [$source_net getBTerms] 0] getName]
  set iterm [$inst findITerm $pin_name]
  if {[string match fakeregfile* $master_name]} {
    lappend group_pins($clock) $iterm
    continue
  }
  set to [macro_pin_point $iterm]
  set nearest ""
  foreach column [array names column_spine] {
    if {$nearest eq "" || abs($column_spine($column) - [lindex $to 0]) < abs($column_spine($nearest) - [lindex $to 0])} {
      set nearest $column
    }
  }
  set from [list $column_spine($nearest) $middle_y]
  set name clk_core_macro[llength $macro_taps]
  set net  [add_buffer ${name}_0 $trunk_master $column_spine_net($nearest) {*}$from]
  set feed [buffer_run $name $net $from $to "[$inst getName]_${pin_name}_buffer"]
  add_macro_tap $name $iterm $feed $clock
  utl::info FLW 69 "$name: [$inst getName]/$pin_name at [format %.1f [lindex $to 0]] [format %.1f [lindex $to 1]], from spine $nearest"
}
foreach clock [lsort [array names group_pins]] {
  if {![info exists clock_root($clock)]} {
    utl::error FLW 72 "no root for the register-file pins of $clock"
  }
  lassign $clock_root($clock) start_net from
  set points [lmap iterm $group_pins($clock) {macro_pin_point $iterm}]
  set to [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
  set name ${clock}_macrorf
  if {$clock eq "clk_core"} {
    set start_net [add_buffer ${name}_0 $trunk_master $start_net {*}$from]
  }
  set net [buffer_run $name $start_net $from $to]
  foreach iterm $group_pins($clock) {
    set pin_name [[$iterm getMTerm] getName]
    set feed [add_buffer "[[$iterm getInst] getName]_${pin_name}_buffer" $trunk_master $net {*}[macro_pin_point $iterm]]
    add_macro_tap ${name}[llength $macro_taps] $iterm $feed $clock
  }
  utl::info FLW 69 "$name: [llength $group_pins($clock)] register-file pins at [format %.1f [lindex $to 0]] [format %.1f [lindex $to 1]], from the root"
}
utl::info FLW 71 "[llength $macro_taps] macro clock pins on runs of their own"

# ----------------------------------------------------------------------------
# Trunk wiring rule
# ----------------------------------------------------------------------------

# Trunk nets carry the whole clock over long runs, so they are routed at
# twice the spacing, which halves their coupling. Their width stays the
# layer's own, because the rule deck bars wires of an even multiple of the
# minimum width and bends in them on M4 to M6 (run r07, where a double
# width left 45 router markers and 61 DRC markers).
set tech  [ord::get_db_tech]
set spacings {}
foreach layer_name {M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -spacing $spacings
set trunk_nets 0
foreach net [$block getNets] {
  if {[regexp {^clk_(core|media|ring)_(root|trunk|spine|tap|gate|macro)} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
utl::info FLW 68 "$trunk_nets trunk nets at twice the spacing"
