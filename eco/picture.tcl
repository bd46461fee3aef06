# ============================================================================
# picture.tcl   layout around the ring node, ECO cells highlighted
# ============================================================================

read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The strip from the ring pins on the south edge up to the ring node in the
# north, which holds every cell that the ECO added
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco1_* $name] || [string match u_ring_node.ring_out_* $name]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin [expr {10 * $dbu}]
set die    [$block getDieArea]
set x_min  [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}]
set x_max  [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}]
set area   [list [expr {double($x_min) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
                 [expr {double($x_max) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

gui::show [subst -nocommands {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name "eco1_*" -highlight 0
  select -type Inst -name "u_ring_node.ring_out_*" -highlight 0
  save_image -area {$area} -resolution 0.1 $::env(PICTURE_FILE)
}] false
