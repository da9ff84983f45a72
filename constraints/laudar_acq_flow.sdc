source constraints/laudar_acq_clocks.sdc

# The flow leaves scan_en and scan_mode free. With scan_en at a constant,
# no clock edge passes the clock gates in the timer and the flops behind
# them would get no hold repair for shift.

source constraints/laudar_acq_interfaces.sdc

# HOLD MARGIN AT THE SCAN INPUTS
# The flow repairs hold from the scan inputs against a minimum input delay
# 25 ps below the interface's. With the common 10 ps margin, chain 0 still
# missed hold by 10.2 ps at FF after extraction (run F1).
set_input_delay {*}$clk_outside -min -25 $compute_chain_inputs
set_input_delay {*}$reg_clk_outside -min -25 [get_ports {scan_in[15]}]
