# SHIFT CLOCKS
# The tester drives both clocks in phase from one source, so the two
# domains are timed together in this mode.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode selects the scan input of every flop and opens every clock
# gate, and the tester holds both resets inactive while it shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry a 10% derate
# on each side in place of the 5% that the characterized cells get, on
# their delays and on their setup and hold checks (55 ps each).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# COMPUTE DOMAIN PORTS
set compute_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*] m_axis_tready desc_data[*] desc_valid}]
set compute_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser desc_ready}]
set_input_delay {*}$clk_outside -max 2000 $compute_inputs
set_input_delay {*}$clk_outside -min 0 $compute_inputs
set_output_delay {*}$clk_outside -max 2000 $compute_outputs
set_output_delay {*}$clk_outside -min 0 $compute_outputs

# REGISTER DOMAIN PORTS
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_err}]
set_input_delay {*}$reg_clk_outside -max 2000 $register_inputs
set_input_delay {*}$reg_clk_outside -min 0 $register_inputs
set_output_delay {*}$reg_clk_outside -max 2000 $register_outputs
set_output_delay {*}$reg_clk_outside -min 0 $register_outputs

# SCAN CHAINS
# Chain 15 holds the reg_clk flops, the other fifteen the clk flops.
set compute_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set compute_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max 2000 $compute_chain_inputs
set_input_delay {*}$clk_outside -min 0 $compute_chain_inputs
set_output_delay {*}$clk_outside -max 2000 $compute_chain_outputs
set_output_delay {*}$clk_outside -min 0 $compute_chain_outputs
set_input_delay {*}$reg_clk_outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_clk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_clk_outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_clk_outside -min 0 [get_ports {scan_out[15]}]

# CLOCK CROSSINGS
# Every flop takes its scan input while shifting and no chain crosses
# between the domains, so the D paths between clk and reg_clk carry no
# data here. They keep the functional bound of one compute period and lose
# their hold check, as in functional mode. Capture pulses one clock at a
# time for the same reason.
set_max_delay -ignore_clock_latency 889 -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
