# ============================================================================
# cones.tcl   copy the ring output cones from the new netlist
# ============================================================================

read_db $::env(ECO1_DIR)/1_start.odb
source flow/platform.tcl

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $::env(ECO1_DIR)/reports
set dbu     [$block getDbUnitsPerMicron]

set new_registers {u_ring_node.ring_out_valid_reg}
set output_ports  {ring_out_valid}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend new_registers "u_ring_node.ring_out_data\[$bit\]_reg"
  lappend output_ports  "ring_out_data\[$bit\]"
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Escaped Verilog names lose the backslash and the closing space.
proc plain_name {name} {
  return [string trim [string trimleft $name \\]]
}

# The database keeps the brackets of a flattened register name escaped.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc is_sequential {master} {
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

proc output_pin {master pin} {
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} {
    utl::error FLW 120 "[$master getName] has no pin $pin"
  }
  return [expr {[$mterm getIoType] eq "OUTPUT"}]
}

# Net inside the block that a port feeds. A port whose only load is a
# buffer is taken behind that buffer, so that every port keeps its buffer.
proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 121 "port $port has no net in the database"
  }
  set net   [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# New netlist
# ----------------------------------------------------------------------------

set netlist_file [open $::env(ECO1_SYNTH)]
set cells  [dict create]
set driver [dict create]
set ports  [dict create]
set inst_name ""
while {[gets $netlist_file line] >= 0} {
  if {[regexp {^  (input|output) (?:\[(\d+):(\d+)\] )?(\S+);$} $line -> direction high low port]} {
    if {$high eq ""} {
      dict set ports $port $direction
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set ports "$port\[$bit\]" $direction
      }
    }
  } elseif {[regexp {^  (\S+) (\\\S+ |\S+) +\($} $line -> master_name name]} {
    set inst_name [plain_name $name]
    dict set cells $inst_name master $master_name
    dict set cells $inst_name pins {}
  } elseif {$inst_name ne "" && [regexp {^    \.(\w+)\((.*)\),?$} $line -> pin net_name]} {
    set master [$db findMaster [dict get $cells $inst_name master]]
    if {$master eq "NULL"} {
      utl::error FLW 122 "the database has no master [dict get $cells $inst_name master]"
    }

    # Macro buses are not read, since no cone reaches into a macro.
    if {[$master isBlock]} {
      continue
    }
    set net_name [plain_name $net_name]
    dict set cells $inst_name pins $pin $net_name
    if {[output_pin $master $pin]} {
      dict set driver $net_name [list $inst_name $pin]
    }
  } elseif {$line eq "  );"} {
    set inst_name ""
  }
}
close $netlist_file
utl::info FLW 102 "new netlist: [dict size $cells] cells, [dict size $ports] port bits"

foreach name $new_registers {
  if {![dict exists $cells $name]} {
    utl::error FLW 123 "the new netlist has no register $name"
  }
  if {[$block findInst [database_name $name]] ne "NULL"} {
    utl::error FLW 124 "register $name is in the start database already"
  }
}

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

# Each output port starts from the net behind its synthesis buffer, since
# the database's own output buffer takes that buffer's place.
set port_start [dict create]
foreach port $output_ports {
  set net_name $port
  set source [dict get $driver $net_name]
  set source_master [dict get $cells [lindex $source 0] master]
  if {[string match BUF* $source_master]} {
    set net_name [dict get $cells [lindex $source 0] pins A]
  }
  dict set port_start $port $net_name
}

# The cones run back from the new registers' data pins and the output
# ports to existing registers and input ports. Copied cells are the new
# registers and every combinational cell on the way.
set copied [dict create]
set queue  {}
foreach name $new_registers {
  dict set copied $name 1
  lappend queue [dict get $cells $name pins D]
}
lappend queue {*}[dict values $port_start]

set boundary [dict create]
set seen     [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue net_name]
  if {[dict exists $seen $net_name]} {
    continue
  }
  dict set seen $net_name 1
  if {[dict exists $ports $net_name] && [dict get $ports $net_name] eq "input"} {
    dict set boundary $net_name port
    continue
  }
  if {![dict exists $driver $net_name]} {
    utl::error FLW 125 "net $net_name of the new netlist has no driver"
  }
  lassign [dict get $driver $net_name] source pin
  set master [$db findMaster [dict get $cells $source master]]
  if {[dict exists $copied $source] && [lsearch -exact $new_registers $source] >= 0} {
    continue
  }
  if {[is_sequential $master]} {
    dict set boundary $net_name [list $source $pin]
    continue
  }
  dict set copied $source 1
  dict for {input input_net} [dict get $cells $source pins] {
    if {![output_pin $master $input]} {
      lappend queue $input_net
    }
  }
}
utl::info FLW 103 "cones: [dict size $copied] cells to copy, [dict size $boundary] boundary nets"

