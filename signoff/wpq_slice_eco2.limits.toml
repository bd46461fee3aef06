# ============================================================================
# wpq_slice_eco2.limits.toml   sign-off limits of the repair ECO level
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000          # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2         # per rail

[routing]
top_layer        = "M7" # M8 and M9 carry power only
top_supply_layer = "M9"

# IR analysis powers of the macros, from the requirements
[power]
macro_mw.fakeram7_64x256    = 3.5
macro_mw.fakeram7_2048x39   = 2.5
macro_mw.fakeregfile_64x64  = 1.0
macro_mw.fakeregfile_128x64 = 1.0

# Crossings are bounded by the fastest clock's period, so that a Gray pointer
# changes at most one bit per receiving cycle.
[timing]
max_delay_ns = 1.0

# ----------------------------------------------------------------------------
# Clocks: setup uncertainty 3% of the period, hold 8 ps
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_media"
modes          = ["func"]
period_ns      = 1.5
uncertainty_ns = [0.008, 0.045]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift runs every clock pin at 100 MHz.
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = "*"
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------------
# Ports: delays count from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["host_*"]
modes     = ["func"]
input_ns  = [0.060, 0.650]
output_ns = [0.000, 0.650]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["media_*"]
modes     = ["func"]
input_ns  = [0.000, 0.675]
output_ns = [0.000, 0.675]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.000, 4.000]
output_ns = [0.000, 4.000]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Tester pins in shift mode take the ring's budget at the same 100 MHz.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.000, 4.000]
output_ns = [0.000, 4.000]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Any other clocked port in the functional mode
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Sustained drain of one 256-byte block per 16 media cycles is 10.67 GB/s.
[[goal]]
figure = "bench_drain_gbps"
min    = 10.6

# Outline fixed at RTL freeze: the die is a rectangle with its height 1.5
# times its width, and its area is the one that 53% utilization of the frozen
# scan netlist gives (45,835 um2, core 43,968 um2 inside a 2.16 um margin).
[[goal]]
figure = "die_area_um2"
min    = 45800
max    = 45870

[[goal]]
figure = "die_aspect"
value  = "die_height_um / die_width_um"
min    = 1.495
max    = 1.505
