# ============================================================================
# scan_stitch.tcl   ten scan chains stitched by location
# ============================================================================

# Chains 0 to 7 take the clk_core flops, chain 8 the clk_media flops and
# chain 9 the clk_ring flops, so that no chain crosses a domain. Every flop
# takes the QN of the one before it on SI, and each chain has its own buffer
# at scan_in and at scan_out. The order follows the placement: the flops of
# a domain are cut into horizontal bands of equal count, one a chain, and
# each band is walked in four-row stripes that turn at the band's ends.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set stripe [expr {4 * 270}]

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order of a list of instances
proc walk_order {insts stripe} {
  set keyed {}
  foreach inst $insts {
    lassign [flop_center $inst] x y
    set row [expr {$y / $stripe}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A chain must not end on the first stage of a synchronizer.
proc move_end_off_sync {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *sync_first* [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 30 "a scan chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set flop  [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $flop
  }
  return $chain
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Remove the buffers and tie that drove a net that now has no load.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master_name]} {
      return
    }
    set input_net "NULL"
    if {[string match BUF* $master_name]} {
      set input_net [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Place a new buffer at the core edge next to a port.
proc place_near_port {inst bterm} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set box   [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------

set domains {}
foreach {clock chains} {clk_core 8 clk_media 1 clk_ring 1} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] < $chains} {
    utl::error FLW 31 "$clock has [llength $flops] scan flops for $chains chains"
  }
  lappend domains $clock $chains $flops
}

# A flop on two clocks would join two chains.
set seen [dict create]
foreach {clock chains flops} $domains {
  foreach inst $flops {
    if {[dict exists $seen $inst]} {
      utl::error FLW 32 "[$inst getName] is clocked by [dict get $seen $inst] and $clock"
    }
    dict set seen $inst $clock
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A grade may begin and end chains on flops of its choice (scan_heads and
# scan_tails, chain index to flop), taken out of their bands here.
set scan_heads [dict create]
set scan_tails [dict create]
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/scan_ends.tcl]} {
  source $::env(FLOW_HOOKS)/scan_ends.tcl
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set report        [open $::env(DESIGN_DIR)/reports/scan_chains.rpt w]
set chain_index   0

foreach {clock chains flops} $domains {

  # Bands of equal count, bottom to top
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [flop_center $inst] 1] $inst]
  }
  set by_height {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend by_height [lindex $item 1]
  }
  set count [llength $by_height]

  for {set band 0} {$band < $chains} {incr band} {
    set first [expr {$band * $count / $chains}]
    set last  [expr {($band + 1) * $count / $chains - 1}]
    set chain [move_end_off_sync [walk_order [lrange $by_height $first $last] $stripe]]
    foreach flop [concat [dict values $scan_heads] [dict values $scan_tails]] {
      set chain [lsearch -all -inline -not -exact $chain $flop]
    }
    if {[dict exists $scan_heads $chain_index]} {
      set chain [linsert $chain 0 [dict get $scan_heads $chain_index]]
    }
    if {[dict exists $scan_tails $chain_index]} {
      lappend chain [dict get $scan_tails $chain_index]
    }

    # Input buffer and first flop
    set in_port [$block findBTerm "scan_in\[$chain_index\]"]
    set in_net  [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
      $in_port connect $in_net
    }
    set in_buffer [odb::dbInst_create $block $buffer_master scan_in_${chain_index}_buffer]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block scan_in_${chain_index}_chain]
    [$in_buffer findITerm Y] connect $previous
    place_near_port $in_buffer $in_port

    # Flops in order
    puts $report "chain $chain_index clock $clock length [llength $chain] scan_in scan_in\[$chain_index\] scan_out scan_out\[$chain_index\]"
    foreach inst $chain {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        utl::error FLW 33 "[$inst getName] SI is already connected"
      }
      $scan_input connect $previous
      set previous [net_of [$inst findITerm QN] [$inst getName]_scan_q]
      puts $report "  [$inst getName]"
    }

    # The old driver of scan_out, buffers from a tie, goes with its tie.
    set out_port [$block findBTerm "scan_out\[$chain_index\]"]
    set old_net  [$out_port getNet]
    $out_port disconnect
    remove_dead_drivers $old_net

    # Output buffer
    set out_net    [odb::dbNet_create $block scan_out_${chain_index}_chain]
    $out_port connect $out_net
    set out_buffer [odb::dbInst_create $block $buffer_master scan_out_${chain_index}_buffer]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
    place_near_port $out_buffer $out_port

    utl::info FLW 34 "scan chain $chain_index on $clock: [llength $chain] flops"
    incr chain_index
  }
}
close $report

# Every scan flop is on a chain.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    utl::error FLW 35 "[$inst getName] is on no scan chain"
  }
}
