# ==============================================================================
# menai_hre_l16.toml   Sign-off of the derivative L16 (LANES = 16)
# ==============================================================================

include = "signoff/menai_hre_l16.limits.toml"
design  = "design_l16.json"
patience = 3

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

[files]
synth = "build/l16/flow/1_synth.v"
odb   = "build/l16/flow/6_final.odb"
gds   = "build/l16/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The sustained-sample run gives the activity. The block is fed from the
# chip's M8 straps, which cross its M7 straps every 21.6 um.
[power]
mode = "func"
# Feed points of the chip's M8 straps on the block's M7 straps,
# written by scripts/power_sources.py from the routed database.
sources.VDD = [
  ["M7", 3.976, 10.800], ["M7", 3.976, 32.400], ["M7", 3.976, 54.000], ["M7", 3.976, 75.600],
  ["M7", 3.976, 97.200], ["M7", 3.976, 118.800], ["M7", 14.776, 10.800], ["M7", 14.776, 32.400],
  ["M7", 14.776, 54.000], ["M7", 14.776, 75.600], ["M7", 14.776, 97.200], ["M7", 14.776, 118.800],
  ["M7", 25.576, 10.800], ["M7", 25.576, 32.400], ["M7", 25.576, 54.000], ["M7", 25.576, 75.600],
  ["M7", 25.576, 97.200], ["M7", 25.576, 118.800], ["M7", 36.376, 10.800], ["M7", 36.376, 32.400],
  ["M7", 36.376, 54.000], ["M7", 36.376, 75.600], ["M7", 36.376, 97.200], ["M7", 36.376, 118.800],
  ["M7", 47.176, 10.800], ["M7", 47.176, 32.400], ["M7", 47.176, 54.000], ["M7", 47.176, 75.600],
  ["M7", 47.176, 97.200], ["M7", 47.176, 118.800], ["M7", 57.976, 10.800], ["M7", 57.976, 32.400],
  ["M7", 57.976, 54.000], ["M7", 57.976, 75.600], ["M7", 57.976, 97.200], ["M7", 57.976, 118.800],
  ["M7", 68.776, 10.800], ["M7", 68.776, 32.400], ["M7", 68.776, 54.000], ["M7", 68.776, 75.600],
  ["M7", 68.776, 97.200], ["M7", 68.776, 118.800], ["M7", 79.576, 32.400], ["M7", 79.576, 54.000],
  ["M7", 79.576, 75.600], ["M7", 79.576, 97.200], ["M7", 79.576, 118.800], ["M7", 90.376, 32.400],
  ["M7", 90.376, 54.000], ["M7", 90.376, 75.600], ["M7", 90.376, 97.200], ["M7", 90.376, 118.800],
  ["M7", 101.176, 32.400], ["M7", 101.176, 54.000], ["M7", 101.176, 75.600], ["M7", 101.176, 97.200],
  ["M7", 101.176, 118.800], ["M7", 111.976, 32.400], ["M7", 111.976, 54.000], ["M7", 111.976, 75.600],
  ["M7", 111.976, 97.200], ["M7", 111.976, 118.800], ["M7", 122.776, 10.800], ["M7", 122.776, 32.400],
  ["M7", 122.776, 54.000], ["M7", 122.776, 75.600], ["M7", 122.776, 97.200], ["M7", 122.776, 118.800],
  ["M7", 133.576, 10.800], ["M7", 133.576, 32.400], ["M7", 133.576, 54.000], ["M7", 133.576, 75.600],
  ["M7", 133.576, 97.200], ["M7", 133.576, 118.800], ["M7", 144.376, 10.800], ["M7", 144.376, 32.400],
  ["M7", 144.376, 54.000], ["M7", 144.376, 75.600], ["M7", 144.376, 97.200], ["M7", 144.376, 118.800],
  ["M7", 155.176, 10.800], ["M7", 155.176, 32.400], ["M7", 155.176, 54.000], ["M7", 155.176, 75.600],
  ["M7", 155.176, 97.200], ["M7", 155.176, 118.800], ["M7", 165.976, 10.800], ["M7", 165.976, 32.400],
  ["M7", 165.976, 54.000], ["M7", 165.976, 75.600], ["M7", 165.976, 97.200], ["M7", 165.976, 118.800],
  ["M7", 176.776, 10.800], ["M7", 176.776, 32.400], ["M7", 176.776, 54.000], ["M7", 176.776, 75.600],
  ["M7", 176.776, 97.200], ["M7", 176.776, 118.800], ["M7", 187.576, 10.800], ["M7", 187.576, 32.400],
  ["M7", 187.576, 54.000], ["M7", 187.576, 75.600], ["M7", 187.576, 97.200], ["M7", 187.576, 118.800],
]
sources.VSS = [
  ["M7", 3.080, 10.800], ["M7", 3.080, 32.400], ["M7", 3.080, 54.000], ["M7", 3.080, 75.600],
  ["M7", 3.080, 97.200], ["M7", 3.080, 118.800], ["M7", 13.880, 10.800], ["M7", 13.880, 32.400],
  ["M7", 13.880, 54.000], ["M7", 13.880, 75.600], ["M7", 13.880, 97.200], ["M7", 13.880, 118.800],
  ["M7", 24.680, 10.800], ["M7", 24.680, 32.400], ["M7", 24.680, 54.000], ["M7", 24.680, 75.600],
  ["M7", 24.680, 97.200], ["M7", 24.680, 118.800], ["M7", 35.480, 10.800], ["M7", 35.480, 32.400],
  ["M7", 35.480, 54.000], ["M7", 35.480, 75.600], ["M7", 35.480, 97.200], ["M7", 35.480, 118.800],
  ["M7", 46.280, 10.800], ["M7", 46.280, 32.400], ["M7", 46.280, 54.000], ["M7", 46.280, 75.600],
  ["M7", 46.280, 97.200], ["M7", 46.280, 118.800], ["M7", 57.080, 10.800], ["M7", 57.080, 32.400],
  ["M7", 57.080, 54.000], ["M7", 57.080, 75.600], ["M7", 57.080, 97.200], ["M7", 57.080, 118.800],
  ["M7", 67.880, 10.800], ["M7", 67.880, 32.400], ["M7", 67.880, 54.000], ["M7", 67.880, 75.600],
  ["M7", 67.880, 97.200], ["M7", 67.880, 118.800], ["M7", 78.680, 32.400], ["M7", 78.680, 54.000],
  ["M7", 78.680, 75.600], ["M7", 78.680, 97.200], ["M7", 78.680, 118.800], ["M7", 89.480, 32.400],
  ["M7", 89.480, 54.000], ["M7", 89.480, 75.600], ["M7", 89.480, 97.200], ["M7", 89.480, 118.800],
  ["M7", 100.280, 32.400], ["M7", 100.280, 54.000], ["M7", 100.280, 75.600], ["M7", 100.280, 97.200],
  ["M7", 100.280, 118.800], ["M7", 111.080, 32.400], ["M7", 111.080, 54.000], ["M7", 111.080, 75.600],
  ["M7", 111.080, 97.200], ["M7", 111.080, 118.800], ["M7", 121.880, 10.800], ["M7", 121.880, 32.400],
  ["M7", 121.880, 54.000], ["M7", 121.880, 75.600], ["M7", 121.880, 97.200], ["M7", 121.880, 118.800],
  ["M7", 132.680, 10.800], ["M7", 132.680, 32.400], ["M7", 132.680, 54.000], ["M7", 132.680, 75.600],
  ["M7", 132.680, 97.200], ["M7", 132.680, 118.800], ["M7", 143.480, 10.800], ["M7", 143.480, 32.400],
  ["M7", 143.480, 54.000], ["M7", 143.480, 75.600], ["M7", 143.480, 97.200], ["M7", 143.480, 118.800],
  ["M7", 154.280, 10.800], ["M7", 154.280, 32.400], ["M7", 154.280, 54.000], ["M7", 154.280, 75.600],
  ["M7", 154.280, 97.200], ["M7", 154.280, 118.800], ["M7", 165.080, 10.800], ["M7", 165.080, 32.400],
  ["M7", 165.080, 54.000], ["M7", 165.080, 75.600], ["M7", 165.080, 97.200], ["M7", 165.080, 118.800],
  ["M7", 175.880, 10.800], ["M7", 175.880, 32.400], ["M7", 175.880, 54.000], ["M7", 175.880, 75.600],
  ["M7", 175.880, 97.200], ["M7", 175.880, 118.800], ["M7", 186.680, 10.800], ["M7", 186.680, 32.400],
  ["M7", 186.680, 54.000], ["M7", 186.680, 75.600], ["M7", 186.680, 97.200], ["M7", 186.680, 118.800],
]

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# The main bench sees the block only at its ports. This second build of it
# binds a monitor to every regional clock gate and judges each region's stop
# rule, which catches enable terms stuck at 1 that no port shows.
[[extra_bench]]
top       = "menai_hre_tb"
files     = ["rtl/models/fakeram7_128x64.sv", "rtl/models/fakeram_256x64.sv",
             "tb/menai_hre_tb.sv", "tb/menai_hre_gate_monitor.sv"]
