# ============================================================================
# scan_ends.tcl   core chains begin and end beside their scan pins
# ============================================================================

# Sourced by flow/scan_stitch.tcl. The scan pins of chains 0 to 7 take
# 591 ps of the 909 ps period in the functional mode. A chain that ends on
# the far side of its band misses at scan_out by its wire to the south edge
# (run f01), and one that begins there misses at the first flop's SI (run
# f02, where the flow had set setup into SI false). Each of those chains
# ends on the clk_core flop nearest its scan_out pin and begins on the one
# nearest its scan_in pin, taken from whichever band it stood in. A
# synchronizer's first stage is never taken.
set end_flops {}
foreach {clock chains flops} $domains {
  if {$clock eq "clk_core"} {
    set end_flops $flops
  }
}

proc nearest_flop {port flops taken} {
  set block [ord::get_db_block]
  set box [[$block findBTerm $port] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach inst $flops {
    if {[string match *sync_first* [$inst getName]] || $inst in $taken} {
      continue
    }
    lassign [flop_center $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

for {set index 0} {$index < 8} {incr index} {
  foreach {kind port} [list tail "scan_out\[$index\]" head "scan_in\[$index\]"] {
    lassign [nearest_flop $port $end_flops [concat [dict values $scan_heads] [dict values $scan_tails]]] flop distance
    dict set scan_${kind}s $index $flop
    utl::info FLW 220 "scan chain $index $kind [$flop getName], [format %.1f [expr {double($distance) / $dbu}]] um from $port"
  }
}
