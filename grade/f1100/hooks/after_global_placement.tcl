# ============================================================================
# after_global_placement.tcl   1.1 GHz grade: output registers at their pins
# ============================================================================

# Sourced by flow/place.tcl on the global placement, before the scan chains
# are stitched. Each output register named below, and the buffers between it
# and its pin (the port buffer of buffer_ports), are put beside the pin, so
# that the clock-to-output path is the register and one buffer. Detailed
# placement then legalizes them where they stand. The nine ring output
# registers stand on the south edge as the plan has them for release 1.1,
# and the credit register on the west edge (the outputs step of the grade's
# closure order).
set pin_side_registers {
  host_credit         u_ingress.host_credit_reg
  ring_out_valid      u_ring_node.ring_out_valid_reg
  ring_out_data[0]    u_ring_node.ring_out_data[0]_reg
  ring_out_data[1]    u_ring_node.ring_out_data[1]_reg
  ring_out_data[2]    u_ring_node.ring_out_data[2]_reg
  ring_out_data[3]    u_ring_node.ring_out_data[3]_reg
  ring_out_data[4]    u_ring_node.ring_out_data[4]_reg
  ring_out_data[5]    u_ring_node.ring_out_data[5]_reg
  ring_out_data[6]    u_ring_node.ring_out_data[6]_reg
  ring_out_data[7]    u_ring_node.ring_out_data[7]_reg
}

set pin_side_block [ord::get_db_block]
set pin_side_dbu   [$pin_side_block getDbUnitsPerMicron]
set pin_side_core  [$pin_side_block getCoreArea]
set pin_side_die   [$pin_side_block getDieArea]

# Instances by their names without the escapes of bus brackets
set pin_side_names [dict create]
foreach inst [$pin_side_block getInsts] {
  dict set pin_side_names [string map {\\ {}} [$inst getName]] $inst
}

proc pin_side_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Depth in um from the core edge of each cell on the way, from the pin in
set pin_side_depths {0.6 2.4 4.2}

set pin_side_report [open $::env(DESIGN_DIR)/reports/pin_side.rpt w]
puts $pin_side_report [format "%-18s %-40s %-22s %10s %10s" pin instance master "x um" "y um"]
foreach {port register} $pin_side_registers {
  if {![dict exists $pin_side_names $register]} {
    utl::error FLW 200 "pin-side placement: no register $register for $port"
  }
  set bterm [$pin_side_block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 201 "pin-side placement: no pin or net $port"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]

  # The cells from the pin back to the register: buffers and the inverter
  # on the QN output of the scan flop
  set chain {}
  set inst [pin_side_driver [$bterm getNet]]
  while {$inst ne "NULL" && [lsearch -exact $chain $inst] < 0} {
    lappend chain $inst
    if {[string map {\\ {}} [$inst getName]] eq $register} {
      break
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      utl::error FLW 202 "pin-side placement: $port is driven through [$inst getName] ($master), not a buffer or inverter, before $register"
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      utl::error FLW 203 "pin-side placement: buffer [$inst getName] has no input net"
    }
    set inst [pin_side_driver [$input getNet]]
  }
  if {[string map {\\ {}} [[lindex $chain end] getName]] ne $register} {
    utl::error FLW 204 "pin-side placement: $port is not driven by $register"
  }
  if {[llength $chain] > [llength $pin_side_depths]} {
    utl::error FLW 205 "pin-side placement: [llength $chain] cells between $register and $port"
  }

  # Inward from the pin's edge of the die
  set west  [expr {$px - [$pin_side_die xMin]}]
  set east  [expr {[$pin_side_die xMax] - $px}]
  set south [expr {$py - [$pin_side_die yMin]}]
  set north [expr {[$pin_side_die yMax] - $py}]
  set nearest [lindex [lsort -real [list $west $east $south $north]] 0]
  foreach inst $chain depth $pin_side_depths {
    if {$inst eq ""} {
      break
    }
    set d [expr {round($depth * $pin_side_dbu)}]
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    if {$nearest == $south} {
      set x [expr {$px - $w / 2}]
      set y [expr {[$pin_side_core yMin] + $d}]
    } elseif {$nearest == $north} {
      set x [expr {$px - $w / 2}]
      set y [expr {[$pin_side_core yMax] - $d - $h}]
    } elseif {$nearest == $west} {
      set x [expr {[$pin_side_core xMin] + $d}]
      set y [expr {$py - $h / 2}]
    } else {
      set x [expr {[$pin_side_core xMax] - $d - $w}]
      set y [expr {$py - $h / 2}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts $pin_side_report [format "%-18s %-40s %-22s %10.3f %10.3f" $port [string map {\\ {}} [$inst getName]] [$master getName] \
      [expr {double($x) / $pin_side_dbu}] [expr {double($y) / $pin_side_dbu}]]
  }
}
close $pin_side_report
utl::info FLW 206 "pin-side placement: [expr {[llength $pin_side_registers] / 2}] registers and their port buffers beside their pins"
