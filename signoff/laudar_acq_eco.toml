include = "signoff/laudar_acq.limits.toml"

# Release 1.2 is release 1.1 with a metal-only fix. The RTL and the bench
# are release 1.1's with the patches in eco/ applied, in a copy that
# 'make fix-source' writes.
design = "$fix/src/design.json"

# Gate-level runs, equivalence and extraction of some 75,000 cells take
# several times the default time-outs.
patience = 4

[vars]
fix = "build/laudar_acq/fix"
odb = "$fix/6_final.odb"
gds = "$fix/6_final.gds"

# The patched copy synthesized by the released synthesis script.
[files]
synth = "$fix/1_2_yosys.v"
odb = "$odb"
gds = "$gds"

# The fix rewires spare cells in metal. No cell is added, moved, resized or
# removed, and the ports, pins, outline and clock tree stay. Its own target
# is seven masks, M1 to M4 and V1 to V3, so every other layer is kept. The
# netlist and its logic change by design, so neither is kept.
[frozen]
start = "build/laudar_acq/spare/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the fix joins spare cells to the logic on M1 to M4 and V1 to V3 alone"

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
sources.VDD = [["M9", 6.660, 19.440], ["M9", 6.660, 24.840], ["M9", 6.660, 30.240], ["M9", 12.660, 19.440], ["M9", 12.660, 24.840], ["M9", 12.660, 30.240], ["M9", 72.660, 19.440], ["M9", 72.660, 24.840], ["M9", 72.660, 30.240], ["M9", 78.660, 19.440], ["M9", 78.660, 24.840], ["M9", 78.660, 30.240], ["M9", 132.660, 19.440], ["M9", 132.660, 24.840], ["M9", 132.660, 30.240], ["M9", 138.660, 19.440], ["M9", 138.660, 24.840], ["M9", 138.660, 30.240], ["M9", 144.660, 19.440], ["M9", 144.660, 24.840], ["M9", 144.660, 30.240], ["M9", 198.660, 19.440], ["M9", 198.660, 24.840], ["M9", 198.660, 30.240], ["M9", 204.660, 19.440], ["M9", 204.660, 24.840], ["M9", 204.660, 30.240], ["M9", 210.660, 19.440], ["M9", 210.660, 24.840], ["M9", 210.660, 30.240], ["M9", 36.660, 51.840], ["M9", 36.660, 57.240], ["M9", 36.660, 62.640], ["M9", 42.660, 51.840], ["M9", 42.660, 57.240], ["M9", 42.660, 62.640], ["M9", 48.660, 51.840], ["M9", 48.660, 57.240], ["M9", 48.660, 62.640], ["M9", 102.660, 51.840], ["M9", 102.660, 57.240], ["M9", 102.660, 62.640], ["M9", 108.660, 51.840], ["M9", 108.660, 57.240], ["M9", 108.660, 62.640], ["M9", 114.660, 51.840], ["M9", 114.660, 57.240], ["M9", 114.660, 62.640], ["M9", 168.660, 51.840], ["M9", 168.660, 57.240], ["M9", 168.660, 62.640], ["M9", 174.660, 51.840], ["M9", 174.660, 57.240], ["M9", 174.660, 62.640], ["M9", 6.660, 84.240], ["M9", 6.660, 89.640], ["M9", 6.660, 95.040], ["M9", 12.660, 84.240], ["M9", 12.660, 89.640], ["M9", 12.660, 95.040], ["M9", 72.660, 84.240], ["M9", 72.660, 89.640], ["M9", 72.660, 95.040], ["M9", 78.660, 84.240], ["M9", 78.660, 89.640], ["M9", 78.660, 95.040], ["M9", 132.660, 84.240], ["M9", 132.660, 89.640], ["M9", 132.660, 95.040], ["M9", 138.660, 84.240], ["M9", 138.660, 89.640], ["M9", 138.660, 95.040], ["M9", 144.660, 84.240], ["M9", 144.660, 89.640], ["M9", 144.660, 95.040], ["M9", 198.660, 84.240], ["M9", 198.660, 89.640], ["M9", 198.660, 95.040], ["M9", 204.660, 84.240], ["M9", 204.660, 89.640], ["M9", 204.660, 95.040], ["M9", 210.660, 84.240], ["M9", 210.660, 89.640], ["M9", 210.660, 95.040], ["M9", 36.660, 116.640], ["M9", 36.660, 122.040], ["M9", 36.660, 127.440], ["M9", 42.660, 116.640], ["M9", 42.660, 122.040], ["M9", 42.660, 127.440], ["M9", 48.660, 116.640], ["M9", 48.660, 122.040], ["M9", 48.660, 127.440], ["M9", 102.660, 116.640], ["M9", 102.660, 122.040], ["M9", 102.660, 127.440], ["M9", 108.660, 116.640], ["M9", 108.660, 122.040], ["M9", 108.660, 127.440], ["M9", 114.660, 116.640], ["M9", 114.660, 122.040], ["M9", 114.660, 127.440], ["M9", 168.660, 116.640], ["M9", 168.660, 122.040], ["M9", 168.660, 127.440], ["M9", 174.660, 116.640], ["M9", 174.660, 122.040], ["M9", 174.660, 127.440]]
sources.VSS = [["M9", 39.660, 19.440], ["M9", 39.660, 24.840], ["M9", 39.660, 30.240], ["M9", 45.660, 19.440], ["M9", 45.660, 24.840], ["M9", 45.660, 30.240], ["M9", 99.660, 19.440], ["M9", 99.660, 24.840], ["M9", 99.660, 30.240], ["M9", 105.660, 19.440], ["M9", 105.660, 24.840], ["M9", 105.660, 30.240], ["M9", 111.660, 19.440], ["M9", 111.660, 24.840], ["M9", 111.660, 30.240], ["M9", 165.660, 19.440], ["M9", 165.660, 24.840], ["M9", 165.660, 30.240], ["M9", 171.660, 19.440], ["M9", 171.660, 24.840], ["M9", 171.660, 30.240], ["M9", 177.660, 19.440], ["M9", 177.660, 24.840], ["M9", 177.660, 30.240], ["M9", 3.660, 51.840], ["M9", 3.660, 57.240], ["M9", 3.660, 62.640], ["M9", 9.660, 51.840], ["M9", 9.660, 57.240], ["M9", 9.660, 62.640], ["M9", 15.660, 51.840], ["M9", 15.660, 57.240], ["M9", 15.660, 62.640], ["M9", 69.660, 51.840], ["M9", 69.660, 57.240], ["M9", 69.660, 62.640], ["M9", 75.660, 51.840], ["M9", 75.660, 57.240], ["M9", 75.660, 62.640], ["M9", 81.660, 51.840], ["M9", 81.660, 57.240], ["M9", 81.660, 62.640], ["M9", 135.660, 51.840], ["M9", 135.660, 57.240], ["M9", 135.660, 62.640], ["M9", 141.660, 51.840], ["M9", 141.660, 57.240], ["M9", 141.660, 62.640], ["M9", 147.660, 51.840], ["M9", 147.660, 57.240], ["M9", 147.660, 62.640], ["M9", 201.660, 51.840], ["M9", 201.660, 57.240], ["M9", 201.660, 62.640], ["M9", 207.660, 51.840], ["M9", 207.660, 57.240], ["M9", 207.660, 62.640], ["M9", 39.660, 84.240], ["M9", 39.660, 89.640], ["M9", 39.660, 95.040], ["M9", 45.660, 84.240], ["M9", 45.660, 89.640], ["M9", 45.660, 95.040], ["M9", 99.660, 84.240], ["M9", 99.660, 89.640], ["M9", 99.660, 95.040], ["M9", 105.660, 84.240], ["M9", 105.660, 89.640], ["M9", 105.660, 95.040], ["M9", 111.660, 84.240], ["M9", 111.660, 89.640], ["M9", 111.660, 95.040], ["M9", 165.660, 84.240], ["M9", 165.660, 89.640], ["M9", 165.660, 95.040], ["M9", 171.660, 84.240], ["M9", 171.660, 89.640], ["M9", 171.660, 95.040], ["M9", 177.660, 84.240], ["M9", 177.660, 89.640], ["M9", 177.660, 95.040], ["M9", 3.660, 116.640], ["M9", 3.660, 122.040], ["M9", 3.660, 127.440], ["M9", 9.660, 116.640], ["M9", 9.660, 122.040], ["M9", 9.660, 127.440], ["M9", 15.660, 116.640], ["M9", 15.660, 122.040], ["M9", 15.660, 127.440], ["M9", 69.660, 116.640], ["M9", 69.660, 122.040], ["M9", 69.660, 127.440], ["M9", 75.660, 116.640], ["M9", 75.660, 122.040], ["M9", 75.660, 127.440], ["M9", 81.660, 116.640], ["M9", 81.660, 122.040], ["M9", 81.660, 127.440], ["M9", 135.660, 116.640], ["M9", 135.660, 122.040], ["M9", 135.660, 127.440], ["M9", 141.660, 116.640], ["M9", 141.660, 122.040], ["M9", 141.660, 127.440], ["M9", 147.660, 116.640], ["M9", 147.660, 122.040], ["M9", 147.660, 127.440], ["M9", 201.660, 116.640], ["M9", 201.660, 122.040], ["M9", 201.660, 127.440], ["M9", 207.660, 116.640], ["M9", 207.660, 122.040], ["M9", 207.660, 127.440]]
