# ============================================================================
# scan_tails.tcl   core chains end on a flop beside their scan-out pin
# ============================================================================

# Sourced by flow/scan_stitch.tcl. The scan outputs of chains 0 to 7 take
# 591 ps of the 909 ps period in the functional mode, and a chain that ends
# on the far side of its band misses by its wire to the south edge. Each of
# those chains ends instead on the clk_core flop nearest its scan_out pin,
# taken from whichever band it stood in. A synchronizer's first stage is
# never a tail.
set tail_flops {}
foreach {clock chains flops} $domains {
  if {$clock eq "clk_core"} {
    set tail_flops $flops
  }
}

for {set index 0} {$index < 8} {incr index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach inst $tail_flops {
    if {[string match *sync_first* [$inst getName]] || $inst in [dict values $scan_tails]} {
      continue
    }
    lassign [flop_center $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set scan_tails $index $best
  utl::info FLW 220 "scan chain $index ends on [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um from scan_out\[$index\]"
}
