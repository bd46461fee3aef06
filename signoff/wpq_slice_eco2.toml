# ============================================================================
# wpq_slice_eco2.toml   sign-off configuration of release 1.1.1 (repairs)
# ============================================================================

include = "signoff/wpq_slice_eco2.limits.toml"
design  = "$eco2_src/design.json"

# Every tool time-out is tripled for a flat block of this size.
patience = 3

# The patched copy that make eco2-src writes: the base RTL, which holds the
# repairs, and the bench, with eco/patches
[vars]
eco2_src = "build/eco2/src"

[files]
synth = "build/eco2/synth/wpq_slice.synth.v"
odb   = "build/wpq_slice_eco2/final.odb"
gds   = "build/wpq_slice_eco2/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$eco2_src/constraints/wpq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$eco2_src/constraints/wpq_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_2048x39"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_2048x39.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib" }
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after placement and the ten chains are stitched by location"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_media_n", "rst_ring_n"]
reason = "asserted asynchronously and released through a two-stage synchronizer in each domain that sees the reset"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_cmd_fifo.write_gray[*]_reg", "u_cmd_fifo.read_gray[*]_reg"]
gated_by = ["u_reset_ctrl.core_flush_reg", "u_media_port.flushing_reg"]
reason   = "command FIFO pointers in Gray code, cleared together by the flush"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_fifo.entry[*]_reg"]
reason = "command FIFO words, read only behind the synchronized write pointer"

# Where a Gray count's top bit equals its binary count's, synthesis keeps one
# register, under either name. This level's netlist keeps the read-return
# write pointer's, the write-done block count's and the write count's under
# the binary name, which is listed.
[[crossing]]
scheme = "synchroniser"
from   = ["u_media_port.wf_block_gray[*]_reg", "u_media_port.done_block_gray[*]_reg", "u_media_port.done_block[3]_reg"]
reason = "write-data FIFO block pointers in Gray code, published a block at a time"

[[crossing]]
scheme = "synchroniser"
from   = ["u_media_port.rf_write_gray[*]_reg", "u_media_port.rf_write_ptr[6]_reg", "u_media_port.rf_read_gray[*]_reg"]
reason = "read-return FIFO beat pointers in Gray code"

[[crossing]]
scheme = "synchroniser"
from   = ["u_media_port.wr_count_gray[*]_reg", "u_media_port.wr_count[3]_reg", "u_media_port.cp_count_gray[*]_reg"]
reason = "write and copy completion counts in Gray code"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_ctrl.flush_req_reg", "u_media_port.flush_ack_reg"]
reason = "flush request and acknowledge, four-phase levels"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.rg_req_reg"]
reason = "ring request, four-phase level"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.rg_write_reg", "u_ring_node.rg_addr[*]_reg", "u_ring_node.rg_wdata[*]_reg"]
reason = "ring request fields, held by the ring node while the request is high"

