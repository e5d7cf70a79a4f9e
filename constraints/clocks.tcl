# ============================================================================
# clocks.tcl   Clocks, uncertainty and derates of both modes
# ============================================================================

# Clocks
create_clock -name core_clk -period 941   [get_ports core_clk]
create_clock -name reg_clk  -period 8000  [get_ports reg_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Uncertainty
set_clock_uncertainty -setup 28  [get_clocks core_clk]
set_clock_uncertainty -setup 240 [get_clocks reg_clk]
set_clock_uncertainty -setup 28  [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks {core_clk reg_clk scan_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]
