# ============================================================================
# lef.tcl   LEF abstract read back against netlist and pin table
# ============================================================================

set lef     $::env(LEF)
set pins    $::env(PINS)
set netlist $::env(NETLIST)

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $lef

set failures {}
set master   [[ord::get_db] findMaster wpq_slice]
if {$master eq "NULL"} {
  puts "VIEWS LEF FAIL: $lef holds no macro wpq_slice"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Ports of the netlist
# ----------------------------------------------------------------------------

# The port declarations stand ahead of the first wire.
set ports  {}
set source [open $netlist]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*wire\M} $line]} {
    break
  }
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
}
close $source
if {![dict size $ports]} {
  lappend failures "$netlist declares no port"
}

set terms {}
foreach mterm [$master getMTerms] {
  dict set terms [$mterm getName] $mterm
}

dict for {name direction} $ports {
  if {![dict exists $terms $name]} {
    lappend failures "$name: the netlist port is not in the LEF"
  } elseif {[string tolower [[dict get $terms $name] getIoType]] ne $direction} {
    lappend failures "$name: [string tolower [[dict get $terms $name] getIoType]] in the LEF, $direction in the netlist"
  }
}

foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $terms $name] || [[dict get $terms $name] getSigType] ne $use} {
    lappend failures "$name: no supply pin with USE $use"
  }
}
dict for {name mterm} $terms {
  if {![dict exists $ports $name] && $name ni {VDD VSS}} {
    lappend failures "$name: the LEF pin is not a netlist port"
  }
}

# ----------------------------------------------------------------------------
# Pin shapes against the pin table
# ----------------------------------------------------------------------------

set listed {}
set source [open $pins]
foreach line [lrange [split [read -nonewline $source] \n] 2 end] {
  lassign [split $line ,] name direction edge layer x y
  dict incr listed $name
  if {![dict exists $terms $name]} {
    lappend failures "$name: listed in the pin table, not in the LEF"
    continue
  }
  set found 0
  foreach mpin [[dict get $terms $name] getMPins] {
    foreach box [$mpin getGeometry] {
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[[$box getTechLayer] getName] eq $layer && abs($centre_x - $x) < 0.001 && abs($centre_y - $y) < 0.001} {
        set found 1
      }
    }
  }
  if {!$found} {
    lappend failures "$name: no LEF shape on $layer at ($x, $y) as the pin table gives"
  }
}
close $source

dict for {name mterm} $terms {
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  if {![dict exists $listed $name]} {
    lappend failures "$name: the LEF pin is not in the pin table"
  } elseif {[dict get $listed $name] != $shapes} {
    lappend failures "$name: [dict get $listed $name] rows in the pin table for $shapes LEF shapes"
  }
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

set blocked {}
foreach box [$master getObstructions] {
  dict set blocked [[$box getTechLayer] getName] 1
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {![dict exists $blocked $layer]} {
    lappend failures "$layer has no obstruction"
  }
}
if {[dict exists $blocked M9]} {
  lappend failures "M9 is obstructed, so the top can't reach the supply pins"
}

# ----------------------------------------------------------------------------
# Pins against an earlier release
# ----------------------------------------------------------------------------

# A later release of the block keeps the outline and every pin of the
# earlier one: name, direction, use, layers and shapes.
proc pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

set reference_lef ""
if {[info exists ::env(REFERENCE_LEF)] && $::env(REFERENCE_LEF) ne ""} {
  set reference_lef $::env(REFERENCE_LEF)
  set reference_db  [odb::dbDatabase_create]
  odb::read_lef $reference_db $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  if {[catch {odb::read_lef $reference_db $reference_lef} library] || $library eq "NULL"} {
    puts "VIEWS LEF FAIL: OpenROAD reads no abstract from $reference_lef"
    exit 1
  }
  set reference [$reference_db findMaster wpq_slice]
  if {$reference eq "NULL"} {
    puts "VIEWS LEF FAIL: $reference_lef holds no macro wpq_slice"
    exit 1
  }

  foreach {what getter} {width getWidth height getHeight} {
    if {[$master $getter] != [$reference $getter]} {
      lappend failures [format "%s %.3f um, %.3f um in %s" $what \
        [expr {double([$master $getter]) / $dbu}] [expr {double([$reference $getter]) / $dbu}] $reference_lef]
    }
  }

  set reference_terms {}
  foreach mterm [$reference getMTerms] {
    dict set reference_terms [$mterm getName] $mterm
  }
  dict for {name mterm} $reference_terms {
    if {![dict exists $terms $name]} {
      lappend failures "$name: in $reference_lef, not in the LEF"
      continue
    }
    set current [dict get $terms $name]
    foreach {what getter} {direction getIoType use getSigType} {
      if {[$current $getter] ne [$mterm $getter]} {
        lappend failures "$name: $what [$current $getter], [$mterm $getter] in $reference_lef"
      }
    }
    if {[pin_shapes $current] ne [pin_shapes $mterm]} {
      lappend failures "$name: shapes differ from $reference_lef"
    }
  }
  dict for {name mterm} $terms {
    if {![dict exists $reference_terms $name]} {
      lappend failures "$name: not in $reference_lef"
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "  FAIL $failure"
}
if {[llength $failures]} {
  puts "VIEWS LEF FAIL: [llength $failures] items"
  exit 1
}
if {$reference_lef ne ""} {
  puts "VIEWS LEF PASS: [dict size $ports] netlist ports and two supply pins, each as the pin table gives it and as $reference_lef has it"
} else {
  puts "VIEWS LEF PASS: [dict size $ports] netlist ports and two supply pins, each as the pin table gives it"
}
