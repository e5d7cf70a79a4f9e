# ============================================================================
# clocks.tcl   Clocks, uncertainty and derates of both modes
# ============================================================================

# Clocks

# The speed grade sets the core_clk period through the environment. Release
# 1.0 and 1.1 run at 941 ps.
set core_period [expr {[info exists ::env(CORE_CLK_PERIOD_PS)] ? $::env(CORE_CLK_PERIOD_PS) : 941}]
set core_budget [expr {int(ceil(0.3 * $core_period))}]

create_clock -name core_clk -period $core_period [get_ports core_clk]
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