# ----------------------------------------------------------------------------
# Boundary nets in the database
# ----------------------------------------------------------------------------

# Registers keep their names from synthesis to the database, so a boundary
# net is the same register's output net there. Gate and net names differ.
set net_map [dict create]
set boundary_report {}
dict for {net_name source} $boundary {
  if {$source eq "port"} {
    set net [port_net $net_name]
    set origin "port $net_name"
  } else {
    lassign $source register pin
    set inst [$block findInst [database_name $register]]
    if {$inst eq "NULL"} {
      utl::error FLW 126 "register $register of the new netlist is not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 127 "[$inst getName]/$pin has no net in the database"
    }
    set net [$iterm getNet]
    set origin "[$inst getName]/$pin"
  }
  dict set net_map $net_name $net
  lappend boundary_report [format "%-40s %-48s %s" $net_name $origin [$net getName]]
}

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------

# Copied gates are named eco1_ after their netlist name, and so are their
# new nets. The new registers keep their names, in their scan twin SDFHx1,
# whose SE and SI the stitch step connects.
proc new_net {net_name} {
  if {![dict exists $::net_map $net_name]} {
    set name "eco1_[string map {[ _ ] _ . _ \\ _} $net_name]"
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
      utl::error FLW 128 "could not create net $name"
    }
    dict set ::net_map $net_name $net
  }
  return [dict get $::net_map $net_name]
}

set created {}
set clock_pins {}
dict for {name flag} $copied {
  set master_name [dict get $cells $name master]
  if {[lsearch -exact $new_registers $name] >= 0} {
    set inst_name   [database_name $name]
    set master_name [regsub {^DFFHQN} $master_name SDFH]
  } else {
    set inst_name "eco1_[string map {[ _ ] _ . _} [string trim $name _]]"
  }
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 129 "could not create $inst_name"
  }
  dict for {pin net_name} [dict get $cells $name pins] {
    if {$pin eq "CLK"} {
      lappend clock_pins [$inst findITerm CLK]
      continue
    }
    [$inst findITerm $pin] connect [new_net $net_name]
  }
  lappend created $inst
}

# ----------------------------------------------------------------------------
# Clock of the new registers
# ----------------------------------------------------------------------------

# The nine registers sit at the ring pins on the south edge, and the ring
# node with the tree's leaves in the north. Their port delays count from the
# ring's mean clock arrival, so they must be clocked near it, or a clock
# that comes early fails the outputs' hold. The end of the clk_ring trunk
# (run rel1: 133 ps at SS after the pin, against a mean of 206 ps at the
# registers) gets a branch of two buffers of its own, one beside the trunk
# and one among the registers.
set root_loads {}
foreach iterm [[[$block findBTerm clk_ring] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_loads $iterm
  }
}
if {[llength $root_loads] != 1} {
  utl::error FLW 130 "clk_ring drives [llength $root_loads] pins, not its root buffer alone"
}
set trunk_end [[lindex $root_loads 0] getInst]
while {1} {
  set next ""
  foreach iterm [[[$trunk_end findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clk_ring_trunk_* [[$iterm getInst] getName]]} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    break
  }
  set trunk_end $next
}
set trunk_net [[$trunk_end findITerm Y] getNet]
utl::info FLW 134 "ring output clock from [$trunk_net getName], the output of [$trunk_end getName]"

# A net must not share its name with an instance: a SPEF reader takes the
# net's internal node NAME:N for pin N of the instance and drops it
# (STA-1652 in run eco1, whose first clock nets were named so).
set branch_buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] eco1_clk_ring_out_0]
set branch_net    [odb::dbNet_create $block eco1_clk_ring_branch]
set clock_buffer  [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] eco1_clk_ring_out]
set clock_net     [odb::dbNet_create $block eco1_clk_ring_leaf]
$branch_net setSigType CLOCK
$clock_net  setSigType CLOCK
[$branch_buffer findITerm A] connect $trunk_net
[$branch_buffer findITerm Y] connect $branch_net
[$clock_buffer findITerm A] connect $branch_net
[$clock_buffer findITerm Y] connect $clock_net
foreach iterm $clock_pins {
  $iterm connect $clock_net
}
lappend created $branch_buffer $clock_buffer
set root_net $trunk_net