timescale = "1ns/1ps"
plusargs  = [
  "+test=l16_workload +lanes=16 +gates",
  "+test=l16_registers +lanes=16 +gates",
  "+test=l16_recombination +lanes=16 +gates",
  "+test=l16_sweep +lanes=16 +gates",
  "+test=l16_dwells +lanes=16 +gates",
  "+test=l16_core_reset +lanes=16 +gates",
  "+test=l16_reg_reset +lanes=16 +gates",
  "+test=l16_core_reset_sweep +lanes=16 +gates",
  "+test=l16_reg_reset_sweep +lanes=16 +gates",
  "+test=l16_both_reset_sweep +seed=1 +lanes=16 +gates",
  "+test=l16_both_reset_sweep +seed=2 +lanes=16 +gates",
  "+test=l16_dump_reset,l16_load_reset,l16_split_read +lanes=16 +gates",
]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each taken through a two-stage reset synchronizer of its clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port_reg/request_level", "u_register_port_core/acknowledge_level"]
reason = "four-phase handshake levels between reg_clk and core_clk"

[[crossing]]
scheme   = "qualified"
from     = ["u_register_port_reg/held_write", "u_register_port_reg/held_address", "u_register_port_reg/held_write_data", "u_register_port_core/response_data", "u_register_port_core/response_error"]
gated_by = ["u_register_port_core/u_request_sync", "u_register_port_reg/u_acknowledge_sync"]
reason   = "command and response registers are launched with their level and bounded to one core_clk period; the receiving side captures them at least one of its own cycles after the synchronized level: the command at CORE_LATCH, one core_clk cycle after request_seen, and the response at the reg_clk edge after acknowledge_seen"
