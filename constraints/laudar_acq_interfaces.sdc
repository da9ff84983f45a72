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
# The timing views set ::ideal_input_drive and get no driving cell, since
# write_timing_model would count the driver into every arc and the chip
# adds its own. The flow and sign-off never set it.
if {![info exists ::ideal_input_drive] || !$::ideal_input_drive} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# SAMPLE STREAM
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$clk_outside -max 355 $sample_inputs
set_input_delay {*}$clk_outside -min 0 $sample_inputs
set_output_delay {*}$clk_outside -max 355 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_tready]

# EGRESS STREAM
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$clk_outside -max 400 $egress_outputs
set_output_delay {*}$clk_outside -min 0 $egress_outputs
set_input_delay {*}$clk_outside -max 400 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports m_axis_tready]

# DESCRIPTORS
set descriptor_inputs [get_ports {desc_data[*] desc_valid}]
set_input_delay {*}$clk_outside -max 480 $descriptor_inputs
set_input_delay {*}$clk_outside -min 0 $descriptor_inputs
set_output_delay {*}$clk_outside -max 480 [get_ports desc_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports desc_ready]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_err}]
set_input_delay {*}$reg_clk_outside -max 2000 $register_inputs
set_input_delay {*}$reg_clk_outside -min 0 $register_inputs
set_output_delay {*}$reg_clk_outside -max 2000 $register_outputs
set_output_delay {*}$reg_clk_outside -min 0 $register_outputs

# SCAN PORTS
# Chain 15 holds the reg_clk flops, the other fifteen the clk flops.
set compute_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$clk_outside -max 355 $compute_chain_inputs
set_input_delay {*}$clk_outside -min 0 $compute_chain_inputs
set_input_delay {*}$reg_clk_outside -max 355 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_clk_outside -min 0 [get_ports {scan_in[15]}]

# The chain outputs carry nothing in functional mode, where every scan
# flop takes its D input, so they are left untimed here and timed in shift.
set_false_path -to [get_ports {scan_out[*]}]

# RESETS
# Both resets are asynchronous. In functional mode each enters only the
# first stage of its synchronizer, so the wire from the pin is bounded to
# one compute clock period, the longest bound the specification allows,
# and has no hold check.
set_max_delay -ignore_clock_latency 889 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CLOCK CROSSINGS
# The register port crosses between reg_clk and clk by a four-phase
# handshake. Request and acknowledge levels go through two-flop
# synchronizers, and address, write data and read data sit in holding
# registers that change only while the synchronized level keeps them
# unread. One compute clock period bounds every crossing, so the held
# words settle well before the two cycles of synchronizer latency.
set_max_delay -ignore_clock_latency 889 -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
