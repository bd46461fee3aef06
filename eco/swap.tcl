# ============================================================================
# swap.tcl   threshold swaps of release 1.0 cells on the routed ECO database
# ============================================================================

# The ECO's route moves clk_core arrivals by fractions of a picosecond
# (record of run eco3, section 4). That moved the register that the input
# budgets count from, and with it the input budgets, by 0.8 ps at SS, and
# moved register-to-register hold paths by 0.03 ps. Three release 1.0
# paths thus came out worse than in release 1.0's sign-off. Each is mended
# here by swapping one cell of the path to another threshold flavour of the
# same footprint, so that no cell moves and no wire changes. The third path
# has no cell between its registers, so its launching flop is swapped, which
# changes that clock pin's load by -0.015 fF at TT. The swaps
# were chosen from one-corner timing sessions on run eco3's final database
# with the sign-off parasitics (record of run eco4, section 2).

read_db $::env(ECO1_DIR)/6_route.odb
source flow/platform.tcl

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $::env(ECO1_DIR)/reports

# instance, its master in the routed database, the new master, the path;
# the database keeps a bus bit's brackets escaped in an instance name
set swaps {
  input230  BUFx2_ASAP7_75t_R  BUFx2_ASAP7_75t_L
    "setup at SS, host_data[281] to u_ingress.p_data[281]: +3.9 ps on run eco3, +26.9 ps with the swap"
  _50390_   INVx1_ASAP7_75t_L  INVx1_ASAP7_75t_R
    "hold at SS, u_ingress.p_data[188] to u_ingress.l_data[188]: +2.908 ps on run eco3, +6.735 ps with the swap"
  u_ingress.p_data\\\[272\\\]_reg  SDFHx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_R
    "hold at TT, u_ingress.p_data[272] to the scan input of u_ingress.l_data[264], a wire without a cell: +4.674 ps on run eco3"
}

# The signal pins of a master, by name and direction, with their shapes,
# so that a swapped cell's wires still land on its pins
proc signal_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getIoType] [lsort $shapes]]
  }
  return [lsort $pins]
}

set report [open $reports/eco1_swaps.rpt w]
puts $report [format "%-10s %-20s %-20s %s" instance from to path]
foreach {name from to path} $swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 180 "swap: no instance $name"
  }
  if {[string match eco1_* $name]} {
    utl::error FLW 181 "swap: $name is a cell of the ECO, not of release 1.0"
  }
  set master [$inst getMaster]
  if {[$master getName] ne $from} {
    utl::error FLW 182 "swap: $name is a [$master getName], not a $from"
  }
  set target [$db findMaster $to]
  if {$target eq "NULL"} {
    utl::error FLW 183 "swap: no master $to"
  }
  if {[$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]
      || [signal_pins $target] ne [signal_pins $master]} {
    utl::error FLW 184 "swap: $to has not the footprint, pins and pin shapes of $from"
  }
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  if {![$inst swapMaster $target]} {
    utl::error FLW 185 "swap: $name could not take $to"
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    utl::error FLW 186 "swap: $name moved"
  }
  puts $report [format "%-10s %-20s %-20s %s" $name $from $to $path]
  utl::info FLW 187 "swap: $name $from to $to"
}
close $report

write_db $::env(ECO1_DIR)/6_eco.odb
