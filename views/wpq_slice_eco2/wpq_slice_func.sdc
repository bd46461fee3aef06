# ============================================================================
# wpq_slice_func.sdc   routed block's functional constraints as delivered
# ============================================================================

# Written by flow/views/sdc.tcl from constraints/wpq_slice_func.sdc with eco/patches and the final
# database. Port budgets count from the register clock pin named for each
# clock, the one nearest the mean clock arrival at SS and FF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core  -period 1000  [get_ports clk_core]
create_clock -name clk_media -period 1500  [get_ports clk_media]
create_clock -name clk_ring  -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 30  [get_clocks clk_core]
set_clock_uncertainty -setup 45  [get_clocks clk_media]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold  8   [get_clocks {clk_core clk_media clk_ring}]

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: reset synchronizers drive the domain resets, and clock
# gates and scan flops follow their functional enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have typical views only, so they take twice the cell derate.
foreach macro {fakeram7_64x256 fakeram7_2048x39 fakeregfile_64x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# clk_core: host ingress, west edge
# ----------------------------------------------------------------------------

set core      [list -clock clk_core -reference_pin [get_pins {u_tag_cam.g_entry[21].tag[7]_reg/CLK}]]
set host_in   [get_ports {host_valid host_addr[*] host_offset[*] host_data[*]}]
set host_out  [get_ports host_credit]

set_input_delay  {*}$core -max 650 $host_in
set_input_delay  {*}$core -min 60  $host_in
set_output_delay {*}$core -max 650 $host_out
set_output_delay {*}$core -min 0   $host_out

# ----------------------------------------------------------------------------
# clk_media: media port, east edge
# ----------------------------------------------------------------------------

set media     [list -clock clk_media -reference_pin [get_pins {u_media_port.skid_data[2]_reg/CLK}]]
set media_in  [get_ports {media_cmd_ready media_wr_ready media_rd_valid media_rd_last media_rd_data[*]}]
set media_out [get_ports {media_cmd_valid media_cmd_op[*] media_cmd_addr[*] media_wr_valid media_wr_last media_wr_data[*]}]

set_input_delay  {*}$media -max 675 $media_in
set_input_delay  {*}$media -min 0   $media_in
set_output_delay {*}$media -max 675 $media_out
set_output_delay {*}$media -min 0   $media_out

# ----------------------------------------------------------------------------
# clk_ring: register ring, south edge
# ----------------------------------------------------------------------------

set ring      [list -clock clk_ring -reference_pin [get_pins {u_ring_node.rg_wdata[5]_reg/CLK}]]
set ring_in   [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out  [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring -max 4000 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# ----------------------------------------------------------------------------
# Scan chains, south edge
# ----------------------------------------------------------------------------

# Chains 0 to 7 run on clk_core, chain 8 on clk_media and chain 9 on clk_ring.
set chain_core_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set chain_core_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core  -max 650  $chain_core_in
set_input_delay  {*}$core  -min 0    $chain_core_in
set_output_delay {*}$core  -max 650  $chain_core_out
set_output_delay {*}$core  -min 0    $chain_core_out
set_input_delay  {*}$media -max 975  [get_ports {scan_in[8]}]
set_input_delay  {*}$media -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$media -max 975  [get_ports {scan_out[8]}]
set_output_delay {*}$media -min 0    [get_ports {scan_out[8]}]
set_input_delay  {*}$ring  -max 6500 [get_ports {scan_in[9]}]
set_input_delay  {*}$ring  -min 0    [get_ports {scan_in[9]}]
set_output_delay {*}$ring  -max 6500 [get_ports {scan_out[9]}]
set_output_delay {*}$ring  -min 0    [get_ports {scan_out[9]}]

# ----------------------------------------------------------------------------
# Crossings between the asynchronous clocks
# ----------------------------------------------------------------------------

# Command FIFO and write-data FIFO pointers, and the flush request, cross
# through two-stage synchronizers. The bound keeps a Gray pointer to one bit
# change per media cycle and holds the FIFO words ahead of their pointer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_media]
# No hold check: the receiving first stage may capture either value.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_media]

# Read-return pointers, completion counts and the flush acknowledge cross
# through two-stage synchronizers, bounded so that a Gray pointer changes one
# bit per core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_media] -to [get_clocks clk_core]
# No hold check: the receiving first stage may capture either value.
set_false_path -hold -from [get_clocks clk_media] -to [get_clocks clk_core]

# The ring request is synchronized into the core, and its address and data
# are held by the ring node while the request is high.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# No hold check: the request is synchronized and the held data is stable.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# The acknowledge and core busy are synchronized into the ring, and the read
# data and status are held by the core while the acknowledge is high.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# No hold check: the acknowledge is synchronized and the held data is stable.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# The reset pins carry no clock. Each is asserted asynchronously at the
# synchronizers of every domain that sees it, bounded alone.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
# No removal check: the core and ring synchronizers take the release.
set_false_path -hold -from [get_ports rst_core_n]

# Asynchronous pin, asserted at the media and core synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_media_n]
# No removal check: the media and core synchronizers take the release.
set_false_path -hold -from [get_ports rst_media_n]

# Asynchronous pin, asserted at the ring and core synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_ring_n]
# No removal check: the ring and core synchronizers take the release.
set_false_path -hold -from [get_ports rst_ring_n]
