source constraints/laudar_acq_clocks.sdc

# MODE
# Functional mode holds scan shift and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/laudar_acq_interfaces.sdc

# SCAN OUTPUTS
# The chain outputs get the default budget, so that they are constrained
# here too. The interface constraints then cut them, because in this mode
# every scan flop takes its D input and the outputs carry nothing.
set compute_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$clk_outside -max 355 $compute_chain_outputs
set_output_delay {*}$clk_outside -min 0 $compute_chain_outputs
set_output_delay {*}$reg_clk_outside -max 355 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_clk_outside -min 0 [get_ports {scan_out[15]}]
