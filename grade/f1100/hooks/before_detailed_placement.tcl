# ============================================================================
# before_detailed_placement.tcl   repeaters off the macros before legalizing
# ============================================================================

# The ring output registers stand at the south edge, 250 um from the ring
# node, and their data nets cross the low bank column. repair_design puts
# their repeaters on the straight line, over the banks, where the legalizer
# finds no row within its reach (DPL-0036 on wire11237). Every cell that
# stands on a macro or its halo is moved sideways to the nearer side of it.
set keep_out_block [ord::get_db_block]
set keep_out_dbu   [$keep_out_block getDbUnitsPerMicron]
set keep_out_halo  [expr {round(2.0 * $keep_out_dbu)}]

set keep_out_boxes {}
foreach inst [$keep_out_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out_boxes [list [expr {[$box xMin] - $keep_out_halo}] [expr {[$box yMin] - $keep_out_halo}] \
                                 [expr {[$box xMax] + $keep_out_halo}] [expr {[$box yMax] + $keep_out_halo}]]
  }
}

set keep_out_moved 0
foreach inst [$keep_out_block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach keep_out $keep_out_boxes {
    lassign $keep_out x0 y0 x1 y1
    if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
      set width [[$inst getMaster] getWidth]
      if {$cx - $x0 < $x1 - $cx} {
        set x [expr {$x0 - $width}]
      } else {
        set x $x1
      }
      $inst setLocation $x [$box yMin]
      incr keep_out_moved
      utl::info FLW 210 "[$inst getName] ([[$inst getMaster] getName]) moved off a macro to x [format %.3f [expr {double($x) / $keep_out_dbu}]] um"
      break
    }
  }
}
utl::info FLW 211 "$keep_out_moved cells moved off the macros before legalization"
