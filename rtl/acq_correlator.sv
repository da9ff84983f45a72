// Unique-word correlator that finds the burst timing over lags -32 to +32.
module acq_correlator (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [1:0]   start_buf,
  input  logic [63:0]  uw,
  output logic         busy,
  output logic         done,
  output logic [6:0]   tau,
  output logic [31:0]  power,
  output logic         cor_rd_en,
  output logic [1:0]   cor_rd_buf,
  output logic [7:0]   cor_rd_addr,
  input  logic [127:0] cor_rd_data
);

  localparam int TAPS = 32;
  localparam logic [6:0] LAG_FIRST = 7'h60;  // -32
  localparam logic [6:0] LAG_LAST = 7'd32;

  logic         gclk;

  logic         read_active;
  logic [6:0]   read_step;
  logic [2:0]   read_delay;
  logic [63:0]  coef;

  logic [127:0] word_samples;
  logic [3:0]   word_flags;
  logic [6:0]   feed_index;
  logic [15:0]  feed_i;
  logic [15:0]  feed_q;
  logic [15:0]  clip_i;
  logic [15:0]  clip_q;

  logic [16:0]  corr_sample_s;
  logic [16:0]  corr_sample_d;
  logic         corr_valid;
  logic [6:0]   corr_index;

  logic [21:0]  tap_sum_re [TAPS];
  logic [21:0]  tap_sum_im [TAPS];
  logic [21:0]  tap_chain_re [TAPS + 1];
  logic [21:0]  tap_chain_im [TAPS + 1];

  logic         lag_valid;
  logic [6:0]   lag_tau;

  logic         power_valid;
  logic [6:0]   power_tau;
  logic [31:0]  power_value;

  // CLOCK GATE
  acq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | start | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // CONTROL
  always_ff @(posedge gclk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      coef <= uw;
      cor_rd_buf <= start_buf;
    end
  end

  // BUFFER READS
  // Words 0 to 31 are read one every four cycles, so the samples leave the
  // word register back to back.
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_active <= 1'b0;
      cor_rd_en <= 1'b0;
    end else if (start) begin
      read_active <= 1'b1;
      cor_rd_en <= 1'b1;
    end else begin
      read_active <= read_active && read_step != 7'd123;
      cor_rd_en <= read_active && read_step[1:0] == 2'd3;
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      read_step <= 7'd0;
      cor_rd_addr <= 8'd0;
    end else begin
      read_step <= read_step + 7'd1;
      if (cor_rd_en) begin
        cor_rd_addr <= cor_rd_addr + 8'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_delay <= 3'd0;
    end else begin
      read_delay <= {read_delay[1:0], cor_rd_en};
    end
  end

  // SAMPLE FEED
  always_ff @(posedge gclk) begin
    if (read_delay[2]) begin
      word_samples <= cor_rd_data;
    end else begin
      word_samples <= {32'd0, word_samples[127:32]};
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      word_flags <= 4'd0;
    end else if (read_delay[2]) begin
      word_flags <= 4'b1111;
    end else begin
      word_flags <= {1'b0, word_flags[3:1]};
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      feed_index <= 7'd0;
    end else if (word_flags[0]) begin
      feed_index <= feed_index + 7'd1;
    end
  end

  // CLIP AND PRE-ADD
  // -32768 is clipped to -32767 so that no tap sum reaches +2^21.
  assign feed_i = word_samples[15:0];
  assign feed_q = word_samples[31:16];
  assign clip_i = {feed_i[15:1], feed_i[0] | (feed_i == 16'h8000)};
  assign clip_q = {feed_q[15:1], feed_q[0] | (feed_q == 16'h8000)};

  // SAMPLE BROADCAST
  // corr_sample_s and corr_sample_d drive all 32 taps and are cloned after
  // placement.
  always_ff @(posedge gclk) begin
    corr_sample_s <= {clip_i[15], clip_i} + {clip_q[15], clip_q};
    corr_sample_d <= {clip_i[15], clip_i} - {clip_q[15], clip_q};
    corr_index <= feed_index;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= word_flags[0];
    end
  end

  // TAP CHAIN
  // Tap m holds h_m = conj(uw_{31-m}). Tap 31 starts the chain and tap 0
  // gives the correlation of the sample just broadcast.
  assign tap_chain_re[TAPS] = 22'd0;
  assign tap_chain_im[TAPS] = 22'd0;

  for (genvar m = 0; m < TAPS; m++) begin : g_tap
    acq_corr_tap u_tap (
      .clk          (gclk),
      .code         (coef[2 * (TAPS - 1 - m) +: 2]),
      .sample_s     (corr_sample_s),
      .sample_d     (corr_sample_d),
      .chain_in_re  (tap_chain_re[m + 1]),
      .chain_in_im  (tap_chain_im[m + 1]),
      .sum_re       (tap_sum_re[m]),
      .sum_im       (tap_sum_im[m]),
      .chain_out_re (tap_chain_re[m]),
      .chain_out_im (tap_chain_im[m])
    );
  end

  // LAG OUTPUT
  // Samples 62 to 126 complete the lags -32 to +32.
  always_ff @(posedge gclk) begin
    if (rst) begin
      lag_valid <= 1'b0;
    end else begin
      lag_valid <= corr_valid && corr_index >= 7'd62 && corr_index <= 7'd126;
    end
  end

  always_ff @(posedge gclk) begin
    lag_tau <= corr_index - 7'd94;
  end

  // POWER
  acq_corr_power u_power (
    .clk       (gclk),
    .rst       (rst),
    .in_valid  (lag_valid),
    .in_tau    (lag_tau),
    .in_re     (tap_sum_re[0]),
    .in_im     (tap_sum_im[0]),
    .out_valid (power_valid),
    .out_tau   (power_tau),
    .out_power (power_value)
  );

  // PEAK SEARCH
  // A later lag replaces the best only when strictly larger, so ties keep the
  // lowest lag.
  always_ff @(posedge gclk) begin
    if (power_valid && (power_tau == LAG_FIRST || power_value > power)) begin
      power <= power_value;
      tau <= power_tau;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= power_valid && power_tau == LAG_LAST;
    end
  end

endmodule