# ----------------------------------------------------------------------------
# Output buffers onto the new cones
# ----------------------------------------------------------------------------

set released {}
foreach port $output_ports {
  set port_net [[$block findBTerm $port] getNet]
  set output_buffer [[$port_net getFirstOutput] getInst]
  if {![string match BUF* [[$output_buffer getMaster] getName]]} {
    utl::error FLW 131 "port $port is driven by [$output_buffer getName], not a buffer"
  }
  set input [$output_buffer findITerm A]
  lappend released [$input getNet]
  $input disconnect
  $input connect [dict get $net_map [dict get $port_start $port]]
  utl::info FLW 104 "$port: [$output_buffer getName] driven from [[$input getNet] getName]"
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# Gates left without a load are removed, and so, in turn, are the gates that
# fed only them. Registers and macros are never swept.
proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set trimmed {}
set queue $released
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[has_load $net]} {
    continue
  }
  set source [$net getFirstOutput]
  if {$source ne "NULL"} {
    set inst [$source getInst]
    if {[is_sequential [$inst getMaster]]} {
      utl::warn FLW 132 "register [$inst getName] is left without a load"
      continue
    }
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lassign [centre $inst] x y
    lappend removed [format "%-40s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      lappend trimmed [$input getName]
      if {[lsearch -exact $queue $input] < 0} {
        lappend queue $input
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# First places of the new cells
# ----------------------------------------------------------------------------

# The nine registers start at the output buffers of their ports, on the
# south edge, and their clock buffer among them. Every other new cell starts
# at the mean place of the cells and ports on its nets, leaving out the new
# registers, so that the copied logic stays beside the ring node, as release
# 1.0's did, and only the nine data nets run to the edge. The mean is taken
# again until cells with only new neighbours follow them. The legalizer then
# takes each cell to a free site near its place.
set place [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set place [$inst getName] [centre $inst]
  }
}
set anchored [dict create]
set sum_x 0
set sum_y 0
foreach port $output_ports register $new_registers {
  set output_buffer [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
  set name [database_name $register]
  dict set place $name [centre $output_buffer]
  dict set anchored $name 1
  lassign [centre $output_buffer] x y
  incr sum_x $x
  incr sum_y $y
}
dict set place eco1_clk_ring_out [list [expr {$sum_x / 9}] [expr {$sum_y / 9}]]
dict set anchored eco1_clk_ring_out 1
dict set place eco1_clk_ring_out_0 [centre $trunk_end]
dict set anchored eco1_clk_ring_out_0 1

for {set round 0} {$round < 8} {incr round} {
  foreach inst $created {
    if {[dict exists $anchored [$inst getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne [$inst getName] && [dict exists $place $other_name]
            && ![dict exists $anchored $other_name]} {
          lassign [dict get $place $other_name] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set place [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $created {
  if {![dict exists $place [$inst getName]]} {
    utl::error FLW 133 "[$inst getName] has no placed neighbour"
  }
  lassign [dict get $place [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

# Release 1.0 nets that gained or lost a pin, for the route step
set touched [open $reports/eco1_touched_nets.txt w]
foreach net [concat [dict values $net_map] [list $root_net]] {
  if {![string match eco1_* [$net getName]]} {
    puts $touched [$net getName]
  }
}
foreach name [lsort -unique $trimmed] {
  if {[$block findNet $name] ne "NULL"} {
    puts $touched $name
  }
}
close $touched

set report [open $reports/eco1_cones.rpt w]
puts $report "Cells copied from the new netlist: [llength $created]"
foreach inst $created {
  lassign [centre $inst] x y
  puts $report [format "  %-40s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report "\nBoundary nets: [llength $boundary_report]"
foreach line $boundary_report {
  puts $report "  $line"
}
puts $report "\nCells swept: [llength $removed]"
foreach line $removed {
  puts $report "  $line"
}
close $report
utl::info FLW 105 "[llength $created] cells added, [llength $removed] swept"

write_db $::env(ECO1_DIR)/2_cones.odb
