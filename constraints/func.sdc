# ============================================================================
# func.sdc   Functional mode constraints
# ============================================================================

source constraints/clocks.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode low selects core_clk and reg_clk at both root multiplexers.
set_case_analysis 0 [get_ports test_mode]

# scan_en low selects the functional input of every scan flop.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

# Phase input from the abutting ADC back end
set_input_delay {*}$core_outside -max 380 [get_ports phase_*]
set_input_delay {*}$core_outside -min 0   [get_ports phase_*]

# Band output to the channelizer
set_output_delay {*}$core_outside -max 425 [get_ports band_*]
set_output_delay {*}$core_outside -min 0   [get_ports band_*]

# Reset and test pins, 30% of the period
set_input_delay {*}$core_outside -max $core_budget [get_ports {core_rst_n test_mode scan_en}]
set_input_delay {*}$core_outside -min 0   [get_ports {core_rst_n test_mode scan_en}]

# Chains 0 to 14 hold the core_clk registers, 30% of the period
set core_scan_in  [get_ports {scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]  scan_in[5]  scan_in[6]  scan_in[7]
                              scan_in[8]  scan_in[9]  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]  scan_out[3]  scan_out[4]  scan_out[5]  scan_out[6]  scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside -max $core_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_output_delay {*}$core_outside -max $core_budget $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

# ----------------------------------------------------------------------------
# reg_clk interfaces
# ----------------------------------------------------------------------------

set reg_outside [at_mean_arrival reg_clk]

# Register port of the receiver control processor, reg_rst_n included
set_input_delay  {*}$reg_outside -max 4000 [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$reg_outside -min 0    [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {reg_ack reg_rdata[*] reg_error}]
set_output_delay {*}$reg_outside -min 0    [get_ports {reg_ack reg_rdata[*] reg_error}]

# Chain 15 holds the reg_clk registers, 30% of the period
set_input_delay  {*}$reg_outside -max 2400 [get_ports {scan_in[15]}]
set_input_delay  {*}$reg_outside -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max 2400 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0    [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and reg_clk
# ----------------------------------------------------------------------------

# core_rst_n and reg_rst_n are asynchronous and enter only the first stage of
# their reset synchronizers, which have no hold requirement. A bound from a port
# counts from the outside edge, so each is the pin's budget plus one core_clk
# period.
set_max_delay [expr {$core_budget + $core_period}] -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold                     -from [get_ports core_rst_n]
set_max_delay [expr {4000 + $core_period}] -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold                     -from [get_ports reg_rst_n]

# The request and acknowledge levels cross into the first stage of a
# two-flop synchronizer. Each is bounded to one core_clk period and has no
# hold requirement.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk]  -to [get_pins */u_request_sync/stage1*/D]
set_false_path -hold                    -from [get_clocks reg_clk]  -to [get_pins */u_request_sync/stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins */u_acknowledge_sync/stage1*/D]
set_false_path -hold                    -from [get_clocks core_clk] -to [get_pins */u_acknowledge_sync/stage1*/D]

# Address, direction and write data are loaded into reg_clk registers with the
# rising request level and held until after the acknowledge, so core_clk uses
# them only while they are stable. They are bounded to one core_clk period,
# half the time that the request takes through its synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_register_port_reg/held_*] -to [get_clocks core_clk]
set_false_path -hold                    -from [get_cells u_register_port_reg/held_*] -to [get_clocks core_clk]

# Read data and the error flag are loaded by the core_clk edge that raises the
# acknowledge level. Command and response registers are launched with their
# level and bounded to one core_clk period; the receiving side captures them at
# least one of its own cycles after the synchronized level: the command at
# CORE_LATCH, one core_clk cycle after request_seen, and the response at the
# reg_clk edge after acknowledge_seen. They take the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {u_register_port_reg/reg_rdata* u_register_port_reg/reg_error*}]
set_false_path -hold                    -from [get_clocks core_clk] -to [get_cells {u_register_port_reg/reg_rdata* u_register_port_reg/reg_error*}]
