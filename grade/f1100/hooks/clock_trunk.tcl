# ============================================================================
# clock_trunk.tcl   settings of the clock trunks for the grade
# ============================================================================

# Sourced by flow/clock_trunk.tcl after its settings. In run f04 the
# placement put a tap of 139 clk_core sinks along the north edge above
# u_bank3.u_high (centroid 136.7, 244.5 um). Its run from the east spine
# went along x first, so its first buffer fell on u_bank2.u_high and took
# the nearest free site, in the channel 30 um west; the run then went round
# u_bank3.u_high, the tap's feed came at 254.0 ps against 185 to 213 ps for
# the other taps, and every tap was delayed to it (clk_core at 337.8 ps
# mean and 359.0 ps latest at the global route, over the 350 ps bound).
# With trunk_turn set, a run goes along y first wherever its buffers' points
# lie nearer to free sites that way: this run then goes up the east strip,
# beside the remap table, and its first buffer stands a few um from its
# point.
set trunk_turn 1
