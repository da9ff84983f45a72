// Compute-side register file with the far end of the register handshake.
module acq_regfile (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         req_level_async,
  input  logic         hold_we,
  input  logic [7:0]   hold_addr,
  input  logic [31:0]  hold_wdata,
  output logic         ack_level,
  output logic [31:0]  rdata_hold,
  output logic         err_hold,
  input  logic         busy,
  input  logic [3:0]   queue_used,
  input  logic [3:0]   buffers_used,
  input  logic         cnt_dropped,
  input  logic         cnt_error_header,
  input  logic         cnt_ok_header,
  output logic         enable,
  output logic [63:0]  uw,
  output logic [31:0]  pilot,
  output logic [31:0]  corr_threshold,
  output logic [31:0]  peak_threshold,
  output logic [143:0] layouts
);

  localparam logic [7:0] ADDR_CONTROL        = 8'h00;
  localparam logic [7:0] ADDR_STATUS         = 8'h01;
  localparam logic [7:0] ADDR_UW_LOW         = 8'h02;
  localparam logic [7:0] ADDR_UW_HIGH        = 8'h03;
  localparam logic [7:0] ADDR_PILOT          = 8'h04;
  localparam logic [7:0] ADDR_CORR_THRESHOLD = 8'h05;
  localparam logic [7:0] ADDR_PEAK_THRESHOLD = 8'h06;
  localparam logic [4:0] ADDR_LAYOUT_BASE    = 5'b00001;  // 0x08..0x0F
  localparam logic [7:0] ADDR_DROPPED_BEATS  = 8'h10;
  localparam logic [7:0] ADDR_ERROR_HEADERS  = 8'h11;
  localparam logic [7:0] ADDR_BURST_HEADERS  = 8'h12;

  logic             request_sync;
  logic             request_seen;
  logic             access_start;
  logic             access_valid;
  logic             access_done;
  logic             storage_write;
  logic             write_control;
  logic             write_uw_low;
  logic             write_uw_high;
  logic             write_pilot;
  logic             write_corr;
  logic             write_peak;
  logic [7:0]       write_layout;
  logic             write_now;

  logic             cap_we;
  logic [7:0]       cap_addr;
  logic [31:0]      cap_wdata;

  logic             select_control;
  logic             select_status;
  logic             select_uw_low;
  logic             select_uw_high;
  logic             select_pilot;
  logic             select_corr;
  logic             select_peak;
  logic             select_layout;
  logic             select_dropped;
  logic             select_error;
  logic             select_burst;
  logic             select_locked;
  logic             readable;
  logic             locked;
  logic [5:0]       new_p1;
  logic [5:0]       new_p2;
  logic [5:0]       new_p3;
  logic             layout_legal;
  logic             write_allowed;
  logic [31:0]      read_value;
  logic [17:0]      layout_selected;
  logic [31:0]      layout_read;
  logic [31:0]      status_read;

  logic             storage_clk;
  logic [31:0]      uw_low;
  logic [31:0]      uw_high;
  logic [7:0][17:0] layout_table;

  logic [31:0]      dropped_beats;
  logic [31:0]      error_headers;
  logic [31:0]      burst_headers;

  // REQUEST SYNCHRONIZER
  acq_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (req_level_async),
    .q   (request_sync)
  );

  assign access_start = request_sync & !request_seen;

  // HANDSHAKE
  // The access is decoded in the cycle after the capture, the write lands
  // one cycle later, and ack_level rises together with the write.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b0;
      access_valid <= 1'b0;
      access_done <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      request_seen <= request_sync;
      access_valid <= access_start;
      access_done <= access_valid;
      ack_level <= request_sync & (ack_level | access_done);
    end
  end

  // REQUEST CAPTURE
  // The holding registers of the register clock are stable from before
  // req_level rises until after ack_level falls, so they are sampled here
  // once, qualified by the synchronized request.
  always_ff @(posedge clk) begin
    if (access_start) begin
      cap_we <= hold_we;
      cap_addr <= hold_addr;
      cap_wdata <= hold_wdata;
    end
  end

  // ADDRESS DECODE
  assign select_control = cap_addr == ADDR_CONTROL;
  assign select_status = cap_addr == ADDR_STATUS;
  assign select_uw_low = cap_addr == ADDR_UW_LOW;
  assign select_uw_high = cap_addr == ADDR_UW_HIGH;
  assign select_pilot = cap_addr == ADDR_PILOT;
  assign select_corr = cap_addr == ADDR_CORR_THRESHOLD;
  assign select_peak = cap_addr == ADDR_PEAK_THRESHOLD;
  assign select_layout = cap_addr[7:3] == ADDR_LAYOUT_BASE;
  assign select_dropped = cap_addr == ADDR_DROPPED_BEATS;
  assign select_error = cap_addr == ADDR_ERROR_HEADERS;
  assign select_burst = cap_addr == ADDR_BURST_HEADERS;

  assign select_locked = select_uw_low | select_uw_high | select_pilot | select_corr | select_peak;
  assign readable = select_control | select_status | select_locked | select_layout | select_dropped | select_error | select_burst;

  // WRITE CHECKS
  assign locked = enable | busy;

  assign new_p1 = cap_wdata[5:0];
  assign new_p2 = cap_wdata[13:8];
  assign new_p3 = cap_wdata[21:16];
  assign layout_legal = (new_p1 >= 6'd4) & ({1'b0, new_p1} + 7'd2 <= {1'b0, new_p2}) & ({1'b0, new_p2} + 7'd2 <= {1'b0, new_p3}) & (new_p3 <= 6'd58);

  assign write_allowed = select_control | (select_locked & !locked) | (select_layout & !locked & layout_legal);

  // READ MULTIPLEXER
  assign layout_selected = layout_table[cap_addr[2:0]];
  assign layout_read = {10'd0, layout_selected[17:12], 2'd0, layout_selected[11:6], 2'd0, layout_selected[5:0]};
  assign status_read = {22'd0, buffers_used, queue_used, busy, enable};

  always_comb begin
    read_value = '0;
    if (select_control) begin
      read_value = {31'd0, enable};
    end
    if (select_status) begin
      read_value = status_read;
    end
    if (select_uw_low) begin
      read_value = uw_low;
    end
    if (select_uw_high) begin
      read_value = uw_high;
    end
    if (select_pilot) begin
      read_value = pilot;
    end
    if (select_corr) begin
      read_value = corr_threshold;
    end
    if (select_peak) begin
      read_value = peak_threshold;
    end
    if (select_layout) begin
      read_value = layout_read;
    end
    if (select_dropped) begin
      read_value = dropped_beats;
    end
    if (select_error) begin
      read_value = error_headers;
    end
    if (select_burst) begin
      read_value = burst_headers;
    end
  end

  // ACCESS RESULT
  always_ff @(posedge clk) begin
    if (access_valid) begin
      rdata_hold <= cap_we ? 32'd0 : read_value;
      err_hold <= cap_we ? !write_allowed : !readable;
    end
  end

  // WRITE STROBES
  // Registered one-hot, so the wide storage enables start at a flop.
  assign write_now = access_valid & cap_we & write_allowed;

  always_ff @(posedge clk) begin
    if (rst) begin
      storage_write <= 1'b0;
      write_control <= 1'b0;
      write_uw_low <= 1'b0;
      write_uw_high <= 1'b0;
      write_pilot <= 1'b0;
      write_corr <= 1'b0;
      write_peak <= 1'b0;
      write_layout <= '0;
    end else begin
      storage_write <= write_now;
      write_control <= write_now & select_control;
      write_uw_low <= write_now & select_uw_low;
      write_uw_high <= write_now & select_uw_high;
      write_pilot <= write_now & select_pilot;
      write_corr <= write_now & select_corr;
      write_peak <= write_now & select_peak;
      for (int i = 0; i < 8; i++) begin
        write_layout[i] <= write_now & select_layout & (cap_addr[2:0] == i[2:0]);
      end
    end
  end

  // CONFIGURATION STORAGE
  // The gate also opens during rst, because a synchronous reset needs clock
  // edges to reach the flops behind it.
  acq_clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (storage_write | rst),
    .test_enable (scan_en),
    .gclk        (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (rst) begin
      enable <= 1'b0;
      uw_low <= '0;
      uw_high <= '0;
      pilot <= '0;
      corr_threshold <= '0;
      peak_threshold <= '0;
      layout_table <= '0;
    end else begin
      if (write_control) begin
        enable <= cap_wdata[0];
      end
      if (write_uw_low) begin
        uw_low <= cap_wdata;
      end
      if (write_uw_high) begin
        uw_high <= cap_wdata;
      end
      if (write_pilot) begin
        pilot <= cap_wdata;
      end
      if (write_corr) begin
        corr_threshold <= cap_wdata;
      end
      if (write_peak) begin
        peak_threshold <= cap_wdata;
      end
      for (int i = 0; i < 8; i++) begin
        if (write_layout[i]) begin
          layout_table[i] <= {cap_wdata[21:16], cap_wdata[13:8], cap_wdata[5:0]};
        end
      end
    end
  end

  assign uw = {uw_high, uw_low};
  assign layouts = layout_table;

  // EVENT COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_beats <= '0;
    end else if (cnt_dropped) begin
      dropped_beats <= dropped_beats + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_headers <= '0;
    end else if (cnt_error_header) begin
      error_headers <= error_headers + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_headers <= '0;
    end else if (cnt_ok_header) begin
      burst_headers <= burst_headers + 32'd1;
    end
  end

endmodule
