# Functional mode for the timing views, with ideal drive at every input
set ::ideal_input_drive 1
source constraints/laudar_acq_func.sdc
