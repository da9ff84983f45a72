`timescale 1ns / 1fs

module laudar_acq_probe_tb;

  // REGISTER MAP
  localparam logic [7:0] CONTROL        = 8'h00;
  localparam logic [7:0] STATUS         = 8'h01;
  localparam logic [7:0] UW_LOW         = 8'h02;
  localparam logic [7:0] UW_HIGH        = 8'h03;
  localparam logic [7:0] PILOT          = 8'h04;
  localparam logic [7:0] CORR_THRESHOLD = 8'h05;
  localparam logic [7:0] PEAK_THRESHOLD = 8'h06;
  localparam logic [7:0] LAYOUT0        = 8'h08;
  localparam logic [7:0] DROPPED_BEATS  = 8'h10;
  localparam logic [7:0] ERROR_HEADERS  = 8'h11;
  localparam logic [7:0] BURST_HEADERS  = 8'h12;

  localparam int READY_ON     = 0;
  localparam int READY_OFF    = 1;
  localparam int READY_EVERY  = 2;            // one stall cycle on every beat
  localparam int READY_RANDOM = 3;
  localparam int READY_EVERY2 = 4;            // two stall cycles on every beat

  localparam logic [31:0] UW_LOW_VALUE  = 32'h9C3A_E51B;
  localparam logic [31:0] UW_HIGH_VALUE = 32'h2D76_48F0;
  localparam logic [31:0] PILOT_VALUE   = 32'h63B1_0FD4;

  // CLOCKS AND PINS
  real period_ns = 0.889;
  real reg_period_ns = 4.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [9:0]   s_axis_tuser = '0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic [63:0]  desc_data = '0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic [15:0]  scan_out;

  laudar_acq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .desc_data     (desc_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  int cycle = 0;
  int reg_cycle = 0;
  bit compute_reset_active = 1'b0;
  string test_name = "";
  int miss_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // The register clock starts off phase so that its edges drift against clk.
  initial begin
    #(0.37);
    forever begin
      #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk) cycle++;
  always @(posedge reg_clk) reg_cycle++;

  bit trace_register = 1'b0;
  always @(negedge reg_clk) begin
    if (trace_register)
      $display("reg cycle %0d (clk %0d): reg_rst_n=%b reg_req=%b reg_ack=%b reg_err=%b desc_ready=%b", reg_cycle, cycle,
               reg_rst_n, reg_req, reg_ack, reg_err, desc_ready);
  end

  // CHECK REPORTING
  function automatic void miss(string check, logic [127:0] expected, logic [127:0] observed);
    miss_count++;
    if (miss_count <= 12) begin
      $display("CHECK FAIL test=%s check=%s cycle=%0d expected=0x%0h observed=0x%0h", test_name, check, cycle,
               expected, observed);
    end
  endfunction

  function automatic void check_equal(string check, logic [127:0] expected, logic [127:0] observed);
    if (expected !== observed) miss(check, expected, observed);
  endfunction

  task automatic finish_bench();
    if (miss_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("misses: %0d", miss_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // BURSTS AND EXPECTED PACKETS
  class Burst;
    int carrier;
    int tag;
    int length;
    int layout_index;
    int p1, p2, p3;
    logic [31:0] stamp;
    logic [63:0] descriptor;
    logic [31:0] samples[$];
    int tau;
    logic [31:0] best_power;
    logic [127:0] data_beats[$];
    int status;
    bit answered;
    int header_cycle;
    int answer_order;
    logic [15:0] frequency;
    logic [31:0] peak;
  endclass

  Burst expected_list[$];
  Burst answered_list[$];
  logic [31:0] stamp_next = 32'h1000;
  logic [63:0] uw_code = {UW_HIGH_VALUE, UW_LOW_VALUE};
  logic [31:0] pilot_code = PILOT_VALUE;
  int layout_p1[8];
  int layout_p2[8];
  int layout_p3[8];

  function automatic logic [31:0] symbol_sample(logic [1:0] code, int amplitude);
    logic [15:0] i_part;
    logic [15:0] q_part;
    i_part = code[0] ? 16'(-amplitude) : 16'(amplitude);
    q_part = code[1] ? 16'(-amplitude) : 16'(amplitude);
    return {q_part, i_part};
  endfunction

  function automatic logic [31:0] random_sample(int amplitude);
    int i_value;
    int q_value;
    i_value = int'($urandom_range(2 * amplitude)) - amplitude;
    q_value = int'($urandom_range(2 * amplitude)) - amplitude;
    return {16'(q_value), 16'(i_value)};
  endfunction

  function automatic bit in_pilot(int k, int p1, int p2, int p3);
    return (k >= 8 * p1 && k < 8 * p1 + 16) || (k >= 8 * p2 && k < 8 * p2 + 16) || (k >= 8 * p3 && k < 8 * p3 + 16);
  endfunction

  // Correlator reference, section Correlation of the specification
  function automatic void correlate(Burst b);
    longint real_sum;
    longint imag_sum;
    longint square;
    longint i_value;
    longint q_value;
    longint s_value;
    longint d_value;
    logic [31:0] x;
    logic [43:0] square_bits;
    logic [31:0] power;
    logic [1:0] code;
    bit first;
    first = 1'b1;
    b.tau = -32;
    b.best_power = 0;
    for (int tau = -32; tau <= 32; tau++) begin
      real_sum = 0;
      imag_sum = 0;
      for (int k = 0; k < 32; k++) begin
        x = b.samples[32 + 2 * k + tau];
        i_value = longint'($signed(x[15:0]));
        q_value = longint'($signed(x[31:16]));
        if (i_value == -32768) i_value = -32767;
        if (q_value == -32768) q_value = -32767;
        s_value = i_value + q_value;
        d_value = i_value - q_value;
        code = uw_code[2*k+:2];
        case (code)
          2'b00: begin real_sum += s_value; imag_sum -= d_value; end
          2'b01: begin real_sum -= d_value; imag_sum -= s_value; end
          2'b10: begin real_sum += d_value; imag_sum += s_value; end
          default: begin real_sum -= s_value; imag_sum += d_value; end
        endcase
      end
      square = real_sum * real_sum + imag_sum * imag_sum;
      square_bits = square[43:0];
      power = square_bits[43:12];
      if (first || power > b.best_power) begin
        b.best_power = power;
        b.tau = tau;
        first = 1'b0;
      end
    end
  endfunction

  function automatic void build_data(Burst b);
    int n;
    logic [127:0] beat;
    int slot;
    n = b.length - 32;
    b.data_beats.delete();
    slot = 0;
    beat = '0;
    for (int k = 32; k < n; k++) begin
      if (!in_pilot(k, b.p1, b.p2, b.p3)) begin
        beat[32*slot+:32] = b.samples[32 + 2 * k + b.tau];
        slot++;
        if (slot == 4) begin
          b.data_beats.push_back(beat);
          slot = 0;
          beat = '0;
        end
      end
    end
  endfunction

  // Window with the UW and pilots at timing offset timing, noise elsewhere
  function automatic Burst make_burst(int carrier, int tag, int length, int layout_index, int timing = 0,
                                      int amplitude = 12000);
    Burst b;
    int n;
    int k;
    b = new();
    b.carrier = carrier;
    b.tag = tag;
    b.length = length;
    b.layout_index = layout_index;
    b.p1 = layout_p1[layout_index];
    b.p2 = layout_p2[layout_index];
    b.p3 = layout_p3[layout_index];
    b.stamp = stamp_next;
    stamp_next += 32'h111;
    b.descriptor = {b.stamp, 9'h000, 3'(layout_index), 10'(length), 4'(tag), 6'(carrier)};
    for (int i = 0; i < 2 * length; i++) b.samples.push_back(random_sample(3000));
    n = length - 32;
    for (int j = 0; j < 32; j++) begin
      k = 32 + 2 * j + timing;
      if (k >= 0 && k < 2 * length) b.samples[k] = symbol_sample(uw_code[2*j+:2], amplitude);
    end
    for (int q = 0; q < 3; q++) begin
      int p;
      p = (q == 0) ? b.p1 : (q == 1) ? b.p2 : b.p3;
      for (int i = 0; i < 16; i++) begin
        k = 32 + 2 * (8 * p + i) + timing;
        if (p > 0 && k >= 0 && k < 2 * length) b.samples[k] = symbol_sample(pilot_code[2*i+:2], amplitude);
      end
    end
    b.status = 0;
    if (length >= 64) begin
      correlate(b);
      build_data(b);
    end
    return b;
  endfunction

  function automatic void expect_answer(Burst b, int status);
    b.status = status;
    b.answered = 1'b0;
    expected_list.push_back(b);
  endfunction

  // SAMPLE, DESCRIPTOR AND READY DRIVERS
  typedef struct {
    logic [127:0] data;
    logic [9:0]   user;
    logic         last;
    int           at;
  } beat_t;

  typedef struct {
    logic [63:0] data;
    int          at;
    int          hold;                        // cycles offered, 0 until taken
  } desc_t;

  beat_t beat_queue[$];
  desc_t desc_queue[$];
  int ready_mode = READY_ON;
  bit beat_taken = 1'b0;
  bit desc_taken = 1'b0;
  int desc_offered = 0;
  int beats_accepted = 0;
  int last_desc_cycle = -1;
  int desc_transfers = 0;
  int first_beat_cycle[64];
  bit window_open[64];
  bit beat_stalled = 1'b0;
  int beat_stall_count = 0;

  always @(negedge clk) begin
    if (beat_taken) begin
      void'(beat_queue.pop_front());
      beat_taken = 1'b0;
    end
    if (beat_queue.size() > 0 && beat_queue[0].at <= cycle) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beat_queue[0].data;
      s_axis_tuser = beat_queue[0].user;
      s_axis_tlast = beat_queue[0].last;
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = {4{32'hDEAD_0BAD}};
      s_axis_tuser = 10'h3FF;
      s_axis_tlast = 1'b0;
    end

    if (desc_taken) begin
      void'(desc_queue.pop_front());
      desc_taken = 1'b0;
      desc_offered = 0;
    end
    if (desc_queue.size() > 0 && desc_queue[0].at <= cycle) begin
      if (desc_queue[0].hold > 0 && desc_offered >= desc_queue[0].hold) begin
        void'(desc_queue.pop_front());
        desc_offered = 0;
        desc_valid = 1'b0;
        desc_data = 64'hBAD0_BAD0_BAD0_BAD0;
      end else begin
        desc_valid = 1'b1;
        desc_data = desc_queue[0].data;
        desc_offered++;
      end
    end else begin
      desc_valid = 1'b0;
      desc_data = 64'hBAD0_BAD0_BAD0_BAD0;
    end

    case (ready_mode)
      READY_ON: m_axis_tready = 1'b1;
      READY_OFF: m_axis_tready = 1'b0;
      READY_EVERY: m_axis_tready = !(m_axis_tvalid && beat_stall_count < 1);
      READY_EVERY2: m_axis_tready = !(m_axis_tvalid && beat_stall_count < 2);
      default: m_axis_tready = ($urandom_range(2) != 0);
    endcase
  end

  function automatic void push_beat(logic [127:0] data, int carrier, int tag, bit last, int at = 0);
    beat_t beat;
    beat.data = data;
    beat.user = {4'(tag), 6'(carrier)};
    beat.last = last;
    beat.at = at;
    beat_queue.push_back(beat);
  endfunction

  // Window beats. Every beat after the first carries a stray tag, which ingress must ignore.
  function automatic void push_window(Burst b, int beats = -1, int last_index = -1, int at = 0);
    logic [127:0] data;
    int count;
    count = (beats < 0) ? b.length / 2 : beats;
    if (last_index < 0) last_index = count - 1;
    for (int w = 0; w < count; w++) begin
      if (4 * w + 3 < b.samples.size()) begin
        data = {b.samples[4*w+3], b.samples[4*w+2], b.samples[4*w+1], b.samples[4*w]};
      end else begin
        data = {4{32'h7777_0000 + 32'(w)}};
      end
      push_beat(data, b.carrier, (w == 0) ? b.tag : int'((b.tag + 5 + w) % 16), w == last_index, (w == 0) ? at : 0);
    end
  endfunction

  function automatic void push_desc(logic [63:0] data, int at = 0, int hold = 0);
    desc_t entry;
    entry.data = data;
    entry.at = at;
    entry.hold = hold;
    desc_queue.push_back(entry);
  endfunction

  // OUTPUT MONITOR
  bit out_in_packet = 1'b0;
  Burst out_burst;
  int out_beat_index = 0;
  logic [127:0] last_out_data;
  logic last_out_last;
  logic last_out_user;
  bit last_out_waiting = 1'b0;
  bit monitor_reset = 1'b0;
  int answers_seen = 0;
  int rst_low_cycles = 0;
  int header_count = 0;
  int burst_header_count = 0;
  int error_header_count = 0;

  function automatic void take_header(logic [127:0] header);
    int index;
    int status;
    Burst b;
    logic [6:0] tau_field;
    index = -1;
    for (int i = 0; i < expected_list.size(); i++) begin
      if (expected_list[i].carrier == int'(header[37:32]) && expected_list[i].tag == int'(header[41:38])
          && expected_list[i].stamp == header[31:0]) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      miss("header_expected", '0, header);
      out_burst = null;
      return;
    end
    b = expected_list[index];
    expected_list.delete(index);
    tau_field = 7'(b.tau);
    status = int'(header[44:42]);
    b.header_cycle = cycle;
    b.answer_order = answers_seen++;
    b.frequency = header[79:64];
    b.peak = header[111:80];
    b.answered = 1'b1;
    answered_list.push_back(b);
    header_count++;
    if (status == 0) burst_header_count++;
    else error_header_count++;
    check_equal($sformatf("header_status ts=%0h", b.stamp), 128'(b.status), 128'(status));
    check_equal("header_bits_47_45", '0, 128'(header[47:45]));
    check_equal("header_bits_127_112", '0, 128'(header[127:112]));
    if (status == 0 || status == 4 || status == 5) begin
      if (b.status == status) check_equal($sformatf("header_tau ts=%0h", b.stamp), 128'(tau_field), 128'(header[54:48]));
    end else begin
      check_equal("header_tau_zero", '0, 128'(header[54:48]));
    end
    if (status == 0) begin
      check_equal($sformatf("header_count ts=%0h", b.stamp), 128'(b.length - 112), 128'(header[63:55]));
    end else begin
      check_equal("header_count_zero", '0, 128'(header[63:55]));
    end
    if (status != 0 && status != 5) begin
      check_equal("header_frequency_zero", '0, 128'(header[79:64]));
      check_equal("header_peak_zero", '0, 128'(header[111:80]));
    end
    out_burst = (status == 0 && b.status == 0) ? b : null;
  endfunction

  task automatic sample_outputs();
    bit accepted;
    check_equal("scan_out_zero", '0, 128'(scan_out));

    // descriptor link
    if (desc_valid && desc_ready) begin
      desc_taken = 1'b1;
      last_desc_cycle = cycle;
      desc_transfers++;
    end

    // sample stream
    if (s_axis_tvalid && s_axis_tready) begin
      beat_taken = 1'b1;
      beats_accepted++;
      if (!window_open[s_axis_tuser[5:0]]) begin
        first_beat_cycle[s_axis_tuser[5:0]] = cycle;
        window_open[s_axis_tuser[5:0]] = 1'b1;
      end
      if (s_axis_tlast) window_open[s_axis_tuser[5:0]] = 1'b0;
    end

    // output stream
    if (last_out_waiting && !monitor_reset && !compute_reset_active) begin
      check_equal("m_axis_tvalid_held", 1'b1, m_axis_tvalid);
      if (m_axis_tvalid) begin
        check_equal("m_axis_tdata_held", last_out_data, m_axis_tdata);
        check_equal("m_axis_tlast_held", 128'(last_out_last), 128'(m_axis_tlast));
        check_equal("m_axis_tuser_held", 128'(last_out_user), 128'(m_axis_tuser));
      end
    end
    accepted = m_axis_tvalid && m_axis_tready;
    last_out_waiting = m_axis_tvalid && !m_axis_tready;
    last_out_data = m_axis_tdata;
    last_out_last = m_axis_tlast;
    last_out_user = m_axis_tuser;
    if (accepted) begin
      beat_stall_count = 0;
      if (!out_in_packet) begin
        check_equal("packet_starts_with_header", 1'b1, m_axis_tuser);
        if (m_axis_tuser) begin
          take_header(m_axis_tdata);
          out_in_packet = !m_axis_tlast;
          out_beat_index = 0;
          if (out_burst != null && m_axis_tlast) check_equal("data_beats_missing", '0, 128'(out_burst.data_beats.size()));
        end
      end else begin
        check_equal("data_beat_tuser", 1'b0, m_axis_tuser);
        if (out_burst != null) begin
          if (out_beat_index < out_burst.data_beats.size()) begin
            check_equal($sformatf("data_beat ts=%0h beat=%0d", out_burst.stamp, out_beat_index),
                        out_burst.data_beats[out_beat_index], m_axis_tdata);
          end
          check_equal($sformatf("data_tlast beat=%0d", out_beat_index),
                      128'(out_beat_index == out_burst.data_beats.size() - 1), 128'(m_axis_tlast));
        end
        out_beat_index++;
        if (m_axis_tlast) out_in_packet = 1'b0;
      end
    end else if (m_axis_tvalid) begin
      beat_stall_count++;
    end
    monitor_reset = 1'b0;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      #(period_ns / 2.0 - 0.05);
      sample_outputs();
    end
  end

  // REGISTER MASTER
  int reg_ack_latency = 0;

  int reg_ack_cycle = 0;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error, input bit immediate = 1'b0);
    int waited;
    if (!immediate) @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 200) begin
        miss($sformatf("reg_ack_timeout addr=%0h", address), 1, 0);
        reg_req = 1'b0;
        rdata = 'x;
        error = 1'bx;
        return;
      end
    end while (!reg_ack);
    reg_ack_latency = waited;
    reg_ack_cycle = cycle;
    if (!compute_reset_active && waited > 12) miss($sformatf("reg_ack_latency addr=%0h", address), 12, waited);
    rdata = reg_rdata;
    error = reg_err;
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    while (reg_ack) @(negedge reg_clk);
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data, logic expect_error = 1'b0);
    logic [31:0] rdata;
    logic error;
    reg_access(1'b1, address, data, rdata, error);
    check_equal($sformatf("write_err addr=%0h", address), 128'(expect_error), 128'(error));
    check_equal($sformatf("write_rdata addr=%0h", address), '0, 128'(rdata));
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    logic error;
    reg_access(1'b0, address, 32'h0, data, error);
    check_equal($sformatf("read_err addr=%0h", address), 128'(0), 128'(error));
  endtask

  task automatic reg_check(logic [7:0] address, logic [31:0] expected, string check = "");
    logic [31:0] data;
    reg_read(address, data);
    check_equal((check == "") ? $sformatf("read addr=%0h", address) : check, 128'(expected), 128'(data));
  endtask

  // SEQUENCES
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_reg_cycles(int count);
    repeat (count) @(negedge reg_clk);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_reg_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_reg_cycles(14);
    wait (s_axis_tready === 1'b1);
    wait_cycles(2);
  endtask

  function automatic logic [31:0] layout_word(int p1, int p2, int p3);
    return {10'h0, 6'(p3), 2'h0, 6'(p2), 2'h0, 6'(p1)};
  endfunction

  task automatic write_layout(int index, int p1, int p2, int p3);
    reg_write(LAYOUT0 + 8'(index), layout_word(p1, p2, p3));
    layout_p1[index] = p1;
    layout_p2[index] = p2;
    layout_p3[index] = p3;
  endtask

  task automatic configure(logic [31:0] corr_threshold = 0, logic [31:0] peak_threshold = 0);
    reg_write(UW_LOW, UW_LOW_VALUE);
    reg_write(UW_HIGH, UW_HIGH_VALUE);
    reg_write(PILOT, PILOT_VALUE);
    reg_write(CORR_THRESHOLD, corr_threshold);
    reg_write(PEAK_THRESHOLD, peak_threshold);
    write_layout(0, 4, 6, 8);
    write_layout(1, 54, 56, 58);
    write_layout(2, 4, 6, 9);
    write_layout(3, 10, 20, 30);
  endtask

  task automatic enable(bit on);
    reg_write(CONTROL, 32'(on));
  endtask

  task automatic wait_answers(int limit = 60000);
    int start;
    start = cycle;
    while (expected_list.size() > 0 || out_in_packet) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        miss("answers_timeout", 0, expected_list.size());
        foreach (expected_list[i])
          $display("  waiting: carrier=%0d tag=%0d ts=%0h status=%0d", expected_list[i].carrier,
                   expected_list[i].tag, expected_list[i].stamp, expected_list[i].status);
        expected_list.delete();
        return;
      end
    end
  endtask

  task automatic wait_beats_sent();
    while (beat_queue.size() > 0 || desc_queue.size() > 0) @(negedge clk);
    wait_cycles(2);
  endtask

  task automatic check_idle(string where);
    logic [31:0] status;
    wait_cycles(8);
    reg_read(STATUS, status);
    check_equal({where, "_status_idle"}, 128'(0), 128'(status[9:1]));
  endtask

  task automatic check_counters(int dropped, string where);
    wait_cycles(8);
    reg_check(DROPPED_BEATS, 32'(dropped), {where, "_dropped_beats"});
    reg_check(ERROR_HEADERS, 32'(error_header_count), {where, "_error_headers"});
    reg_check(BURST_HEADERS, 32'(burst_header_count), {where, "_burst_headers"});
  endtask

  // Send a burst and wait for its answer
  task automatic run_burst(Burst b, int status, int gap = 4);
    push_desc(b.descriptor);
    wait_beats_sent();
    wait_cycles(gap);
    expect_answer(b, status);
    push_window(b);
    wait_answers();
  endtask

  // TEST: DESCRIPTOR FIELDS
  task automatic test_desc_fields();
    Burst b;
    logic [31:0] value;
    int dropped;

    // layout write checks before enable
    reg_write(LAYOUT0 + 5, layout_word(3, 6, 8), 1'b1);
    reg_write(LAYOUT0 + 5, layout_word(4, 5, 8), 1'b1);
    reg_write(LAYOUT0 + 5, layout_word(4, 6, 7), 1'b1);
    reg_write(LAYOUT0 + 5, layout_word(54, 56, 59), 1'b1);
    reg_write(LAYOUT0 + 5, layout_word(56, 58, 60), 1'b1);
    reg_write(LAYOUT0 + 5, 32'h003F_3F3F, 1'b1);
    reg_check(LAYOUT0 + 5, 32'h0, "layout_refused_unchanged");
    reg_write(LAYOUT0 + 5, 32'hFFC0_C0C0 | layout_word(4, 6, 8));
    reg_check(LAYOUT0 + 5, layout_word(4, 6, 8), "layout_unused_bits");
    reg_write(LAYOUT0 + 5, layout_word(2, 6, 8), 1'b1);
    reg_check(LAYOUT0 + 5, layout_word(4, 6, 8), "layout_refused_keeps_old");
    reg_write(LAYOUT0 + 4, layout_word(56, 58, 60), 1'b1);
    reg_check(LAYOUT0 + 4, 32'h0, "layout_p3_60_refused");
    enable(1);

    // lowest L with the smallest layout, carrier 0, tag 0, stamp 0
    stamp_next = 32'h0000_0000;
    b = make_burst(0, 0, 112, 0);
    run_burst(b, 0);

    // highest L with the highest p3, carrier 63, tag 15, ignored bits set, stamp all ones
    stamp_next = 32'hFFFF_FFFF;
    b = make_burst(63, 15, 512, 1, 5);
    b.descriptor[31:23] = 9'h1FF;
    run_burst(b, 0);

    // L just inside the fit rule, p3 = 9 needs N >= 88
    b = make_burst(9, 3, 120, 2, -7);
    run_burst(b, 0);

    // L just outside and not a multiple of 8
    b = make_burst(9, 4, 104, 0);
    run_burst(b, 1);
    b = make_burst(9, 5, 520, 1);
    run_burst(b, 1);
    b = make_burst(9, 6, 116, 0);
    run_burst(b, 1);
    b = make_burst(9, 7, 1023, 0);
    b.samples = b.samples[0:399];
    push_desc(b.descriptor);
    wait_beats_sent();
    wait_cycles(4);
    expect_answer(b, 1);
    push_window(b, 100);
    wait_answers();
    b = make_burst(9, 8, 0, 0);
    push_desc(b.descriptor);
    wait_beats_sent();
    wait_cycles(4);
    expect_answer(b, 1);
    push_beat({4{32'h1234_5678}}, 9, 8, 1'b0);
    push_beat({4{32'h1234_5678}}, 9, 3, 1'b1);
    wait_answers();

    // layout that does not fit, and layouts never written
    b = make_burst(10, 0, 112, 2);
    run_burst(b, 1);
    b = make_burst(10, 1, 512, 7);
    run_burst(b, 1);
    b = make_burst(10, 2, 512, 6);
    run_burst(b, 1);

    // lowest L at the highest legal timing and the lowest
    b = make_burst(11, 9, 112, 0, 32);
    run_burst(b, 0);
    b = make_burst(11, 10, 112, 0, -32);
    run_burst(b, 0);
    b = make_burst(11, 11, 512, 3, 31);
    run_burst(b, 0);

    check_idle("fields");
    check_counters(0, "fields");
  endtask

  // TEST: WINDOW TAGS
  task automatic test_window_tags();
    Burst first, second, third, late;
    Burst pending[$];
    int dropped;
    int start;
    enable(1);
    dropped = 0;

    // passed over by 8 and by 7 through the wrap, the match binds
    first = make_burst(7, 14, 112, 0);
    second = make_burst(7, 15, 112, 0);
    third = make_burst(7, 6, 112, 0, 3);
    push_desc(first.descriptor);
    push_desc(second.descriptor);
    push_desc(third.descriptor);
    wait_beats_sent();
    wait_cycles(3);
    expect_answer(first, 6);
    expect_answer(second, 6);
    expect_answer(third, 0);
    push_window(third);
    wait_answers();

    // a tag 15 ahead keeps waiting, tag 9 ahead keeps waiting, tag 8 behind is passed over
    first = make_burst(7, 0, 112, 0);
    second = make_burst(7, 15, 112, 0, -4);
    push_desc(first.descriptor);
    push_desc(second.descriptor);
    wait_beats_sent();
    wait_cycles(3);
    expect_answer(second, 0);
    push_window(second);
    wait_answers();
    check_equal("tag_ahead_15_waits", 0, 128'(first.answered));
    third = make_burst(7, 0, 112, 0, 9);
    first.samples = third.samples;
    correlate(first);
    build_data(first);
    expect_answer(first, 0);
    push_window(first);
    wait_answers();

    first = make_burst(8, 7, 112, 0);
    second = make_burst(8, 8, 112, 0);
    third = make_burst(8, 0, 112, 0);
    push_desc(first.descriptor);
    push_desc(second.descriptor);
    wait_beats_sent();
    wait_cycles(3);
    expect_answer(second, 6);
    push_window(third);
    dropped += 56;
    wait_answers();
    wait_cycles(20);
    check_equal("tag_ahead_9_waits", 0, 128'(first.answered));
    third = make_burst(8, 7, 112, 0, -1);
    first.samples = third.samples;
    correlate(first);
    build_data(first);
    expect_answer(first, 0);
    push_window(first);
    wait_answers();

    // equal tags, the oldest binds first
    first = make_burst(12, 3, 112, 0, 2);
    second = make_burst(12, 3, 120, 2, -2);
    push_desc(first.descriptor);
    push_desc(second.descriptor);
    wait_beats_sent();
    wait_cycles(3);
    expect_answer(first, 0);
    push_window(first);
    wait_answers();
    check_equal("equal_tag_younger_waits", 0, 128'(second.answered));
    expect_answer(second, 0);
    push_window(second);
    wait_answers();

    // another carrier's window leaves a descriptor alone
    first = make_burst(13, 2, 112, 0);
    second = make_burst(14, 10, 112, 0);
    push_desc(first.descriptor);
    wait_beats_sent();
    wait_cycles(3);
    push_window(second);
    dropped += 56;
    wait_beats_sent();
    wait_cycles(40);
    check_equal("other_carrier_waits", 0, 128'(first.answered));
    expect_answer(first, 0);
    push_window(first);
    wait_answers();

    // descriptor in the cycle of the first beat misses, one cycle earlier binds
    late = make_burst(15, 1, 112, 0, 6);
    start = cycle + 6;
    push_desc(late.descriptor, start);
    first = make_burst(15, 1, 112, 0, -6);
    push_window(first, -1, -1, start);
    dropped += 56;
    wait_beats_sent();
    check_equal("late_desc_same_cycle", 128'(first_beat_cycle[15]), 128'(last_desc_cycle));
    wait_cycles(20);
    check_equal("late_desc_waits", 0, 128'(late.answered));
    expect_answer(late, 0);
    push_window(late);
    wait_answers();

    first = make_burst(16, 4, 112, 0, 1);
    start = cycle + 6;
    push_desc(first.descriptor, start);
    expect_answer(first, 0);
    push_window(first, -1, -1, start + 1);
    wait_beats_sent();
    check_equal("early_desc_one_cycle", 128'(first_beat_cycle[16] - 1), 128'(last_desc_cycle));
    wait_answers();

    // passed over at a window that is then bound to an invalid descriptor
    first = make_burst(17, 1, 112, 0);
    second = make_burst(17, 5, 104, 0);
    push_desc(first.descriptor);
    push_desc(second.descriptor);
    wait_beats_sent();
    wait_cycles(3);
    expect_answer(first, 6);
    expect_answer(second, 1);
    push_window(second);
    wait_answers();

    check_idle("tags");
    check_counters(dropped, "tags");
  endtask

  // TEST: EIGHT ANSWERS WAITING
  task automatic test_egress_stall();
    Burst bursts[$];
    Burst extra;
    Burst b;
    logic [31:0] status;
    int first_answer;
    int transfers_before;
    enable(1);
    transfers_before = desc_transfers;
    ready_mode = READY_OFF;

    // four acquisitions take the buffers, the fifth overflows, four invalid
    for (int i = 0; i < 9; i++) begin
      if (i < 5) b = make_burst(20 + i, i, 112, 0, i - 2);
      else b = make_burst(20 + i, i, 104, 0);
      bursts.push_back(b);
      push_desc(b.descriptor);
      wait_beats_sent();
      wait_cycles(3);
      expect_answer(b, (i == 4) ? 3 : (i < 5) ? 0 : 1);
      push_window(b);
      wait_beats_sent();
    end
    wait_cycles(7000);

    extra = make_burst(30, 0, 104, 0);
    push_desc(extra.descriptor);
    wait_cycles(200);
    check_equal("desc_ready_low_eight_waiting", 9, 128'(desc_transfers - transfers_before));
    reg_read(STATUS, status);
    check_equal("status_busy_stalled", 1, 128'(status[1]));
    check_equal("status_queue_stalled", 8, 128'(status[5:2]));
    check_equal("status_buffers_stalled", 4, 128'(status[9:6]));
    check_equal("header_waiting", 1, 128'(m_axis_tvalid));

    ready_mode = READY_ON;
    wait_answers();
    wait_beats_sent();
    check_equal("tenth_descriptor_taken", 10, 128'(desc_transfers - transfers_before));

    // after the one in egress, oldest first
    first_answer = -1;
    foreach (bursts[i]) if (bursts[i].answer_order == 0) first_answer = i;
    $display("egress held the answer of descriptor %0d while stalled", first_answer);
    begin
      Burst rest[$];
      foreach (bursts[i]) if (i != first_answer) rest.push_back(bursts[i]);
      foreach (rest[i]) check_equal($sformatf("oldest_first index=%0d", i), 128'(i + 1), 128'(rest[i].answer_order));
    end

    expect_answer(extra, 1);
    push_beat({4{32'h0F0F_0F0F}}, 30, 0, 1'b1);
    wait_answers();
    check_idle("stall");
    check_counters(0, "stall");
  endtask

  // TEST: THRESHOLDS
  task automatic set_thresholds(logic [31:0] corr_threshold, logic [31:0] peak_threshold);
    enable(0);
    reg_write(CORR_THRESHOLD, corr_threshold);
    reg_write(PEAK_THRESHOLD, peak_threshold);
    reg_check(CORR_THRESHOLD, corr_threshold, "corr_threshold_readback");
    reg_check(PEAK_THRESHOLD, peak_threshold, "peak_threshold_readback");
    enable(1);
  endtask

  function automatic Burst copy_burst(Burst source, int tag);
    Burst b;
    b = new();
    b.carrier = source.carrier;
    b.tag = tag;
    b.length = source.length;
    b.layout_index = source.layout_index;
    b.p1 = source.p1;
    b.p2 = source.p2;
    b.p3 = source.p3;
    b.stamp = stamp_next;
    stamp_next += 32'h111;
    b.descriptor = {b.stamp, source.descriptor[31:10], 4'(tag), source.descriptor[5:0]};
    b.samples = source.samples;
    b.tau = source.tau;
    b.best_power = source.best_power;
    b.data_beats = source.data_beats;
    return b;
  endfunction

  task automatic test_thresholds();
    Burst base;
    Burst b;
    logic [31:0] peak;
    logic [15:0] frequency;

    set_thresholds(32'h0, 32'h0);
    base = make_burst(40, 0, 288, 3, 4);
    run_burst(base, 0);
    peak = base.peak;
    frequency = base.frequency;

    set_thresholds(32'h0, peak);
    b = copy_burst(base, 1);
    run_burst(b, 0);
    check_equal("peak_equal_same_peak", 128'(peak), 128'(b.peak));
    check_equal("peak_equal_same_frequency", 128'(frequency), 128'(b.frequency));

    set_thresholds(32'h0, peak + 1);
    b = copy_burst(base, 2);
    run_burst(b, 5);
    check_equal("peak_below_peak", 128'(peak), 128'(b.peak));
    check_equal("peak_below_frequency", 128'(frequency), 128'(b.frequency));

    set_thresholds(base.best_power, 32'h0);
    b = copy_burst(base, 3);
    run_burst(b, 0);

    set_thresholds(base.best_power + 1, 32'h0);
    b = copy_burst(base, 4);
    run_burst(b, 4);

    set_thresholds(32'hFFFF_FFFF, 32'h0);
    b = copy_burst(base, 5);
    run_burst(b, 4);
    b = make_burst(41, 0, 512, 1, -30, 32767);
    run_burst(b, 4);

    set_thresholds(32'h0, 32'hFFFF_FFFF);
    b = copy_burst(base, 6);
    run_burst(b, 5);
    check_equal("peak_all_ones_peak", 128'(peak), 128'(b.peak));

    // zero samples give zero powers, which pass thresholds of 0
    set_thresholds(32'h0, 32'h0);
    b = make_burst(42, 0, 112, 0, 0, 0);
    foreach (b.samples[i]) b.samples[i] = 32'h0;
    correlate(b);
    build_data(b);
    run_burst(b, 0);
    check_equal("zero_tau", 128'(-32), 128'(b.tau));
    check_equal("zero_peak", 0, 128'(b.peak));
    check_equal("zero_frequency", 0, 128'(b.frequency));

    // full-scale negative samples exercise the clip
    b = make_burst(43, 0, 112, 0, 0, 32767);
    for (int j = 0; j < 32; j++) begin
      if (uw_code[2*j+:2] == 2'b11) b.samples[32 + 2 * j] = 32'h8000_8000;
    end
    correlate(b);
    build_data(b);
    run_burst(b, 0);

    check_idle("thresholds");
    check_counters(0, "thresholds");
  endtask

  // TEST: BACK-PRESSURE
  task automatic test_backpressure();
    Burst b;
    int modes[4] = '{READY_EVERY, READY_EVERY2, READY_RANDOM, READY_EVERY};
    enable(1);
    for (int m = 0; m < 4; m++) begin
      ready_mode = modes[m];
      b = make_burst(50 + m, m, (m == 3) ? 120 : 512, (m == 3) ? 2 : 1, m - 1);
      run_burst(b, 0);
      b = make_burst(50 + m, m + 4, 104, 0);
      run_burst(b, 1);
    end

    // two carriers interleaved beat by beat while egress is throttled
    ready_mode = READY_EVERY;
    begin
      Burst left, right;
      logic [127:0] data;
      left = make_burst(54, 1, 512, 1, 3);
      right = make_burst(55, 2, 512, 3, -3);
      push_desc(left.descriptor);
      push_desc(right.descriptor);
      wait_beats_sent();
      wait_cycles(3);
      expect_answer(left, 0);
      expect_answer(right, 0);
      for (int w = 0; w < 256; w++) begin
        data = {left.samples[4*w+3], left.samples[4*w+2], left.samples[4*w+1], left.samples[4*w]};
        push_beat(data, 54, (w == 0) ? 1 : 9, w == 255);
        data = {right.samples[4*w+3], right.samples[4*w+2], right.samples[4*w+1], right.samples[4*w]};
        push_beat(data, 55, (w == 0) ? 2 : 9, w == 255);
      end
      wait_answers();
    end
    ready_mode = READY_ON;
    check_idle("backpressure");
    check_counters(0, "backpressure");
  endtask

  // TEST: SAMPLES WITHOUT DESCRIPTOR
  task automatic test_no_descriptor();
    Burst b;
    Burst other;
    int dropped;
    logic [31:0] value;
    dropped = 0;

    // disabled engine, single-beat window and a long window
    push_beat({4{32'h0101_0101}}, 1, 0, 1'b1);
    dropped += 1;
    b = make_burst(2, 3, 200, 0);
    push_window(b);
    dropped += 100;
    wait_beats_sent();
    check_counters(dropped, "disabled");

    // enabled, two carriers interleaved beat by beat, and a descriptor of another carrier
    enable(1);
    other = make_burst(5, 0, 112, 0);
    push_desc(other.descriptor);
    for (int w = 0; w < 40; w++) begin
      push_beat({4{32'(w)}}, 3, (w == 0) ? 0 : 7, w == 39);
      push_beat({4{32'(w + 100)}}, 4, (w == 0) ? 0 : 7, w == 19);
    end
    dropped += 80;
    b = make_burst(6, 0, 112, 0);
    push_window(b);
    dropped += 56;
    wait_beats_sent();
    check_counters(dropped, "interleaved");
    reg_read(STATUS, value);
    check_equal("status_waiting_entry", 128'({4'd0, 4'd1, 1'b1, 1'b1}), 128'(value[9:0]));

    // beats past L/2 are discarded and not counted
    expect_answer(other, 0);
    push_window(other, 70);
    wait_answers();
    check_counters(dropped, "overlong");

    // short windows: TLAST on the first beat and before L/2 beats
    b = make_burst(7, 0, 112, 0);
    push_desc(b.descriptor);
    wait_beats_sent();
    wait_cycles(3);
    expect_answer(b, 2);
    push_window(b, 1);
    wait_answers();
    b = make_burst(7, 1, 512, 1);
    push_desc(b.descriptor);
    wait_beats_sent();
    wait_cycles(3);
    expect_answer(b, 2);
    push_window(b, 255);
    wait_answers();

    // one beat short of the close and then the carrier's next window drops
    b = make_burst(7, 2, 112, 0);
    push_window(b);
    dropped += 56;
    wait_beats_sent();
    check_idle("nodesc");
    check_counters(dropped, "nodesc");
  endtask

  // TEST: LOCKED WRITE AT THE EDGES OF BUSY
  int predicted_offset;

  task automatic test_lock_edge();
    Burst b;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] rdata;
    logic error;
    int request_cycle;
    int fall_cycle;
    int accept_cycle;
    int ack_cycle;
    int taken_count;
    int refused_count;
    int hits;
    int tag;

    // busy rising: a descriptor offered around the first cycle in which enable reads 0
    predicted_offset = 8;
    hits = 0;
    tag = 0;
    for (int trial = 0; trial < 16; trial++) begin
      int offer_cycle;
      int ready_fall;
      bit transferred;
      enable(1);
      wait_cycles(4);
      b = make_burst(21, tag, 104, 0);
      tag = (tag + 1) % 16;
      old_value = 32'hA500_0000 + 32'(trial);
      transferred = 1'b0;
      ready_fall = -1;
      fork
        begin
          reg_write(CONTROL, 32'h0);
        end
        begin
          @(negedge reg_clk);
          request_cycle = cycle;
          offer_cycle = request_cycle + predicted_offset + (trial % 8) - 4;
          push_desc(b.descriptor, offer_cycle, 1);
        end
        begin
          int desc_before;
          desc_before = desc_transfers;
          @(negedge reg_clk);
          while (desc_ready !== 1'b0) @(negedge clk);
          ready_fall = cycle;
        end
      join
      wait_cycles(2);
      while (desc_queue.size() > 0) @(negedge clk);
      transferred = (last_desc_cycle >= request_cycle);
      if (trial == 0 || !transferred) predicted_offset = ready_fall - 1 - request_cycle;
      if (transferred && last_desc_cycle == ready_fall - 1) hits++;
      reg_access(1'b1, UW_LOW, old_value, rdata, error);
      reg_read(UW_LOW, value);
      if (transferred) begin
        check_equal($sformatf("busy_rise_refused trial=%0d", trial), 1, 128'(error));
        check_equal($sformatf("busy_rise_unchanged trial=%0d", trial), 1, 128'(value != old_value));
        expect_answer(b, 1);
        push_beat({4{32'h5A5A_5A5A}}, 21, b.tag, 1'b1);
        wait_answers();
      end else begin
        check_equal($sformatf("idle_write_taken trial=%0d", trial), 0, 128'(error));
        check_equal($sformatf("idle_write_value trial=%0d", trial), 128'(old_value), 128'(value));
      end
      wait_cycles(10);
    end
    $display("busy rise: %0d trials with the descriptor in the first cycle of enable 0", hits);
    if (hits == 0) miss("busy_rise_edge_not_reached", 1, 0);

    // busy falling: the last beat accepted around the locked write
    taken_count = 0;
    refused_count = 0;
    for (int trial = 0; trial < 24; trial++) begin
      int offset;
      offset = trial - 14;
      ready_mode = READY_OFF;
      enable(1);
      b = make_burst(22, trial % 16, 104, 0);
      push_desc(b.descriptor);
      wait_beats_sent();
      wait_cycles(3);
      expect_answer(b, 1);
      push_beat({4{32'h3C3C_3C3C}}, 22, b.tag, 1'b1);
      wait (m_axis_tvalid === 1'b1);
      enable(0);
      reg_read(UW_LOW, old_value);
      value = old_value ^ 32'h0000_FFFF;
      accept_cycle = -1;
      ack_cycle = -1;
      fork
        begin
          reg_access(1'b1, UW_LOW, value, rdata, error);
          ack_cycle = reg_ack_cycle;
        end
        begin
          @(negedge reg_clk);
          request_cycle = cycle;
          while (cycle < request_cycle + offset + 6) @(negedge clk);
          ready_mode = READY_ON;
          wait (expected_list.size() == 0);
          accept_cycle = b.header_cycle;
        end
      join
      reg_read(UW_LOW, rdata);
      if (error) begin
        refused_count++;
        check_equal($sformatf("busy_fall_refused_unchanged trial=%0d", trial), 128'(old_value), 128'(rdata));
        if (request_cycle >= accept_cycle + 3)
          miss($sformatf("busy_fall_refused_after_fall trial=%0d request=%0d accept=%0d", trial, request_cycle,
                         accept_cycle), 0, 1);
      end else begin
        taken_count++;
        check_equal($sformatf("busy_fall_taken_value trial=%0d", trial), 128'(value), 128'(rdata));
        if (ack_cycle < accept_cycle)
          miss($sformatf("busy_fall_taken_while_busy trial=%0d ack=%0d accept=%0d", trial, ack_cycle,
                         accept_cycle), 1, 0);
      end
    end
    $display("busy fall: %0d writes taken, %0d refused", taken_count, refused_count);
    if (taken_count == 0 || refused_count == 0) miss("busy_fall_sweep_one_sided", 1, 0);

    // enable alone locks
    enable(1);
    reg_write(PILOT, 32'h1111_2222, 1'b1);
    reg_write(LAYOUT0, layout_word(4, 6, 8), 1'b1);
    reg_write(CONTROL, 32'hFFFF_FFFE);
    reg_check(CONTROL, 32'h0, "control_unused_bits");
    reg_write(PILOT, 32'h1111_2222);
    reg_check(PILOT, 32'h1111_2222, "pilot_write_idle");

    // refused writes to read-only and unmapped registers
    reg_write(STATUS, 32'h1, 1'b1);
    reg_write(DROPPED_BEATS, 32'h5, 1'b1);
    reg_write(8'h07, 32'h5, 1'b1);
    reg_write(8'h13, 32'h5, 1'b1);
    reg_write(8'hFF, 32'h5, 1'b1);
    reg_access(1'b0, 8'h07, 32'h0, rdata, error);
    check_equal("unmapped_read_err", 1, 128'(error));
    check_equal("unmapped_read_data", 0, 128'(rdata));
    reg_access(1'b0, 8'hFF, 32'h0, rdata, error);
    check_equal("unmapped_read_err_ff", 1, 128'(error));
    check_equal("unmapped_read_data_ff", 0, 128'(rdata));
    check_idle("lock");
  endtask

  // TEST: COMPUTE RESET ALONE
  task automatic test_reset_compute();
    Burst b;
    Burst cut;
    Burst waiting;
    logic [31:0] value;
    int low_cycle;
    int high_cycle;
    int first_ready;
    int beats_before;
    int dropped_after;
    bit reset_ok;
    logic [31:0] rdata;
    logic error;

    enable(1);
    ready_mode = READY_EVERY;

    // a packet on m_axis, a window filling, a descriptor waiting
    cut = make_burst(60, 0, 512, 1, 2);
    run_burst(cut, 0);
    b = make_burst(61, 0, 512, 1, 1);
    push_desc(b.descriptor);
    waiting = make_burst(62, 5, 112, 0);
    push_desc(waiting.descriptor);
    wait_beats_sent();
    wait_cycles(3);
    expect_answer(b, 0);
    push_window(b);
    wait (out_in_packet == 1'b1 && out_beat_index > 20);
    cut = make_burst(63, 1, 512, 1);
    push_window(cut);
    wait_cycles(30);

    // reset pulse with a write raised during it
    @(negedge clk);
    rst_n = 1'b0;
    low_cycle = cycle;
    compute_reset_active = 1'b1;
    reset_ok = 1'b1;
    fork
      begin
        wait_cycles(12);
        reg_access(1'b1, PILOT, 32'h0BAD_F00D, rdata, error);
        check_equal("write_in_reset_err", 0, 128'(error));
      end
      begin
        while (1) begin
          @(negedge clk);
          #(period_ns / 2.0 - 0.05);
          if (cycle >= low_cycle + 3) begin
            if (rst_n === 1'b1 && s_axis_tready === 1'b1) break;
            if (s_axis_tready !== 1'b0 || desc_ready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
              if (reset_ok) miss("outputs_low_in_reset", 0, {s_axis_tready, desc_ready, m_axis_tvalid});
              reset_ok = 1'b0;
            end
          end
        end
        first_ready = cycle;
      end
      begin
        wait_cycles(2);
        check_equal("tready_high_before_third_edge", 1, 128'(s_axis_tready));
        wait_cycles(1);
        check_equal("tready_low_at_third_edge", 0, 128'(s_axis_tready));
        wait_cycles(2);
        rst_n = 1'b1;
        high_cycle = cycle;
        beats_before = beats_accepted;
      end
    join
    monitor_reset = 1'b1;
    out_in_packet = 1'b0;
    expected_list.delete();
    compute_reset_active = 1'b0;
    $display("compute reset: rst_n low in cycle %0d, high in cycle %0d, s_axis_tready high again in cycle %0d",
             low_cycle, high_cycle, first_ready);
    check_equal("reset_length", 128'(high_cycle + 26), 128'(first_ready));
    if (first_ready - (low_cycle + 3) < 24) miss("reset_at_least_24", 24, first_ready - (low_cycle + 3));
    dropped_after = beats_accepted - beats_before;
    wait_beats_sent();
    dropped_after = beats_accepted - beats_before;
    wait_cycles(50);
    check_equal("desc_ready_low_until_enable", 0, 128'(desc_ready));
    check_equal("no_packet_after_reset", 0, 128'(m_axis_tvalid));

    // state after the reset
    reg_check(PILOT, 32'h0BAD_F00D, "write_in_reset_performed_after");
    reg_check(CONTROL, 32'h0, "control_after_reset");
    reg_check(STATUS, 32'h0, "status_after_reset");
    reg_check(UW_LOW, 32'h0, "uw_after_reset");
    reg_check(LAYOUT0 + 1, 32'h0, "layout_after_reset");
    reg_check(CORR_THRESHOLD, 32'h0, "threshold_after_reset");
    error_header_count = 0;
    burst_header_count = 0;
    check_counters(dropped_after, "after_compute_reset");

    // traffic again
    configure();
    enable(1);
    ready_mode = READY_ON;
    b = make_burst(62, 5, 112, 0, -3);
    run_burst(b, 0);
    wait_cycles(200);
    check_idle("after_compute_reset");
  endtask

  // TEST: REGISTER RESET ALONE
  task automatic register_reset_pulse(int edges_low);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    wait_reg_cycles(edges_low);
    reg_rst_n = 1'b1;
  endtask

  task automatic test_reset_register();
    Burst b;
    Burst other;
    logic [31:0] rdata;
    logic error;
    int waited;
    int ack_seen;

    enable(1);
    ready_mode = READY_RANDOM;
    b = make_burst(33, 0, 512, 1, -5);
    other = make_burst(34, 1, 512, 3, 5);
    push_desc(b.descriptor);
    push_desc(other.descriptor);
    wait_beats_sent();
    wait_cycles(3);
    expect_answer(b, 0);
    expect_answer(other, 0);
    push_window(b);
    push_window(other);

    // a write of CONTROL taken before the reset, request lowered in the reset
    wait_cycles(100);
    @(negedge reg_clk);
    reg_we = 1'b1;
    reg_addr = CONTROL;
    reg_wdata = 32'h0;
    reg_req = 1'b1;
    ack_seen = 0;
    trace_register = $test$plusargs("trace");
    fork
      begin
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        wait_reg_cycles(3);
        reg_rst_n = 1'b1;
        wait_reg_cycles(1);
        reg_req = 1'b0;
      end
      begin
        repeat (40) begin
          @(negedge reg_clk);
          if (reg_ack) ack_seen++;
        end
      end
    join
    trace_register = 1'b0;
    check_equal("no_ack_for_reset_transfer", 0, 128'(ack_seen));
    wait_answers();

    // enable must have fallen, so a new descriptor stays at the pins
    b = make_burst(33, 2, 104, 0);
    push_desc(b.descriptor);
    wait_cycles(100);
    check_equal("write_before_reg_reset_performed", 0, 128'(desc_ready));
    desc_queue.delete();
    wait_cycles(2);

    // first cycle after the reset: raise in the cycle after the tenth high edge
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    wait_reg_cycles(3);
    reg_rst_n = 1'b1;
    wait_reg_cycles(10);
    reg_access(1'b0, CONTROL, 32'h0, rdata, error, 1'b1);
    check_equal("first_cycle_read_err", 0, 128'(error));
    check_equal("first_cycle_read_data", 0, 128'(rdata));

    // raised in the last cycle of the reset, taken at the edge that ends it
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    wait_reg_cycles(3);
    reg_rst_n = 1'b1;
    wait_reg_cycles(9);
    reg_access(1'b0, UW_HIGH, 32'h0, rdata, error, 1'b1);
    check_equal("last_cycle_read_data", 128'(UW_HIGH_VALUE), 128'(rdata));

    // raised earlier in the reset, held: not taken until lowered
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    wait_reg_cycles(3);
    reg_rst_n = 1'b1;
    wait_reg_cycles(8);
    reg_we = 1'b0;
    reg_addr = UW_LOW;
    reg_req = 1'b1;
    ack_seen = 0;
    repeat (30) begin
      @(negedge reg_clk);
      if (reg_ack) ack_seen++;
    end
    check_equal("held_request_not_taken", 0, 128'(ack_seen));
    reg_req = 1'b0;
    wait_reg_cycles(2);
    reg_check(UW_LOW, UW_LOW_VALUE, "after_held_request");

    // traffic carried on through the resets
    enable(1);
    ready_mode = READY_ON;
    b = make_burst(35, 0, 112, 0);
    run_burst(b, 0);
    check_idle("register_reset");
    check_counters(0, "register_reset");
  endtask

  // TEST: ABANDONED REGISTER TRANSFERS
  task automatic test_abandon();
    logic [31:0] rdata;
    logic error;
    int ack_late;
    int ack_held;
    int acked;
    for (int held = 1; held <= 9; held++) begin
      for (int phase = 0; phase < 3; phase++) begin
        wait_cycles(phase);
        @(negedge reg_clk);
        reg_we = 1'b1;
        reg_addr = PEAK_THRESHOLD;
        reg_wdata = 32'hC000_0000 + 32'(16 * held + phase);
        reg_req = 1'b1;
        trace_register = $test$plusargs("trace") && held == 4;
        ack_held = 0;
        repeat (held) begin
          @(negedge reg_clk);
          if (reg_ack) ack_held++;
        end
        if (ack_held == 0) begin
          reg_req = 1'b0;
          ack_late = 0;
          repeat (30) begin
            @(negedge reg_clk);
            if (reg_ack) ack_late++;
          end
          trace_register = 1'b0;
          check_equal($sformatf("abandoned_no_ack held=%0d phase=%0d", held, phase), 0, 128'(ack_late));
          while (reg_ack) @(negedge reg_clk);
          reg_access(1'b0, UW_LOW, 32'h0, rdata, error);
          check_equal($sformatf("after_abandon_own_result held=%0d", held), 128'(UW_LOW_VALUE), 128'(rdata));
          reg_read(PEAK_THRESHOLD, rdata);
          if (rdata != 32'hC000_0000 + 32'(16 * held + phase) && held >= 3)
            $display("abandoned write held %0d cycles was not performed", held);
        end else begin
          reg_req = 1'b0;
          trace_register = 1'b0;
          while (reg_ack) @(negedge reg_clk);
          reg_check(PEAK_THRESHOLD, 32'hC000_0000 + 32'(16 * held + phase), "completed_write_value");
        end
      end
    end
  endtask

  // TEST: OVERFLOW AND BUFFER COUNT
  task automatic test_overflow();
    Burst bursts[$];
    Burst b;
    logic [31:0] status;
    enable(1);
    ready_mode = READY_OFF;
    for (int i = 0; i < 6; i++) begin
      b = make_burst(44 + i, i, 112, 0, i);
      push_desc(b.descriptor);
      bursts.push_back(b);
    end
    wait_beats_sent();
    wait_cycles(3);
    for (int i = 0; i < 6; i++) begin
      expect_answer(bursts[i], (i < 4) ? 0 : 3);
      push_window(bursts[i]);
    end
    wait_beats_sent();
    wait_cycles(6000);
    reg_read(STATUS, status);
    check_equal("overflow_buffers", 4, 128'(status[9:6]));
    ready_mode = READY_ON;
    wait_answers();
    check_idle("overflow");
    check_counters(0, "overflow");
  endtask

  // WATCHDOG
  initial begin
    int limit;
    limit = 400000;
    void'($value$plusargs("cycles=%d", limit));
    wait (cycle >= limit);
    miss("watchdog", 128'(limit), 128'(cycle));
    finish_bench();
  end

  // MAIN
  initial begin
    for (int i = 0; i < 8; i++) begin
      layout_p1[i] = 0;
      layout_p2[i] = 0;
      layout_p3[i] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "desc_fields";
    power_up();
    configure();
    case (test_name)
      "desc_fields": test_desc_fields();
      "window_tags": test_window_tags();
      "egress_stall": test_egress_stall();
      "thresholds": test_thresholds();
      "backpressure": test_backpressure();
      "no_descriptor": test_no_descriptor();
      "lock_edge": test_lock_edge();
      "reset_compute": test_reset_compute();
      "reset_register": test_reset_register();
      "overflow": test_overflow();
      "abandon": test_abandon();
      default: miss({"unknown_test ", test_name}, 0, 1);
    endcase
    wait_cycles(20);
    check_equal("unanswered", 0, 128'(expected_list.size()));
    finish_bench();
  end

endmodule