# The acknowledge is the ACK bit of the register block's state machine, which
# synthesis encodes one-hot.
[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.state[3]_reg", "u_csr.core_busy_reg"]
reason = "ring acknowledge, four-phase level, and the core busy level"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.rg_rdata[*]_reg", "u_csr.rg_status[*]_reg"]
reason = "ring response fields, held by the core while the acknowledge is high"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each patch breaks the patched copy's RTL, and the bench must then fail.
[[fault]]
name  = "ring_output_from_logic"
patch = "tests/cases/eco2/ring_through.patch"
fails = "bench"

[[fault]]
name  = "ring_valid_reset_late"
patch = "tests/cases/eco2/ring_valid_reset.patch"
fails = "bench"

# The repair benches must fail with each repair reverted in the copy.
[[fault]]
name    = "init_after_commit"
patch   = "tests/cases/eco2/init_after_commit.patch"
command = "UNIT_RTL=build/eco2/src/rtl sh tests/unit_bench.sh remap_init build/tests/fault_remap_init"
says    = "REMAP INIT FAIL"

[[fault]]
name    = "commit_after_rewrite"
patch   = "tests/cases/eco2/commit_after_rewrite.patch"
command = "UNIT_RTL=build/eco2/src/rtl sh tests/copy_rewrite.sh build/tests/fault_copy_rewrite"
says    = "COPY REWRITE FAIL"

[[fault]]
name    = "pop_in_core_reset"
patch   = "tests/cases/eco2/pop_in_core_reset.patch"
command = "UNIT_RTL=build/eco2/src/rtl sh tests/core_reset_offer.sh build/tests/fault_core_reset_offer"
says    = "CORE RESET OFFER FAIL"

# Release 1.0's models carry the through arcs from the ring inputs.
[[fault]]
name    = "views_ring_through_arcs"
build   = "cp views/wpq_slice_SS.lib views/wpq_slice_TT.lib views/wpq_slice_FF.lib views/wpq_slice_eco2/"
command = "sh scripts/check_views/ring_arcs.sh views/wpq_slice_eco2"
says    = "ring_out_valid: combinational arc from ring_in_valid"

# The abstract keeps release 1.1's outline and pins, and the check must see
# a pin of release 1.1 moved.
[[fault]]
name    = "views_pin_off_release_1_1"
build   = "sh tests/cases/views/move_reference_pin.sh"
command = "VIEWS_DIR=build/eco2/views DESIGN_DIR=build/wpq_slice_eco2 REFERENCE_LEF=views/wpq_slice_eco1/wpq_slice.lef sh scripts/check_views/lef.sh"
says    = "host_credit: shapes differ from views/wpq_slice_eco1/wpq_slice.lef"
needs   = ["build/wpq_slice_eco2/final.v", "build/eco2/views/wpq_slice.lef", "build/eco2/views/wpq_slice.pins.csv"]

# ----------------------------------------------------------------------------
# Hand-off views of release 1.1.1
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/wpq_slice_eco2/wpq_slice.lef"
built     = "build/eco2/views/wpq_slice.lef"

[[rebuilt]]
committed = "views/wpq_slice_eco2/wpq_slice_*.lib"
built     = "build/eco2/views/wpq_slice_*.lib"

[[rebuilt]]
committed = "views/wpq_slice_eco2/wpq_slice_*.sdc"
built     = "build/eco2/views/wpq_slice_*.sdc"

[[rebuilt]]
committed = "views/wpq_slice_eco2/wpq_slice.pins.*"
built     = "build/eco2/views/wpq_slice.pins.*"

# ----------------------------------------------------------------------------
# IR drop sources
# ----------------------------------------------------------------------------

# Generated by scripts/bump_sources.tcl from the power grid: points 2 um apart
# on every M9 strap of its rail under each 16 um bump pad of the controller.
[power]
# VDD: 360 points under 15 bumps
sources.VDD = [
  # bump at 25 25
  ["M9", 19.444, 18.000], ["M9", 19.444, 20.000], ["M9", 19.444, 22.000], ["M9", 19.444, 24.000], ["M9", 19.444, 26.000], ["M9", 19.444, 28.000], ["M9", 19.444, 30.000], ["M9", 19.444, 32.000],
  ["M9", 25.000, 18.000], ["M9", 25.000, 20.000], ["M9", 25.000, 22.000], ["M9", 25.000, 24.000], ["M9", 25.000, 26.000], ["M9", 25.000, 28.000], ["M9", 25.000, 30.000], ["M9", 25.000, 32.000],
  ["M9", 30.556, 18.000], ["M9", 30.556, 20.000], ["M9", 30.556, 22.000], ["M9", 30.556, 24.000], ["M9", 30.556, 26.000], ["M9", 30.556, 28.000], ["M9", 30.556, 30.000], ["M9", 30.556, 32.000],
  # bump at 25 75
  ["M9", 19.444, 68.000], ["M9", 19.444, 70.000], ["M9", 19.444, 72.000], ["M9", 19.444, 74.000], ["M9", 19.444, 76.000], ["M9", 19.444, 78.000], ["M9", 19.444, 80.000], ["M9", 19.444, 82.000],
  ["M9", 25.000, 68.000], ["M9", 25.000, 70.000], ["M9", 25.000, 72.000], ["M9", 25.000, 74.000], ["M9", 25.000, 76.000], ["M9", 25.000, 78.000], ["M9", 25.000, 80.000], ["M9", 25.000, 82.000],
  ["M9", 30.556, 68.000], ["M9", 30.556, 70.000], ["M9", 30.556, 72.000], ["M9", 30.556, 74.000], ["M9", 30.556, 76.000], ["M9", 30.556, 78.000], ["M9", 30.556, 80.000], ["M9", 30.556, 82.000],
  # bump at 25 125
  ["M9", 19.444, 118.000], ["M9", 19.444, 120.000], ["M9", 19.444, 122.000], ["M9", 19.444, 124.000], ["M9", 19.444, 126.000], ["M9", 19.444, 128.000], ["M9", 19.444, 130.000], ["M9", 19.444, 132.000],
  ["M9", 25.000, 118.000], ["M9", 25.000, 120.000], ["M9", 25.000, 122.000], ["M9", 25.000, 124.000], ["M9", 25.000, 126.000], ["M9", 25.000, 128.000], ["M9", 25.000, 130.000], ["M9", 25.000, 132.000],
  ["M9", 30.556, 118.000], ["M9", 30.556, 120.000], ["M9", 30.556, 122.000], ["M9", 30.556, 124.000], ["M9", 30.556, 126.000], ["M9", 30.556, 128.000], ["M9", 30.556, 130.000], ["M9", 30.556, 132.000],
  # bump at 25 175
  ["M9", 19.444, 168.000], ["M9", 19.444, 170.000], ["M9", 19.444, 172.000], ["M9", 19.444, 174.000], ["M9", 19.444, 176.000], ["M9", 19.444, 178.000], ["M9", 19.444, 180.000], ["M9", 19.444, 182.000],
  ["M9", 25.000, 168.000], ["M9", 25.000, 170.000], ["M9", 25.000, 172.000], ["M9", 25.000, 174.000], ["M9", 25.000, 176.000], ["M9", 25.000, 178.000], ["M9", 25.000, 180.000], ["M9", 25.000, 182.000],
  ["M9", 30.556, 168.000], ["M9", 30.556, 170.000], ["M9", 30.556, 172.000], ["M9", 30.556, 174.000], ["M9", 30.556, 176.000], ["M9", 30.556, 178.000], ["M9", 30.556, 180.000], ["M9", 30.556, 182.000],
  # bump at 25 225
  ["M9", 19.444, 218.000], ["M9", 19.444, 220.000], ["M9", 19.444, 222.000], ["M9", 19.444, 224.000], ["M9", 19.444, 226.000], ["M9", 19.444, 228.000], ["M9", 19.444, 230.000], ["M9", 19.444, 232.000],
  ["M9", 25.000, 218.000], ["M9", 25.000, 220.000], ["M9", 25.000, 222.000], ["M9", 25.000, 224.000], ["M9", 25.000, 226.000], ["M9", 25.000, 228.000], ["M9", 25.000, 230.000], ["M9", 25.000, 232.000],
  ["M9", 30.556, 218.000], ["M9", 30.556, 220.000], ["M9", 30.556, 222.000], ["M9", 30.556, 224.000], ["M9", 30.556, 226.000], ["M9", 30.556, 228.000], ["M9", 30.556, 230.000], ["M9", 30.556, 232.000],
  # bump at 75 25
  ["M9", 69.448, 18.000], ["M9", 69.448, 20.000], ["M9", 69.448, 22.000], ["M9", 69.448, 24.000], ["M9", 69.448, 26.000], ["M9", 69.448, 28.000], ["M9", 69.448, 30.000], ["M9", 69.448, 32.000],
  ["M9", 75.004, 18.000], ["M9", 75.004, 20.000], ["M9", 75.004, 22.000], ["M9", 75.004, 24.000], ["M9", 75.004, 26.000], ["M9", 75.004, 28.000], ["M9", 75.004, 30.000], ["M9", 75.004, 32.000],
  ["M9", 80.560, 18.000], ["M9", 80.560, 20.000], ["M9", 80.560, 22.000], ["M9", 80.560, 24.000], ["M9", 80.560, 26.000], ["M9", 80.560, 28.000], ["M9", 80.560, 30.000], ["M9", 80.560, 32.000],
  # bump at 75 75
  ["M9", 69.448, 68.000], ["M9", 69.448, 70.000], ["M9", 69.448, 72.000], ["M9", 69.448, 74.000], ["M9", 69.448, 76.000], ["M9", 69.448, 78.000], ["M9", 69.448, 80.000], ["M9", 69.448, 82.000],
  ["M9", 75.004, 68.000], ["M9", 75.004, 70.000], ["M9", 75.004, 72.000], ["M9", 75.004, 74.000], ["M9", 75.004, 76.000], ["M9", 75.004, 78.000], ["M9", 75.004, 80.000], ["M9", 75.004, 82.000],
  ["M9", 80.560, 68.000], ["M9", 80.560, 70.000], ["M9", 80.560, 72.000], ["M9", 80.560, 74.000], ["M9", 80.560, 76.000], ["M9", 80.560, 78.000], ["M9", 80.560, 80.000], ["M9", 80.560, 82.000],
  # bump at 75 125
  ["M9", 69.448, 118.000], ["M9", 69.448, 120.000], ["M9", 69.448, 122.000], ["M9", 69.448, 124.000], ["M9", 69.448, 126.000], ["M9", 69.448, 128.000], ["M9", 69.448, 130.000], ["M9", 69.448, 132.000],
  ["M9", 75.004, 118.000], ["M9", 75.004, 120.000], ["M9", 75.004, 122.000], ["M9", 75.004, 124.000], ["M9", 75.004, 126.000], ["M9", 75.004, 128.000], ["M9", 75.004, 130.000], ["M9", 75.004, 132.000],
  ["M9", 80.560, 118.000], ["M9", 80.560, 120.000], ["M9", 80.560, 122.000], ["M9", 80.560, 124.000], ["M9", 80.560, 126.000], ["M9", 80.560, 128.000], ["M9", 80.560, 130.000], ["M9", 80.560, 132.000],
  # bump at 75 175
  ["M9", 69.448, 168.000], ["M9", 69.448, 170.000], ["M9", 69.448, 172.000], ["M9", 69.448, 174.000], ["M9", 69.448, 176.000], ["M9", 69.448, 178.000], ["M9", 69.448, 180.000], ["M9", 69.448, 182.000],
  ["M9", 75.004, 168.000], ["M9", 75.004, 170.000], ["M9", 75.004, 172.000], ["M9", 75.004, 174.000], ["M9", 75.004, 176.000], ["M9", 75.004, 178.000], ["M9", 75.004, 180.000], ["M9", 75.004, 182.000],
  ["M9", 80.560, 168.000], ["M9", 80.560, 170.000], ["M9", 80.560, 172.000], ["M9", 80.560, 174.000], ["M9", 80.560, 176.000], ["M9", 80.560, 178.000], ["M9", 80.560, 180.000], ["M9", 80.560, 182.000],
  # bump at 75 225
  ["M9", 69.448, 218.000], ["M9", 69.448, 220.000], ["M9", 69.448, 222.000], ["M9", 69.448, 224.000], ["M9", 69.448, 226.000], ["M9", 69.448, 228.000], ["M9", 69.448, 230.000], ["M9", 69.448, 232.000],
  ["M9", 75.004, 218.000], ["M9", 75.004, 220.000], ["M9", 75.004, 222.000], ["M9", 75.004, 224.000], ["M9", 75.004, 226.000], ["M9", 75.004, 228.000], ["M9", 75.004, 230.000], ["M9", 75.004, 232.000],
  ["M9", 80.560, 218.000], ["M9", 80.560, 220.000], ["M9", 80.560, 222.000], ["M9", 80.560, 224.000], ["M9", 80.560, 226.000], ["M9", 80.560, 228.000], ["M9", 80.560, 230.000], ["M9", 80.560, 232.000],
  # bump at 125 25
  ["M9", 119.452, 18.000], ["M9", 119.452, 20.000], ["M9", 119.452, 22.000], ["M9", 119.452, 24.000], ["M9", 119.452, 26.000], ["M9", 119.452, 28.000], ["M9", 119.452, 30.000], ["M9", 119.452, 32.000],
  ["M9", 125.008, 18.000], ["M9", 125.008, 20.000], ["M9", 125.008, 22.000], ["M9", 125.008, 24.000], ["M9", 125.008, 26.000], ["M9", 125.008, 28.000], ["M9", 125.008, 30.000], ["M9", 125.008, 32.000],
  ["M9", 130.564, 18.000], ["M9", 130.564, 20.000], ["M9", 130.564, 22.000], ["M9", 130.564, 24.000], ["M9", 130.564, 26.000], ["M9", 130.564, 28.000], ["M9", 130.564, 30.000], ["M9", 130.564, 32.000],
  # bump at 125 75
  ["M9", 119.452, 68.000], ["M9", 119.452, 70.000], ["M9", 119.452, 72.000], ["M9", 119.452, 74.000], ["M9", 119.452, 76.000], ["M9", 119.452, 78.000], ["M9", 119.452, 80.000], ["M9", 119.452, 82.000],
  ["M9", 125.008, 68.000], ["M9", 125.008, 70.000], ["M9", 125.008, 72.000], ["M9", 125.008, 74.000], ["M9", 125.008, 76.000], ["M9", 125.008, 78.000], ["M9", 125.008, 80.000], ["M9", 125.008, 82.000],
  ["M9", 130.564, 68.000], ["M9", 130.564, 70.000], ["M9", 130.564, 72.000], ["M9", 130.564, 74.000], ["M9", 130.564, 76.000], ["M9", 130.564, 78.000], ["M9", 130.564, 80.000], ["M9", 130.564, 82.000],
  # bump at 125 125
  ["M9", 119.452, 118.000], ["M9", 119.452, 120.000], ["M9", 119.452, 122.000], ["M9", 119.452, 124.000], ["M9", 119.452, 126.000], ["M9", 119.452, 128.000], ["M9", 119.452, 130.000], ["M9", 119.452, 132.000],
  ["M9", 125.008, 118.000], ["M9", 125.008, 120.000], ["M9", 125.008, 122.000], ["M9", 125.008, 124.000], ["M9", 125.008, 126.000], ["M9", 125.008, 128.000], ["M9", 125.008, 130.000], ["M9", 125.008, 132.000],
  ["M9", 130.564, 118.000], ["M9", 130.564, 120.000], ["M9", 130.564, 122.000], ["M9", 130.564, 124.000], ["M9", 130.564, 126.000], ["M9", 130.564, 128.000], ["M9", 130.564, 130.000], ["M9", 130.564, 132.000],
  # bump at 125 175
  ["M9", 119.452, 168.000], ["M9", 119.452, 170.000], ["M9", 119.452, 172.000], ["M9", 119.452, 174.000], ["M9", 119.452, 176.000], ["M9", 119.452, 178.000], ["M9", 119.452, 180.000], ["M9", 119.452, 182.000],
  ["M9", 125.008, 168.000], ["M9", 125.008, 170.000], ["M9", 125.008, 172.000], ["M9", 125.008, 174.000], ["M9", 125.008, 176.000], ["M9", 125.008, 178.000], ["M9", 125.008, 180.000], ["M9", 125.008, 182.000],
  ["M9", 130.564, 168.000], ["M9", 130.564, 170.000], ["M9", 130.564, 172.000], ["M9", 130.564, 174.000], ["M9", 130.564, 176.000], ["M9", 130.564, 178.000], ["M9", 130.564, 180.000], ["M9", 130.564, 182.000],
  # bump at 125 225
  ["M9", 119.452, 218.000], ["M9", 119.452, 220.000], ["M9", 119.452, 222.000], ["M9", 119.452, 224.000], ["M9", 119.452, 226.000], ["M9", 119.452, 228.000], ["M9", 119.452, 230.000], ["M9", 119.452, 232.000],
  ["M9", 125.008, 218.000], ["M9", 125.008, 220.000], ["M9", 125.008, 222.000], ["M9", 125.008, 224.000], ["M9", 125.008, 226.000], ["M9", 125.008, 228.000], ["M9", 125.008, 230.000], ["M9", 125.008, 232.000],
  ["M9", 130.564, 218.000], ["M9", 130.564, 220.000], ["M9", 130.564, 222.000], ["M9", 130.564, 224.000], ["M9", 130.564, 226.000], ["M9", 130.564, 228.000], ["M9", 130.564, 230.000], ["M9", 130.564, 232.000],
]
# VSS: 360 points under 15 bumps
sources.VSS = [
  # bump at 50 50
  ["M9", 44.446, 43.000], ["M9", 44.446, 45.000], ["M9", 44.446, 47.000], ["M9", 44.446, 49.000], ["M9", 44.446, 51.000], ["M9", 44.446, 53.000], ["M9", 44.446, 55.000], ["M9", 44.446, 57.000],
  ["M9", 50.002, 43.000], ["M9", 50.002, 45.000], ["M9", 50.002, 47.000], ["M9", 50.002, 49.000], ["M9", 50.002, 51.000], ["M9", 50.002, 53.000], ["M9", 50.002, 55.000], ["M9", 50.002, 57.000],
  ["M9", 55.558, 43.000], ["M9", 55.558, 45.000], ["M9", 55.558, 47.000], ["M9", 55.558, 49.000], ["M9", 55.558, 51.000], ["M9", 55.558, 53.000], ["M9", 55.558, 55.000], ["M9", 55.558, 57.000],
  # bump at 50 100
  ["M9", 44.446, 93.000], ["M9", 44.446, 95.000], ["M9", 44.446, 97.000], ["M9", 44.446, 99.000], ["M9", 44.446, 101.000], ["M9", 44.446, 103.000], ["M9", 44.446, 105.000], ["M9", 44.446, 107.000],
  ["M9", 50.002, 93.000], ["M9", 50.002, 95.000], ["M9", 50.002, 97.000], ["M9", 50.002, 99.000], ["M9", 50.002, 101.000], ["M9", 50.002, 103.000], ["M9", 50.002, 105.000], ["M9", 50.002, 107.000],
  ["M9", 55.558, 93.000], ["M9", 55.558, 95.000], ["M9", 55.558, 97.000], ["M9", 55.558, 99.000], ["M9", 55.558, 101.000], ["M9", 55.558, 103.000], ["M9", 55.558, 105.000], ["M9", 55.558, 107.000],
  # bump at 50 150
  ["M9", 44.446, 143.000], ["M9", 44.446, 145.000], ["M9", 44.446, 147.000], ["M9", 44.446, 149.000], ["M9", 44.446, 151.000], ["M9", 44.446, 153.000], ["M9", 44.446, 155.000], ["M9", 44.446, 157.000],
  ["M9", 50.002, 143.000], ["M9", 50.002, 145.000], ["M9", 50.002, 147.000], ["M9", 50.002, 149.000], ["M9", 50.002, 151.000], ["M9", 50.002, 153.000], ["M9", 50.002, 155.000], ["M9", 50.002, 157.000],
  ["M9", 55.558, 143.000], ["M9", 55.558, 145.000], ["M9", 55.558, 147.000], ["M9", 55.558, 149.000], ["M9", 55.558, 151.000], ["M9", 55.558, 153.000], ["M9", 55.558, 155.000], ["M9", 55.558, 157.000],
  # bump at 50 200
  ["M9", 44.446, 193.000], ["M9", 44.446, 195.000], ["M9", 44.446, 197.000], ["M9", 44.446, 199.000], ["M9", 44.446, 201.000], ["M9", 44.446, 203.000], ["M9", 44.446, 205.000], ["M9", 44.446, 207.000],
  ["M9", 50.002, 193.000], ["M9", 50.002, 195.000], ["M9", 50.002, 197.000], ["M9", 50.002, 199.000], ["M9", 50.002, 201.000], ["M9", 50.002, 203.000], ["M9", 50.002, 205.000], ["M9", 50.002, 207.000],
  ["M9", 55.558, 193.000], ["M9", 55.558, 195.000], ["M9", 55.558, 197.000], ["M9", 55.558, 199.000], ["M9", 55.558, 201.000], ["M9", 55.558, 203.000], ["M9", 55.558, 205.000], ["M9", 55.558, 207.000],
  # bump at 50 250
  ["M9", 44.446, 243.000], ["M9", 44.446, 245.000], ["M9", 44.446, 247.000], ["M9", 44.446, 249.000], ["M9", 44.446, 251.000], ["M9", 44.446, 253.000], ["M9", 44.446, 255.000], ["M9", 44.446, 257.000],
  ["M9", 50.002, 243.000], ["M9", 50.002, 245.000], ["M9", 50.002, 247.000], ["M9", 50.002, 249.000], ["M9", 50.002, 251.000], ["M9", 50.002, 253.000], ["M9", 50.002, 255.000], ["M9", 50.002, 257.000],
  ["M9", 55.558, 243.000], ["M9", 55.558, 245.000], ["M9", 55.558, 247.000], ["M9", 55.558, 249.000], ["M9", 55.558, 251.000], ["M9", 55.558, 253.000], ["M9", 55.558, 255.000], ["M9", 55.558, 257.000],
  # bump at 100 50
  ["M9", 94.450, 43.000], ["M9", 94.450, 45.000], ["M9", 94.450, 47.000], ["M9", 94.450, 49.000], ["M9", 94.450, 51.000], ["M9", 94.450, 53.000], ["M9", 94.450, 55.000], ["M9", 94.450, 57.000],
  ["M9", 100.006, 43.000], ["M9", 100.006, 45.000], ["M9", 100.006, 47.000], ["M9", 100.006, 49.000], ["M9", 100.006, 51.000], ["M9", 100.006, 53.000], ["M9", 100.006, 55.000], ["M9", 100.006, 57.000],
  ["M9", 105.562, 43.000], ["M9", 105.562, 45.000], ["M9", 105.562, 47.000], ["M9", 105.562, 49.000], ["M9", 105.562, 51.000], ["M9", 105.562, 53.000], ["M9", 105.562, 55.000], ["M9", 105.562, 57.000],
  # bump at 100 100
  ["M9", 94.450, 93.000], ["M9", 94.450, 95.000], ["M9", 94.450, 97.000], ["M9", 94.450, 99.000], ["M9", 94.450, 101.000], ["M9", 94.450, 103.000], ["M9", 94.450, 105.000], ["M9", 94.450, 107.000],
  ["M9", 100.006, 93.000], ["M9", 100.006, 95.000], ["M9", 100.006, 97.000], ["M9", 100.006, 99.000], ["M9", 100.006, 101.000], ["M9", 100.006, 103.000], ["M9", 100.006, 105.000], ["M9", 100.006, 107.000],
  ["M9", 105.562, 93.000], ["M9", 105.562, 95.000], ["M9", 105.562, 97.000], ["M9", 105.562, 99.000], ["M9", 105.562, 101.000], ["M9", 105.562, 103.000], ["M9", 105.562, 105.000], ["M9", 105.562, 107.000],
  # bump at 100 150
  ["M9", 94.450, 143.000], ["M9", 94.450, 145.000], ["M9", 94.450, 147.000], ["M9", 94.450, 149.000], ["M9", 94.450, 151.000], ["M9", 94.450, 153.000], ["M9", 94.450, 155.000], ["M9", 94.450, 157.000],
  ["M9", 100.006, 143.000], ["M9", 100.006, 145.000], ["M9", 100.006, 147.000], ["M9", 100.006, 149.000], ["M9", 100.006, 151.000], ["M9", 100.006, 153.000], ["M9", 100.006, 155.000], ["M9", 100.006, 157.000],
  ["M9", 105.562, 143.000], ["M9", 105.562, 145.000], ["M9", 105.562, 147.000], ["M9", 105.562, 149.000], ["M9", 105.562, 151.000], ["M9", 105.562, 153.000], ["M9", 105.562, 155.000], ["M9", 105.562, 157.000],
  # bump at 100 200
  ["M9", 94.450, 193.000], ["M9", 94.450, 195.000], ["M9", 94.450, 197.000], ["M9", 94.450, 199.000], ["M9", 94.450, 201.000], ["M9", 94.450, 203.000], ["M9", 94.450, 205.000], ["M9", 94.450, 207.000],
  ["M9", 100.006, 193.000], ["M9", 100.006, 195.000], ["M9", 100.006, 197.000], ["M9", 100.006, 199.000], ["M9", 100.006, 201.000], ["M9", 100.006, 203.000], ["M9", 100.006, 205.000], ["M9", 100.006, 207.000],
  ["M9", 105.562, 193.000], ["M9", 105.562, 195.000], ["M9", 105.562, 197.000], ["M9", 105.562, 199.000], ["M9", 105.562, 201.000], ["M9", 105.562, 203.000], ["M9", 105.562, 205.000], ["M9", 105.562, 207.000],
  # bump at 100 250
  ["M9", 94.450, 243.000], ["M9", 94.450, 245.000], ["M9", 94.450, 247.000], ["M9", 94.450, 249.000], ["M9", 94.450, 251.000], ["M9", 94.450, 253.000], ["M9", 94.450, 255.000], ["M9", 94.450, 257.000],
  ["M9", 100.006, 243.000], ["M9", 100.006, 245.000], ["M9", 100.006, 247.000], ["M9", 100.006, 249.000], ["M9", 100.006, 251.000], ["M9", 100.006, 253.000], ["M9", 100.006, 255.000], ["M9", 100.006, 257.000],
  ["M9", 105.562, 243.000], ["M9", 105.562, 245.000], ["M9", 105.562, 247.000], ["M9", 105.562, 249.000], ["M9", 105.562, 251.000], ["M9", 105.562, 253.000], ["M9", 105.562, 255.000], ["M9", 105.562, 257.000],
  # bump at 150 50
  ["M9", 144.454, 43.000], ["M9", 144.454, 45.000], ["M9", 144.454, 47.000], ["M9", 144.454, 49.000], ["M9", 144.454, 51.000], ["M9", 144.454, 53.000], ["M9", 144.454, 55.000], ["M9", 144.454, 57.000],
  ["M9", 150.010, 43.000], ["M9", 150.010, 45.000], ["M9", 150.010, 47.000], ["M9", 150.010, 49.000], ["M9", 150.010, 51.000], ["M9", 150.010, 53.000], ["M9", 150.010, 55.000], ["M9", 150.010, 57.000],
  ["M9", 155.566, 43.000], ["M9", 155.566, 45.000], ["M9", 155.566, 47.000], ["M9", 155.566, 49.000], ["M9", 155.566, 51.000], ["M9", 155.566, 53.000], ["M9", 155.566, 55.000], ["M9", 155.566, 57.000],
  # bump at 150 100
  ["M9", 144.454, 93.000], ["M9", 144.454, 95.000], ["M9", 144.454, 97.000], ["M9", 144.454, 99.000], ["M9", 144.454, 101.000], ["M9", 144.454, 103.000], ["M9", 144.454, 105.000], ["M9", 144.454, 107.000],
  ["M9", 150.010, 93.000], ["M9", 150.010, 95.000], ["M9", 150.010, 97.000], ["M9", 150.010, 99.000], ["M9", 150.010, 101.000], ["M9", 150.010, 103.000], ["M9", 150.010, 105.000], ["M9", 150.010, 107.000],
  ["M9", 155.566, 93.000], ["M9", 155.566, 95.000], ["M9", 155.566, 97.000], ["M9", 155.566, 99.000], ["M9", 155.566, 101.000], ["M9", 155.566, 103.000], ["M9", 155.566, 105.000], ["M9", 155.566, 107.000],
  # bump at 150 150
  ["M9", 144.454, 143.000], ["M9", 144.454, 145.000], ["M9", 144.454, 147.000], ["M9", 144.454, 149.000], ["M9", 144.454, 151.000], ["M9", 144.454, 153.000], ["M9", 144.454, 155.000], ["M9", 144.454, 157.000],
  ["M9", 150.010, 143.000], ["M9", 150.010, 145.000], ["M9", 150.010, 147.000], ["M9", 150.010, 149.000], ["M9", 150.010, 151.000], ["M9", 150.010, 153.000], ["M9", 150.010, 155.000], ["M9", 150.010, 157.000],
  ["M9", 155.566, 143.000], ["M9", 155.566, 145.000], ["M9", 155.566, 147.000], ["M9", 155.566, 149.000], ["M9", 155.566, 151.000], ["M9", 155.566, 153.000], ["M9", 155.566, 155.000], ["M9", 155.566, 157.000],
  # bump at 150 200
  ["M9", 144.454, 193.000], ["M9", 144.454, 195.000], ["M9", 144.454, 197.000], ["M9", 144.454, 199.000], ["M9", 144.454, 201.000], ["M9", 144.454, 203.000], ["M9", 144.454, 205.000], ["M9", 144.454, 207.000],
  ["M9", 150.010, 193.000], ["M9", 150.010, 195.000], ["M9", 150.010, 197.000], ["M9", 150.010, 199.000], ["M9", 150.010, 201.000], ["M9", 150.010, 203.000], ["M9", 150.010, 205.000], ["M9", 150.010, 207.000],
  ["M9", 155.566, 193.000], ["M9", 155.566, 195.000], ["M9", 155.566, 197.000], ["M9", 155.566, 199.000], ["M9", 155.566, 201.000], ["M9", 155.566, 203.000], ["M9", 155.566, 205.000], ["M9", 155.566, 207.000],
  # bump at 150 250
  ["M9", 144.454, 243.000], ["M9", 144.454, 245.000], ["M9", 144.454, 247.000], ["M9", 144.454, 249.000], ["M9", 144.454, 251.000], ["M9", 144.454, 253.000], ["M9", 144.454, 255.000], ["M9", 144.454, 257.000],
  ["M9", 150.010, 243.000], ["M9", 150.010, 245.000], ["M9", 150.010, 247.000], ["M9", 150.010, 249.000], ["M9", 150.010, 251.000], ["M9", 150.010, 253.000], ["M9", 150.010, 255.000], ["M9", 150.010, 257.000],
  ["M9", 155.566, 243.000], ["M9", 155.566, 245.000], ["M9", 155.566, 247.000], ["M9", 155.566, 249.000], ["M9", 155.566, 251.000], ["M9", 155.566, 253.000], ["M9", 155.566, 255.000], ["M9", 155.566, 257.000],
]
