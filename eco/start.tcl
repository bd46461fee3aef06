# ============================================================================
# start.tcl   release 1.0 final database without its fillers
# ============================================================================

read_db $::env(RELEASE_DIR)/final.odb
source flow/platform.tcl

set block [ord::get_db_block]

# Every free site of the release holds a filler, so the new cells would find
# no legal site with the rest locked. The fillers go now and are placed
# again after the route.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
remove_fillers
utl::info FLW 101 "$fillers fillers removed, [llength [$block getInsts]] cells left"

write_db $::env(ECO1_DIR)/1_start.odb
