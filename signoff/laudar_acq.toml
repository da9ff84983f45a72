include = "signoff/laudar_acq.limits.toml"
design = "design.json"

# Gate-level runs, equivalence and extraction of some 75,000 cells take
# several times the default time-outs.
patience = 4

# The routed database by default; an earlier stage for a trial run.
[vars]
odb = "build/laudar_acq/6_final.odb"

[files]
synth = "build/laudar_acq/1_2_yosys.v"
odb = "$odb"
gds = "build/laudar_acq/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/laudar_acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/laudar_acq_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["desc_data[23]", "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]"]
reason = "descriptor bits 31:23 carry no field and are ignored, as the interface specification states"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level", "u_regfile.ack_level"]
gated_by = ["u_reset_sync.rst_stretched", "u_reg_reset_sync.rst_stretched"]
reason = "the register port's request and acknowledge levels, each caught by a two-flop synchronizer in the other clock domain; each synchronizer is cleared by the synchronous reset of its own domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_we", "u_reg_port.hold_addr", "u_reg_port.hold_wdata", "u_regfile.rdata_hold", "u_regfile.err_hold"]
reason = "holding registers that stay unchanged while their level is up; the other domain loads them only on its synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is replaced by its scan twin before placement and the chains are stitched after it; the RTL leaves scan_in unread and ties scan_out low"

# Bump feed points for the current die, as flow/pdn.tcl writes them to
# build/laudar_acq/reports/power_sources.toml. They move with the die.
[power]
sources.VDD = [["M9", 14.310, 19.440], ["M9", 14.310, 24.840], ["M9", 14.310, 30.240], ["M9", 79.110, 19.440], ["M9", 79.110, 24.840], ["M9", 79.110, 30.240], ["M9", 143.910, 19.440], ["M9", 143.910, 24.840], ["M9", 143.910, 30.240], ["M9", 196.560, 19.440], ["M9", 196.560, 24.840], ["M9", 196.560, 30.240], ["M9", 208.710, 19.440], ["M9", 208.710, 24.840], ["M9", 208.710, 30.240], ["M9", 46.710, 51.840], ["M9", 46.710, 57.240], ["M9", 46.710, 62.640], ["M9", 111.510, 51.840], ["M9", 111.510, 57.240], ["M9", 111.510, 62.640], ["M9", 164.160, 51.840], ["M9", 164.160, 57.240], ["M9", 164.160, 62.640], ["M9", 176.310, 51.840], ["M9", 176.310, 57.240], ["M9", 176.310, 62.640], ["M9", 14.310, 84.240], ["M9", 14.310, 89.640], ["M9", 14.310, 95.040], ["M9", 79.110, 84.240], ["M9", 79.110, 89.640], ["M9", 79.110, 95.040], ["M9", 143.910, 84.240], ["M9", 143.910, 89.640], ["M9", 143.910, 95.040], ["M9", 196.560, 84.240], ["M9", 196.560, 89.640], ["M9", 196.560, 95.040], ["M9", 208.710, 84.240], ["M9", 208.710, 89.640], ["M9", 208.710, 95.040], ["M9", 46.710, 116.640], ["M9", 46.710, 122.040], ["M9", 46.710, 127.440], ["M9", 111.510, 116.640], ["M9", 111.510, 122.040], ["M9", 111.510, 127.440], ["M9", 164.160, 116.640], ["M9", 164.160, 122.040], ["M9", 164.160, 127.440], ["M9", 176.310, 116.640], ["M9", 176.310, 122.040], ["M9", 176.310, 127.440]]
sources.VSS = [["M9", 38.610, 19.440], ["M9", 38.610, 24.840], ["M9", 38.610, 30.240], ["M9", 103.410, 19.440], ["M9", 103.410, 24.840], ["M9", 103.410, 30.240], ["M9", 168.210, 19.440], ["M9", 168.210, 24.840], ["M9", 168.210, 30.240], ["M9", 172.260, 19.440], ["M9", 172.260, 24.840], ["M9", 172.260, 30.240], ["M9", 6.210, 51.840], ["M9", 6.210, 57.240], ["M9", 6.210, 62.640], ["M9", 71.010, 51.840], ["M9", 71.010, 57.240], ["M9", 71.010, 62.640], ["M9", 135.810, 51.840], ["M9", 135.810, 57.240], ["M9", 135.810, 62.640], ["M9", 200.610, 51.840], ["M9", 200.610, 57.240], ["M9", 200.610, 62.640], ["M9", 204.660, 51.840], ["M9", 204.660, 57.240], ["M9", 204.660, 62.640], ["M9", 38.610, 84.240], ["M9", 38.610, 89.640], ["M9", 38.610, 95.040], ["M9", 103.410, 84.240], ["M9", 103.410, 89.640], ["M9", 103.410, 95.040], ["M9", 168.210, 84.240], ["M9", 168.210, 89.640], ["M9", 168.210, 95.040], ["M9", 172.260, 84.240], ["M9", 172.260, 89.640], ["M9", 172.260, 95.040], ["M9", 6.210, 116.640], ["M9", 6.210, 122.040], ["M9", 6.210, 127.440], ["M9", 71.010, 116.640], ["M9", 71.010, 122.040], ["M9", 71.010, 127.440], ["M9", 135.810, 116.640], ["M9", 135.810, 122.040], ["M9", 135.810, 127.440], ["M9", 200.610, 116.640], ["M9", 200.610, 122.040], ["M9", 200.610, 127.440], ["M9", 204.660, 116.640], ["M9", 204.660, 122.040], ["M9", 204.660, 127.440]]
