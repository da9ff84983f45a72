include = "signoff/laudar_acq_x2.limits.toml"

# The derivative is release 1.2's function with two FFT butterflies. Its
# RTL and bench are the patched copy that flow/x2_source.py writes, under
# the wrapper laudar_acq_x2, so every instance below sits in u_acq.
design = "$x2/src/design.json"

# Gate-level runs, equivalence and extraction of the wider FFT take several
# times the default time-outs.
patience = 4

[vars]
x2 = "build/laudar_acq_x2"

[files]
synth = "$x2/1_2_yosys.v"
odb = "$x2/6_final.odb"
gds = "$x2/6_final.gds"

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
from = ["u_acq.u_reg_port.req_level", "u_acq.u_regfile.ack_level"]
gated_by = ["u_acq.u_reset_sync.rst_stretched", "u_acq.u_reg_reset_sync.rst_stretched"]
reason = "the register port's request and acknowledge levels, each caught by a two-flop synchronizer in the other clock domain; each synchronizer is cleared by the synchronous reset of its own domain"

[[crossing]]
scheme = "qualified"
from = ["u_acq.u_reg_port.hold_we", "u_acq.u_reg_port.hold_addr", "u_acq.u_reg_port.hold_wdata", "u_acq.u_regfile.rdata_hold", "u_acq.u_regfile.err_hold"]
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

