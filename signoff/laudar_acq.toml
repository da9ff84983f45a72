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

[[retimed]]
registers = [
  "ans_header[77]",
  "ans_header[79]",
  "ing_wr_buf[0]",
  "ing_wr_buf[1]",
  "int_freq[13]",
  "int_freq[15]",
  "u_correlator.u_power.im_cc[0]",
  "u_correlator.u_power.re_cc[0]",
  "u_egress.packet_setup",
  "u_egress.segment_first[16]",
  "u_egress.segment_first[17]",
  "u_egress.segment_first[24]",
  "u_egress.segment_first[25]",
  "u_egress.segment_first[8]",
  "u_egress.segment_first[9]",
  "u_egress.segment_last[16]",
  "u_egress.segment_last[17]",
  "u_egress.segment_last[8]",
  "u_egress.segment_last[9]",
  "u_egress.segment_mask[0]",
  "u_egress.segment_mask[1]",
  "u_egress.segment_mask[2]",
  "u_egress.segment_mask[3]",
  "u_fft.frame_st0_hit[10]",
  "u_fft.frame_st0_hit[11]",
  "u_fft.frame_st0_hit[12]",
  "u_fft.frame_st0_hit[13]",
  "u_fft.frame_st0_hit[14]",
  "u_fft.frame_st0_hit[15]",
  "u_fft.frame_st0_hit[16]",
  "u_fft.frame_st0_hit[17]",
  "u_fft.frame_st0_hit[18]",
  "u_fft.frame_st0_hit[19]",
  "u_fft.g_butterfly[0].u_butterfly.bf_st1_digit_wi[12]",
  "u_fft.g_butterfly[0].u_butterfly.bf_st1_digit_wi[13]",
  "u_fft.g_butterfly[0].u_butterfly.bf_st1_digit_wi[14]",
  "u_fft.g_butterfly[0].u_butterfly.bf_st1_digit_wr[12]",
  "u_fft.g_butterfly[0].u_butterfly.bf_st1_digit_wr[13]",
  "u_fft.g_butterfly[0].u_butterfly.bf_st1_digit_wr[14]",
  "u_fft.g_butterfly[0].u_butterfly.bf_st3_pair_c[35]",
  "u_fft.g_butterfly[0].u_butterfly.bf_st3_pair_c[71]",
  "u_fft.g_butterfly[0].u_butterfly.bf_st3_pair_c[107]",
  "u_fft.g_butterfly[0].u_butterfly.bf_st3_pair_c[143]",
  "u_fft.g_butterfly[0].u_butterfly.bf_st3_pair_s[72]",
  "u_fft.g_butterfly[0].u_butterfly.bf_st3_pair_s[73]",
  "u_fft.g_butterfly[0].u_butterfly.bf_st3_pair_s[108]",
  "u_fft.g_butterfly[0].u_butterfly.bf_st3_pair_s[109]",
  "u_fft.g_butterfly[0].u_butterfly.bf_st4_tie[0]",
  "u_fft.g_butterfly[0].u_butterfly.bf_st4_tie[1]",
  "u_fft.g_butterfly[0].u_butterfly.bf_st4_tie[2]",
  "u_fft.g_butterfly[0].u_butterfly.bf_st4_tie[3]",
  "u_fft.power_st1_rows[126]",
  "u_fft.power_st1_rows[127]",
  "u_fft.power_st1_rows[190]",
  "u_fft.power_st1_rows[30]",
  "u_fft.power_st1_rows[31]",
  "u_fft.power_st1_rows[94]",
  "u_fft.power_st2_carry[0]",
  "u_fft.power_st2_carry[1]",
  "u_fft.power_st2_high_c[16]",
  "u_fft.power_st2_high_c[17]",
  "u_fft.power_st2_high_c[18]",
  "u_fft.power_st2_high_c[19]",
  "u_fft.power_st2_high_c[20]",
  "u_fft.power_st2_high_c[21]",
  "u_fft.power_st2_high_c[22]",
  "u_fft.power_st2_high_c[23]",
  "u_fft.power_st2_high_c[24]",
  "u_fft.power_st2_high_c[25]",
  "u_fft.power_st2_high_c[26]",
  "u_fft.power_st2_high_c[27]",
  "u_fft.power_st2_high_c[28]",
  "u_fft.power_st2_high_c[29]",
  "u_fft.power_st2_high_c[30]",
  "u_fft.power_st2_high_c[31]",
  "u_fft.power_st2_high_s[16]",
  "u_fft.power_st2_high_s[17]",
  "u_fft.power_st2_high_s[18]",
  "u_fft.power_st2_high_s[19]",
  "u_fft.power_st2_high_s[20]",
  "u_fft.power_st2_high_s[21]",
  "u_fft.power_st2_high_s[22]",
  "u_fft.power_st2_high_s[23]",
  "u_fft.power_st2_high_s[24]",
  "u_fft.power_st2_high_s[25]",
  "u_fft.power_st2_high_s[26]",
  "u_fft.power_st2_high_s[27]",
  "u_fft.power_st2_high_s[28]",
  "u_fft.power_st2_high_s[29]",
  "u_fft.power_st2_high_s[30]",
  "u_fft.power_st2_high_s[31]",
  "u_fft.power_st2_low[22]",
  "u_fft.power_st2_low[23]",
  "u_fft.power_st2_low[24]",
  "u_fft.power_st2_low[25]",
  "u_fft.power_st2_low[26]",
  "u_fft.power_st2_low[27]",
  "u_fft.power_st2_low[28]",
  "u_fft.power_st2_low[29]",
  "u_fft.power_st2_low[30]",
  "u_fft.power_st2_low[31]",
  "u_fft.power_st3_power[38]",
  "u_fft.power_st3_power[39]",
  "u_fft.power_st3_power[40]",
  "u_fft.power_st3_power[41]",
  "u_fft.power_st3_power[42]",
  "u_fft.power_st3_power[43]",
  "u_fft.power_st3_power[44]",
  "u_fft.power_st3_power[45]",
  "u_fft.power_st3_power[46]",
  "u_fft.power_st3_power[47]",
  "u_fft.power_st3_power[48]",
  "u_fft.power_st3_power[49]",
  "u_fft.power_st3_power[50]",
  "u_fft.power_st3_power[51]",
  "u_fft.power_st3_power[52]",
  "u_fft.power_st3_power[53]",
  "u_fft.power_st3_power[54]",
  "u_fft.power_st3_power[55]",
  "u_fft.power_st3_power[56]",
  "u_fft.power_st3_power[57]",
  "u_fft.power_st3_power[58]",
  "u_fft.power_st3_power[59]",
  "u_fft.power_st3_power[60]",
  "u_fft.power_st3_power[61]",
  "u_fft.power_st3_power[62]",
  "u_fft.power_st3_power[63]",
  "u_ingress.forward_buf[0]",
  "u_ingress.forward_buf[1]",
  "u_scheduler.cor_owner[0]",
  "u_scheduler.entry_freq[109]",
  "u_scheduler.entry_freq[111]",
  "u_scheduler.entry_freq[125]",
  "u_scheduler.entry_freq[127]",
  "u_scheduler.entry_freq[13]",
  "u_scheduler.entry_freq[15]",
  "u_scheduler.entry_freq[29]",
  "u_scheduler.entry_freq[31]",
  "u_scheduler.entry_freq[45]",
  "u_scheduler.entry_freq[47]",
  "u_scheduler.entry_freq[61]",
  "u_scheduler.entry_freq[63]",
  "u_scheduler.entry_freq[77]",
  "u_scheduler.entry_freq[79]",
  "u_scheduler.entry_freq[93]",
  "u_scheduler.entry_freq[95]",
  "u_scheduler.pil_owner[0]",
]
reason = "synthesis merges registers that always hold the value of another register and removes those that hold a constant (duplicated Booth digits, carry-save pairs and power rows in the FFT, repeated owner and buffer fields, constant header and frequency bits), so these have no partner in the netlist and what they feed is compared over random cycles"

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
