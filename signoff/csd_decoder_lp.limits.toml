# ------------------------------------------------------------------------------
# csd_decoder_lp.limits.toml    Specification limits of the low-power revision
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"

# Ceiling at twice the planned 31,000 placed cells, since synthesis settings
# alone move the count by half.
cells = 62000

[timing]
max_delay_ns = 8.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# 122.88 MHz main clock, 3% setup and 50 ps hold uncertainty
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.138
uncertainty_ns = [0.05, 0.245]

# 30 MHz register ring clock, asynchronous to clk
[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 33.333
uncertainty_ns = [0.05, 1.0]

# 25 MHz scan shift on every clock
[[timing.clock]]
name           = "*"
modes          = ["scan"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Sample stream from the RF front end
[[timing.port]]
name     = "smp_*"
modes    = ["func"]
input_ns = [0.0, 3.3]
driver   = "sg13g2_buf_4"
load_ff  = 20

# Decoded stream to the MAC, which is far, so dec_ready has the same budget
[[timing.port]]
name      = "dec_*"
modes     = ["func"]
input_ns  = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Register ring data at half the ring clock period
[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_pct = [0, 50]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name       = "ring_out_*"
modes      = ["func"]
output_pct = [0, 50]
driver     = "sg13g2_buf_4"
load_ff    = 20

# Remaining ports in functional mode, where the scan ports are static
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Every port during scan shift
[[timing.port]]
name      = "*"
modes     = ["scan"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ------------------------------------------------------------------------------
# Power and routing
# ------------------------------------------------------------------------------

# 2% static drop at 1.25 times the peak workload power is 1.6% at the
# workload's own power, because static drop scales with current.
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# Frame's last metric to last decoded word, 20 iterations, dec_ready high
[[goal]]
figure = "bench_decode_cycles"
max    = 24000

# Transform and bin scan of one symbol
[[goal]]
figure = "bench_transform_cycles"
max    = 7000

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# 4:3 outline at 52% utilization, set at RTL freeze: the eleven SRAMs
# (1.440 mm2) and the routed cell area of the frozen design (0.828 mm2)
# with about 20 um of core margin give about 2,462 x 1,847 um.
[[goal]]
figure = "die_area_um2"
max    = 4560000

# The same 52% of the core taken by the cells and the SRAMs, to the nearest
# percent, in the block as signed off
[[goal]]
figure = "utilisation_pct"
min    = 51.5
max    = 52.5

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Peak power in the workload's overlap window, at least 14% under the
# 157.3 mW of the first two releases
[[goal]]
figure = "power_mw"
max    = 135