# Bump feed points for the derivative's die, as flow/pdn.tcl writes them to
# build/laudar_acq_x2/reports/power_sources.toml. They move with the die.
[power]
sources.VDD = [["M9", 18.660, 6.480], ["M9", 18.660, 11.880], ["M9", 18.660, 17.280], ["M9", 24.660, 6.480], ["M9", 24.660, 11.880], ["M9", 24.660, 17.280], ["M9", 30.660, 6.480], ["M9", 30.660, 11.880], ["M9", 30.660, 17.280], ["M9", 84.660, 6.480], ["M9", 84.660, 11.880], ["M9", 84.660, 17.280], ["M9", 90.660, 6.480], ["M9", 90.660, 11.880], ["M9", 90.660, 17.280], ["M9", 96.660, 6.480], ["M9", 96.660, 11.880], ["M9", 96.660, 17.280], ["M9", 150.660, 6.480], ["M9", 150.660, 11.880], ["M9", 150.660, 17.280], ["M9", 156.660, 6.480], ["M9", 156.660, 11.880], ["M9", 156.660, 17.280], ["M9", 162.660, 6.480], ["M9", 162.660, 11.880], ["M9", 162.660, 17.280], ["M9", 216.660, 6.480], ["M9", 216.660, 11.880], ["M9", 216.660, 17.280], ["M9", 222.660, 6.480], ["M9", 222.660, 11.880], ["M9", 222.660, 17.280], ["M9", 54.660, 38.880], ["M9", 54.660, 44.280], ["M9", 54.660, 49.680], ["M9", 60.660, 38.880], ["M9", 60.660, 44.280], ["M9", 60.660, 49.680], ["M9", 114.660, 38.880], ["M9", 114.660, 44.280], ["M9", 114.660, 49.680], ["M9", 120.660, 38.880], ["M9", 120.660, 44.280], ["M9", 120.660, 49.680], ["M9", 126.660, 38.880], ["M9", 126.660, 44.280], ["M9", 126.660, 49.680], ["M9", 180.660, 38.880], ["M9", 180.660, 44.280], ["M9", 180.660, 49.680], ["M9", 186.660, 38.880], ["M9", 186.660, 44.280], ["M9", 186.660, 49.680], ["M9", 192.660, 38.880], ["M9", 192.660, 44.280], ["M9", 192.660, 49.680], ["M9", 18.660, 71.280], ["M9", 18.660, 76.680], ["M9", 18.660, 82.080], ["M9", 24.660, 71.280], ["M9", 24.660, 76.680], ["M9", 24.660, 82.080], ["M9", 30.660, 71.280], ["M9", 30.660, 76.680], ["M9", 30.660, 82.080], ["M9", 84.660, 71.280], ["M9", 84.660, 76.680], ["M9", 84.660, 82.080], ["M9", 90.660, 71.280], ["M9", 90.660, 76.680], ["M9", 90.660, 82.080], ["M9", 96.660, 71.280], ["M9", 96.660, 76.680], ["M9", 96.660, 82.080], ["M9", 150.660, 71.280], ["M9", 150.660, 76.680], ["M9", 150.660, 82.080], ["M9", 156.660, 71.280], ["M9", 156.660, 76.680], ["M9", 156.660, 82.080], ["M9", 162.660, 71.280], ["M9", 162.660, 76.680], ["M9", 162.660, 82.080], ["M9", 216.660, 71.280], ["M9", 216.660, 76.680], ["M9", 216.660, 82.080], ["M9", 222.660, 71.280], ["M9", 222.660, 76.680], ["M9", 222.660, 82.080], ["M9", 54.660, 103.680], ["M9", 54.660, 109.080], ["M9", 54.660, 114.480], ["M9", 60.660, 103.680], ["M9", 60.660, 109.080], ["M9", 60.660, 114.480], ["M9", 114.660, 103.680], ["M9", 114.660, 109.080], ["M9", 114.660, 114.480], ["M9", 120.660, 103.680], ["M9", 120.660, 109.080], ["M9", 120.660, 114.480], ["M9", 126.660, 103.680], ["M9", 126.660, 109.080], ["M9", 126.660, 114.480], ["M9", 180.660, 103.680], ["M9", 180.660, 109.080], ["M9", 180.660, 114.480], ["M9", 186.660, 103.680], ["M9", 186.660, 109.080], ["M9", 186.660, 114.480], ["M9", 192.660, 103.680], ["M9", 192.660, 109.080], ["M9", 192.660, 114.480], ["M9", 18.660, 136.080], ["M9", 18.660, 141.480], ["M9", 18.660, 146.880], ["M9", 24.660, 136.080], ["M9", 24.660, 141.480], ["M9", 24.660, 146.880], ["M9", 30.660, 136.080], ["M9", 30.660, 141.480], ["M9", 30.660, 146.880], ["M9", 84.660, 136.080], ["M9", 84.660, 141.480], ["M9", 84.660, 146.880], ["M9", 90.660, 136.080], ["M9", 90.660, 141.480], ["M9", 90.660, 146.880], ["M9", 96.660, 136.080], ["M9", 96.660, 141.480], ["M9", 96.660, 146.880], ["M9", 150.660, 136.080], ["M9", 150.660, 141.480], ["M9", 150.660, 146.880], ["M9", 156.660, 136.080], ["M9", 156.660, 141.480], ["M9", 156.660, 146.880], ["M9", 162.660, 136.080], ["M9", 162.660, 141.480], ["M9", 162.660, 146.880], ["M9", 216.660, 136.080], ["M9", 216.660, 141.480], ["M9", 216.660, 146.880], ["M9", 222.660, 136.080], ["M9", 222.660, 141.480], ["M9", 222.660, 146.880]]
sources.VSS = [["M9", 51.660, 6.480], ["M9", 51.660, 11.880], ["M9", 51.660, 17.280], ["M9", 57.660, 6.480], ["M9", 57.660, 11.880], ["M9", 57.660, 17.280], ["M9", 63.660, 6.480], ["M9", 63.660, 11.880], ["M9", 63.660, 17.280], ["M9", 117.660, 6.480], ["M9", 117.660, 11.880], ["M9", 117.660, 17.280], ["M9", 123.660, 6.480], ["M9", 123.660, 11.880], ["M9", 123.660, 17.280], ["M9", 129.660, 6.480], ["M9", 129.660, 11.880], ["M9", 129.660, 17.280], ["M9", 183.660, 6.480], ["M9", 183.660, 11.880], ["M9", 183.660, 17.280], ["M9", 189.660, 6.480], ["M9", 189.660, 11.880], ["M9", 189.660, 17.280], ["M9", 21.660, 38.880], ["M9", 21.660, 44.280], ["M9", 21.660, 49.680], ["M9", 27.660, 38.880], ["M9", 27.660, 44.280], ["M9", 27.660, 49.680], ["M9", 87.660, 38.880], ["M9", 87.660, 44.280], ["M9", 87.660, 49.680], ["M9", 93.660, 38.880], ["M9", 93.660, 44.280], ["M9", 93.660, 49.680], ["M9", 147.660, 38.880], ["M9", 147.660, 44.280], ["M9", 147.660, 49.680], ["M9", 153.660, 38.880], ["M9", 153.660, 44.280], ["M9", 153.660, 49.680], ["M9", 159.660, 38.880], ["M9", 159.660, 44.280], ["M9", 159.660, 49.680], ["M9", 213.660, 38.880], ["M9", 213.660, 44.280], ["M9", 213.660, 49.680], ["M9", 219.660, 38.880], ["M9", 219.660, 44.280], ["M9", 219.660, 49.680], ["M9", 225.660, 38.880], ["M9", 225.660, 44.280], ["M9", 225.660, 49.680], ["M9", 51.660, 71.280], ["M9", 51.660, 76.680], ["M9", 51.660, 82.080], ["M9", 57.660, 71.280], ["M9", 57.660, 76.680], ["M9", 57.660, 82.080], ["M9", 63.660, 71.280], ["M9", 63.660, 76.680], ["M9", 63.660, 82.080], ["M9", 117.660, 71.280], ["M9", 117.660, 76.680], ["M9", 117.660, 82.080], ["M9", 123.660, 71.280], ["M9", 123.660, 76.680], ["M9", 123.660, 82.080], ["M9", 129.660, 71.280], ["M9", 129.660, 76.680], ["M9", 129.660, 82.080], ["M9", 183.660, 71.280], ["M9", 183.660, 76.680], ["M9", 183.660, 82.080], ["M9", 189.660, 71.280], ["M9", 189.660, 76.680], ["M9", 189.660, 82.080], ["M9", 21.660, 103.680], ["M9", 21.660, 109.080], ["M9", 21.660, 114.480], ["M9", 27.660, 103.680], ["M9", 27.660, 109.080], ["M9", 27.660, 114.480], ["M9", 87.660, 103.680], ["M9", 87.660, 109.080], ["M9", 87.660, 114.480], ["M9", 93.660, 103.680], ["M9", 93.660, 109.080], ["M9", 93.660, 114.480], ["M9", 147.660, 103.680], ["M9", 147.660, 109.080], ["M9", 147.660, 114.480], ["M9", 153.660, 103.680], ["M9", 153.660, 109.080], ["M9", 153.660, 114.480], ["M9", 159.660, 103.680], ["M9", 159.660, 109.080], ["M9", 159.660, 114.480], ["M9", 213.660, 103.680], ["M9", 213.660, 109.080], ["M9", 213.660, 114.480], ["M9", 219.660, 103.680], ["M9", 219.660, 109.080], ["M9", 219.660, 114.480], ["M9", 225.660, 103.680], ["M9", 225.660, 109.080], ["M9", 225.660, 114.480], ["M9", 51.660, 136.080], ["M9", 51.660, 141.480], ["M9", 51.660, 146.880], ["M9", 57.660, 136.080], ["M9", 57.660, 141.480], ["M9", 57.660, 146.880], ["M9", 63.660, 136.080], ["M9", 63.660, 141.480], ["M9", 63.660, 146.880], ["M9", 117.660, 136.080], ["M9", 117.660, 141.480], ["M9", 117.660, 146.880], ["M9", 123.660, 136.080], ["M9", 123.660, 141.480], ["M9", 123.660, 146.880], ["M9", 129.660, 136.080], ["M9", 129.660, 141.480], ["M9", 129.660, 146.880], ["M9", 183.660, 136.080], ["M9", 183.660, 141.480], ["M9", 183.660, 146.880], ["M9", 189.660, 136.080], ["M9", 189.660, 141.480], ["M9", 189.660, 146.880]]
