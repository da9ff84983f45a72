source constraints/laudar_acq_clocks.sdc

# MODE
# Functional mode holds scan shift and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/laudar_acq_interfaces.sdc
