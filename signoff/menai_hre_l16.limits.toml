# ==============================================================================
# menai_hre_l16.limits.toml   Menai-HRE derivative L16 limits from the specification
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 126000                 # ceiling: twice the 63,000 estimated at LANES 16

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func", "shift"]
period_ns      = 0.941         # 1062.5 MHz, written as 941 ps
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func", "shift"]
period_ns      = 8.0
uncertainty_ns = [0.008, 0.240]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------------------
# Ports, functional mode
# ------------------------------------------------------------------------------

# Sample input from the abutting ADC back end
[[timing.port]]
name     = ["phase_*"]
modes    = ["func"]
input_ns = [0.0, 0.380]
driver   = "BUFx4_ASAP7_75t_R"

# Band output to the channelizer across a channel
[[timing.port]]
name      = ["band_*"]
modes     = ["func"]
output_ns = [0.0, 0.425]
load_ff   = 10.0

# Register port of the receiver control processor
[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Clock, reset and test pins
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

# ------------------------------------------------------------------------------
# Ports, scan shift
# ------------------------------------------------------------------------------

# Tester forces inputs 30% into the cycle and strobes outputs 30% before the next edge, at its pins
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [30.0, 30.0]
output_pct = [0.0, 30.0]
against    = "pin"
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

# ------------------------------------------------------------------------------
# Layout and power
# ------------------------------------------------------------------------------

[routing]
top_layer = "M7"               # signal layers M1 to M7

[limits]
ir_drop_pct = 3.0              # per rail

[power.macro_mw]
fakeram7_128x64 = 4.0
fakeram_256x64  = 6.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# One band result per cycle of sustained valid input
[[goal]]
figure = "bench_band_per_kcycle"
min    = 1000

# Sample-to-band latency, worst run
[[goal]]
figure = "bench_max_latency_cycles"
max    = 9

# Outline at 52% utilization of the core less the keep-out, from the routed
# cell and macro area of the first full pass (11,533 um2), 1.6 by 1
[[goal]]
figure = "die_area_um2"
max    = 23840
