include = "signoff/laudar_acq.limits.toml"
design = "design.json"

[files]
synth = "build/laudar_acq/1_2_yosys.v"
odb = "build/laudar_acq/6_final.odb"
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

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level", "u_regfile.ack_level"]
reason = "the register port's request and acknowledge levels, each caught by a two-flop synchronizer in the other clock domain"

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
