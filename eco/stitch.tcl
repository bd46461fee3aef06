# ============================================================================
# stitch.tcl   new ring output flops at the end of chain 9
# ============================================================================

read_db $::env(ECO1_DIR)/2_cones.odb
source flow/platform.tcl

set block   [ord::get_db_block]
set reports $::env(ECO1_DIR)/reports

set new_registers [list [$block findInst u_ring_node.ring_out_valid_reg]]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend new_registers [$block findInst "u_ring_node.ring_out_data\\\[$bit\\\]_reg"]
}
if {"NULL" in $new_registers} {
  utl::error FLW 140 "a new ring output register is missing from the database"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set touched [open $reports/eco1_touched_nets.txt a]

# ----------------------------------------------------------------------------
# Scan enables
# ----------------------------------------------------------------------------

# Each new flop takes the scan enable of the nearest release 1.0 scan flop,
# so that the enable tree keeps its shape.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_registers $inst] < 0} {
    lappend scan_flops $inst
  }
}
foreach register $new_registers {
  set nearest ""
  foreach flop $scan_flops {
    set gap [distance $register $flop]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest     $flop
      set nearest_gap $gap
    }
  }
  set enable [[$nearest findITerm SE] getNet]
  [$register findITerm SE] connect $enable
  puts $touched [$enable getName]
  utl::info FLW 141 "[$register getName]: SE on [$enable getName] of [$nearest getName]"
}

# ----------------------------------------------------------------------------
# Chain 9
# ----------------------------------------------------------------------------

# The chain's last release 1.0 flop feeds the scan_out[9] buffer through
# the hold buffers of its hop.
set out_net    [[$block findBTerm {scan_out[9]}] getNet]
set out_buffer [[$out_net getFirstOutput] getInst]
set tail_net   [[$out_buffer findITerm A] getNet]
set tail_inst  [[$tail_net getFirstOutput] getInst]
while {![string match SDFH* [[$tail_inst getMaster] getName]]} {
  set input [$tail_inst findITerm A]
  if {$input eq "NULL"} {
    utl::error FLW 142 "scan_out\[9\] is reached from [$tail_inst getName], which is no buffer"
  }
  set tail_inst [[[$input getNet] getFirstOutput] getInst]
}

# Release 1.0's chain report, chain 9 checked against the database
set release_report [open $::env(RELEASE_DIR)/reports/scan_chains.rpt]
set release_lines [split [string trimright [read $release_report]] \n]
close $release_report
set chain_start [lsearch -regexp $release_lines {^chain 9 }]
if {$chain_start < 0} {
  utl::error FLW 143 "release 1.0's chain report has no chain 9"
}
set chain_end [lsearch -start [expr {$chain_start + 1}] -regexp $release_lines {^chain }]
if {$chain_end < 0} {
  set chain_end [llength $release_lines]
}
set chain_names {}
foreach line [lrange $release_lines [expr {$chain_start + 1}] [expr {$chain_end - 1}]] {
  lappend chain_names [string trim $line]
}
if {[lindex $chain_names end] ne [$tail_inst getName]} {
  utl::error FLW 144 "chain 9 ends on [lindex $chain_names end] in the report but on [$tail_inst getName] in the database"
}

# The new flops are taken from the scan_out[9] buffer backwards, each time
# the one nearest the last taken, so that the chain ends beside its pin.
set order {}
set left  $new_registers
set here  $out_buffer
while {[llength $left] > 0} {
  set nearest ""
  foreach register $left {
    set gap [distance $here $register]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest     $register
      set nearest_gap $gap
    }
  }
  set order [linsert $order 0 $nearest]
  set left  [lsearch -all -inline -not -exact $left $nearest]
  set here  $nearest
}

# Stitch: the old tail net feeds the first new flop, each flop's QN the
# next SI, and the last QN the scan_out[9] buffer.
puts $touched [$tail_net getName]
set scan_input $tail_net
foreach register $order {
  [$register findITerm SI] connect $scan_input
  set scan_input [[$register findITerm QN] getNet]
}
[$out_buffer findITerm A] disconnect
[$out_buffer findITerm A] connect $scan_input
close $touched

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

set header [lindex $release_lines $chain_start]
if {![regsub {length 80 } $header "length [expr {[llength $chain_names] + 9}] " header]} {
  utl::error FLW 145 "chain 9 of release 1.0 does not have 80 flops: $header"
}
set report [open $reports/scan_chains.rpt w]
foreach line [lrange $release_lines 0 [expr {$chain_start - 1}]] {
  puts $report $line
}
puts $report $header
foreach name $chain_names {
  puts $report "  $name"
}
foreach register $order {
  puts $report "  [$register getName]"
}
foreach line [lrange $release_lines $chain_end end] {
  puts $report $line
}
close $report
utl::info FLW 146 "chain 9: [llength $chain_names] flops of release 1.0, then [join [lmap register $order {$register getName}] {, }]"

write_db $::env(ECO1_DIR)/3_stitch.odb
