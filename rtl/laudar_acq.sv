// Burst acquisition engine for one channelizer band of the return link.
module laudar_acq #(
  parameter int FFT_BUTTERFLIES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [9:0]   s_axis_tuser,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,

  input  logic [63:0]  desc_data,
  input  logic         desc_valid,
  output logic         desc_ready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic             rst;
  logic             rst_early;
  logic             reg_rst;

  // REGISTER FILE
  logic             req_level;
  logic             hold_we;
  logic [7:0]       hold_addr;
  logic [31:0]      hold_wdata;
  logic             ack_level;
  logic [31:0]      rdata_hold;
  logic             err_hold;
  logic             enable;
  logic [63:0]      uw;
  logic [31:0]      pilot;
  logic [31:0]      corr_threshold;
  logic [31:0]      peak_threshold;
  logic [143:0]     layouts;
  logic             busy;
  logic [3:0]       queue_used;
  logic [3:0]       buffers_used;
  logic             cnt_dropped;
  logic             cnt_error_header;
  logic             cnt_ok_header;

  // QUEUE VIEW AND WINDOW EVENTS
  logic [7:0]       entry_waiting;
  logic [7:0]       entry_valid;
  logic [7:0][5:0]  entry_carrier;
  logic [7:0][3:0]  entry_tag;
  logic [7:0][9:0]  entry_length;
  logic [7:0][7:0]  entry_older;
  logic [3:0]       buffer_free;
  logic             event_bind;
  logic             event_answer;
  logic [7:0]       event_entry;
  logic [2:0]       event_status;
  logic [7:0]       event_missed;
  logic             event_full;
  logic             event_short;
  logic [1:0]       event_buf;

  // SAMPLE BUFFERS
  logic             ing_wr_en;
  logic [1:0]       ing_wr_buf;
  logic [7:0]       ing_wr_addr;
  logic [127:0]     ing_wr_data;
  logic             cor_rd_en;
  logic [1:0]       cor_rd_buf;
  logic [7:0]       cor_rd_addr;
  logic [127:0]     cor_rd_data;
  logic             pil_rd_en;
  logic [1:0]       pil_rd_buf;
  logic [7:0]       pil_rd_addr;
  logic [127:0]     pil_rd_data;
  logic             egr_rd_en;
  logic [1:0]       egr_rd_buf;
  logic [7:0]       egr_rd_addr;
  logic [127:0]     egr_rd_data;

  // CORRELATOR
  logic             cor_start;
  logic [1:0]       cor_start_buf;
  logic             cor_done;
  logic [6:0]       cor_tau;
  logic [31:0]      cor_power;

  // PILOT UNIT AND FRAME
  logic             pil_start;
  logic [1:0]       pil_start_buf;
  logic             pil_start_slot;
  logic [6:0]       pil_tau;
  logic [5:0]       pil_p1;
  logic [5:0]       pil_p2;
  logic [5:0]       pil_p3;
  logic             pil_done;
  logic             fr_we;
  logic             fr_slot;
  logic [3:0]       fr_index;
  logic [39:0]      fr_data;
  logic             fr_pos_we;
  logic [5:0]       fr_p1;
  logic [5:0]       fr_p2;
  logic [5:0]       fr_p3;
  logic [399:0]     slot0_points;
  logic [17:0]      slot0_p;
  logic [399:0]     slot1_points;
  logic [17:0]      slot1_p;

  // FFT AND INTERPOLATOR
  logic             fft_start;
  logic             fft_start_slot;
  logic             fft_done;
  logic [7:0]       fft_peak_bin;
  logic [31:0]      fft_peak_power;
  logic [31:0]      fft_low_power;
  logic [31:0]      fft_high_power;
  logic             int_start;
  logic             int_done;
  logic [15:0]      int_freq;

  // EGRESS
  logic             ans_valid;
  logic [127:0]     ans_header;
  logic             ans_data;
  logic [1:0]       ans_buf;
  logic [6:0]       ans_tau;
  logic [9:0]       ans_nsym;
  logic [5:0]       ans_p1;
  logic [5:0]       ans_p2;
  logic [5:0]       ans_p3;
  logic             ans_take;
  logic             egr_done;
  logic [1:0]       egr_done_buf;
  logic             egr_header_sent;
  logic             egr_header_ok;
  logic             egr_busy;

  // RESET SYNCHRONIZERS
  // The compute reset outlasts the register port's acknowledge-to-request
  // drop, so a transfer completed just before it is never performed twice.
  acq_reset_sync #(
    .STRETCH (24)
  ) u_reset_sync (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst),
    .rst_early (rst_early)
  );

  acq_reset_sync #(
    .STRETCH (8)
  ) u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_pin (reg_rst_n),
    .scan_mode (scan_mode),
    .rst       (reg_rst),
    .rst_early ()
  );

  // REGISTER PORT
  acq_reg_port u_reg_port (
    .reg_clk         (reg_clk),
    .reg_rst         (reg_rst),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .req_level       (req_level),
    .hold_we         (hold_we),
    .hold_addr       (hold_addr),
    .hold_wdata      (hold_wdata),
    .ack_level_async (ack_level),
    .rdata_hold      (rdata_hold),
    .err_hold        (err_hold)
  );

  acq_regfile u_regfile (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .req_level_async  (req_level),
    .hold_we          (hold_we),
    .hold_addr        (hold_addr),
    .hold_wdata       (hold_wdata),
    .ack_level        (ack_level),
    .rdata_hold       (rdata_hold),
    .err_hold         (err_hold),
    .busy             (busy),
    .queue_used       (queue_used),
    .buffers_used     (buffers_used),
    .cnt_dropped      (cnt_dropped),
    .cnt_error_header (cnt_error_header),
    .cnt_ok_header    (cnt_ok_header),
    .enable           (enable),
    .uw               (uw),
    .pilot            (pilot),
    .corr_threshold   (corr_threshold),
    .peak_threshold   (peak_threshold),
    .layouts          (layouts)
  );

  // INGRESS
  acq_ingress u_ingress (
    .clk           (clk),
    .rst           (rst),
    .rst_early     (rst_early),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .entry_waiting (entry_waiting),
    .entry_valid   (entry_valid),
    .entry_carrier (entry_carrier),
    .entry_tag     (entry_tag),
    .entry_length  (entry_length),
    .entry_older   (entry_older),
    .buffer_free   (buffer_free),
    .event_bind    (event_bind),
    .event_answer  (event_answer),
    .event_entry   (event_entry),
    .event_status  (event_status),
    .event_missed  (event_missed),
    .event_full    (event_full),
    .event_short   (event_short),
    .event_buf     (event_buf),
    .beat_dropped  (cnt_dropped),
    .ing_wr_en     (ing_wr_en),
    .ing_wr_buf    (ing_wr_buf),
    .ing_wr_addr   (ing_wr_addr),
    .ing_wr_data   (ing_wr_data)
  );

  // SCHEDULER
  acq_scheduler u_scheduler (
    .clk              (clk),
    .rst              (rst),
    .rst_early        (rst_early),
    .enable           (enable),
    .layouts          (layouts),
    .corr_threshold   (corr_threshold),
    .peak_threshold   (peak_threshold),
    .desc_data        (desc_data),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .entry_waiting    (entry_waiting),
    .entry_valid      (entry_valid),
    .entry_carrier    (entry_carrier),
    .entry_tag        (entry_tag),
    .entry_length     (entry_length),
    .entry_older      (entry_older),
    .buffer_free      (buffer_free),
    .event_bind       (event_bind),
    .event_answer     (event_answer),
    .event_entry      (event_entry),
    .event_status     (event_status),
    .event_missed     (event_missed),
    .event_full       (event_full),
    .event_short      (event_short),
    .event_buf        (event_buf),
    .cor_start        (cor_start),
    .cor_start_buf    (cor_start_buf),
    .cor_done         (cor_done),
    .cor_tau          (cor_tau),
    .cor_power        (cor_power),
    .pil_start        (pil_start),
    .pil_start_buf    (pil_start_buf),
    .pil_start_slot   (pil_start_slot),
    .pil_tau          (pil_tau),
    .pil_p1           (pil_p1),
    .pil_p2           (pil_p2),
    .pil_p3           (pil_p3),
    .pil_done         (pil_done),
    .fft_start        (fft_start),
    .fft_start_slot   (fft_start_slot),
    .fft_done         (fft_done),
    .fft_peak_power   (fft_peak_power),
    .int_start        (int_start),
    .int_done         (int_done),
    .int_freq         (int_freq),
    .ans_valid        (ans_valid),
    .ans_header       (ans_header),
    .ans_data         (ans_data),
    .ans_buf          (ans_buf),
    .ans_tau          (ans_tau),
    .ans_nsym         (ans_nsym),
    .ans_p1           (ans_p1),
    .ans_p2           (ans_p2),
    .ans_p3           (ans_p3),
    .ans_take         (ans_take),
    .egr_done         (egr_done),
    .egr_done_buf     (egr_done_buf),
    .egr_header_sent  (egr_header_sent),
    .egr_header_ok    (egr_header_ok),
    .egr_busy         (egr_busy),
    .busy             (busy),
    .queue_used       (queue_used),
    .buffers_used     (buffers_used),
    .cnt_error_header (cnt_error_header),
    .cnt_ok_header    (cnt_ok_header)
  );

  // SAMPLE BUFFERS
  acq_buffer_port u_buffer_port (
    .clk         (clk),
    .ing_wr_en   (ing_wr_en),
    .ing_wr_buf  (ing_wr_buf),
    .ing_wr_addr (ing_wr_addr),
    .ing_wr_data (ing_wr_data),
    .cor_rd_en   (cor_rd_en),
    .cor_rd_buf  (cor_rd_buf),
    .cor_rd_addr (cor_rd_addr),
    .cor_rd_data (cor_rd_data),
    .pil_rd_en   (pil_rd_en),
    .pil_rd_buf  (pil_rd_buf),
    .pil_rd_addr (pil_rd_addr),
    .pil_rd_data (pil_rd_data),
    .egr_rd_en   (egr_rd_en),
    .egr_rd_buf  (egr_rd_buf),
    .egr_rd_addr (egr_rd_addr),
    .egr_rd_data (egr_rd_data)
  );

  // CORRELATOR
  acq_correlator u_correlator (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (cor_start),
    .start_buf   (cor_start_buf),
    .uw          (uw),
    .busy        (),
    .done        (cor_done),
    .tau         (cor_tau),
    .power       (cor_power),
    .cor_rd_en   (cor_rd_en),
    .cor_rd_buf  (cor_rd_buf),
    .cor_rd_addr (cor_rd_addr),
    .cor_rd_data (cor_rd_data)
  );

  // PILOT UNIT
  acq_pilot u_pilot (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (pil_start),
    .start_buf   (pil_start_buf),
    .start_slot  (pil_start_slot),
    .tau         (pil_tau),
    .uw          (uw),
    .pilot       (pilot),
    .p1          (pil_p1),
    .p2          (pil_p2),
    .p3          (pil_p3),
    .busy        (),
    .done        (pil_done),
    .fr_we       (fr_we),
    .fr_slot     (fr_slot),
    .fr_index    (fr_index),
    .fr_data     (fr_data),
    .fr_pos_we   (fr_pos_we),
    .fr_p1       (fr_p1),
    .fr_p2       (fr_p2),
    .fr_p3       (fr_p3),
    .pil_rd_en   (pil_rd_en),
    .pil_rd_buf  (pil_rd_buf),
    .pil_rd_addr (pil_rd_addr),
    .pil_rd_data (pil_rd_data)
  );

  acq_frame u_frame (
    .clk          (clk),
    .fr_we        (fr_we),
    .fr_slot      (fr_slot),
    .fr_index     (fr_index),
    .fr_data      (fr_data),
    .fr_pos_we    (fr_pos_we),
    .fr_p1        (fr_p1),
    .fr_p2        (fr_p2),
    .fr_p3        (fr_p3),
    .slot0_points (slot0_points),
    .slot0_p      (slot0_p),
    .slot1_points (slot1_points),
    .slot1_p      (slot1_p)
  );

  // FFT
  acq_fft #(
    .BUTTERFLIES (FFT_BUTTERFLIES)
  ) u_fft (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (fft_start),
    .start_slot   (fft_start_slot),
    .slot0_points (slot0_points),
    .slot0_p      (slot0_p),
    .slot1_points (slot1_points),
    .slot1_p      (slot1_p),
    .busy         (),
    .done         (fft_done),
    .peak_bin     (fft_peak_bin),
    .peak_power   (fft_peak_power),
    .low_power    (fft_low_power),
    .high_power   (fft_high_power)
  );

  // INTERPOLATOR
  acq_interp u_interp (
    .clk        (clk),
    .rst        (rst),
    .start      (int_start),
    .peak_bin   (fft_peak_bin),
    .peak_power (fft_peak_power),
    .low_power  (fft_low_power),
    .high_power (fft_high_power),
    .busy       (),
    .done       (int_done),
    .freq       (int_freq)
  );

  // EGRESS
  acq_egress u_egress (
    .clk             (clk),
    .rst             (rst),
    .rst_early       (rst_early),
    .ans_valid       (ans_valid),
    .ans_header      (ans_header),
    .ans_data        (ans_data),
    .ans_buf         (ans_buf),
    .ans_tau         (ans_tau),
    .ans_nsym        (ans_nsym),
    .ans_p1          (ans_p1),
    .ans_p2          (ans_p2),
    .ans_p3          (ans_p3),
    .ans_take        (ans_take),
    .egr_done        (egr_done),
    .egr_done_buf    (egr_done_buf),
    .egr_header_sent (egr_header_sent),
    .egr_header_ok   (egr_header_ok),
    .egr_busy        (egr_busy),
    .egr_rd_en       (egr_rd_en),
    .egr_rd_buf      (egr_rd_buf),
    .egr_rd_addr     (egr_rd_addr),
    .egr_rd_data     (egr_rd_data),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser)
  );

  // SCAN
  // The chains are stitched after placement, so scan_in has no load here.
  assign scan_out = '0;

endmodule
