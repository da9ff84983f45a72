source constraints/laudar_acq_clocks.sdc

# The flow leaves scan_en and scan_mode free. With scan_en at a constant,
# no clock edge passes the clock gates in the timer and the flops behind
# them would get no hold repair for shift.

source constraints/laudar_acq_interfaces.sdc
