// Self-checking top-level testbench of the burst acquisition engine.

interface acq_bench_if;
  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic [127:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tlast;
  logic [9:0] s_axis_tuser;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic [63:0] desc_data;
  logic desc_valid;
  logic desc_ready;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_err;
  logic bf_valid_in;
  logic [39:0] bf_a;
  logic [39:0] bf_b;
  logic [31:0] bf_twiddle;
  logic bf_rotate;
  logic bf_valid_out;
  logic [39:0] bf_sum;
  logic [39:0] bf_difference;
endinterface

// The derivative's bench always carries the extra checks. The released bench takes them only with
// their own define, so that its sign-off runs print what they printed before.
`ifdef LAUDAR_ACQ_X2
`define LAUDAR_ACQ_EXTRA_CHECKS
`endif

module laudar_acq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import acq_model_pkg::*;

  // The bench cannot read the design's parameter, so this copies the FFT_BUTTERFLIES that its top sets.
`ifdef LAUDAR_ACQ_X2
  localparam int FFT_BUTTERFLIES = 2;
`else
  localparam int FFT_BUTTERFLIES = 1;
`endif

  localparam int DESC_ADVANCE = 1;         // cycles from a descriptor's acceptance to its window
  localparam int FREE_MARGIN = 8;          // cycles after a packet by which its buffer must be free
  localparam real REG_HALF_PERIOD = 2.0;
  localparam real REG_PHASE = 1.37;
  localparam logic [31:0] POWER_UP_WORD = 32'h3c5a0f96;
  localparam int MAX_FAILURES = 8;
  localparam int BUTTERFLY_DEPTH_LIMIT = 9;  // cycles from bank read to bank write
`ifdef LAUDAR_ACQ_EXTRA_CHECKS

  // EXTRA CHECKS
  localparam int EXTRA_CHECKS = 5;
  localparam int CHECK_DESC_READY = 0;
  localparam int CHECK_RESET_WRITE = 1;
  localparam int CHECK_FRAME_CLIP = 2;
  localparam int CHECK_ANSWER_ORDER = 3;
  localparam int CHECK_ONE_BEAT = 4;
  localparam int CHECK_PRINTED = 4;        // failures printed for each check in a run
`endif

  // RECORD STATES
  localparam int REC_NEW = 0;
  localparam int REC_OFFERED = 1;
  localparam int REC_WAITING = 2;
  localparam int REC_FILLING = 3;
  localparam int REC_ANSWERED = 4;
  localparam int REC_DONE = 5;
  localparam int REC_LOST = 6;

  // WINDOW STATES
  localparam int WIN_IDLE = 0;
  localparam int WIN_FILL = 1;
  localparam int WIN_DISCARD = 2;
  localparam int WIN_DROP = 3;

  // EGRESS READY PATTERNS
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // One descriptor, its window and its answer
  class burst_record;
    int id;
    logic [63:0] desc;
    int state;
    longint accept_cycle;
    longint first_beat_cycle;
    longint last_beat_cycle;
    longint header_cycle;
    bit maybe_overflow;
    longint free_possible;
    longint free_sure;
    int tx_beats;
    logic [31:0] tx [1024];
    logic [31:0] rx [1024];
    acq_result_t result;
    logic [127:0] expected [$];
`ifdef LAUDAR_ACQ_EXTRA_CHECKS
    int check = -1;                        // extra check that judges its answer, or -1
`endif

    function new(int index, logic [63:0] value);
      id = index;
      desc = value;
      state = REC_NEW;
      accept_cycle = -1;
      first_beat_cycle = -1;
      last_beat_cycle = -1;
      header_cycle = -1;
      maybe_overflow = 0;
      free_possible = -1;
      free_sure = -1;
      tx_beats = acq_model::desc_length(value) / 2;
      result = '{default: 0};
      for (int i = 0; i < 1024; i++) begin
        tx[i] = '0;
        rx[i] = '0;
      end
    endfunction
  endclass

  typedef struct {
    bit valid;
    logic [39:0] a;
    logic [39:0] b;
    logic [31:0] twiddle;
    bit rotate;
    logic [39:0] sum;
    logic [39:0] difference;
    longint issued;
  } butterfly_op_t;

  typedef struct {
    logic [127:0] data;
    logic [9:0] user;
    bit last;
    bit idle;
    int need_id;                           // descriptor that must be accepted first, or -1
    bit pace;                              // wait for a buffer that is surely free
  } beat_t;

  typedef struct {
    int tau;
    real freq;                             // cycles per symbol
    real amplitude;
    int noise;
    bit constant;
    logic [31:0] value;
  } shape_t;

  class acq_bench;

    // BENCH STATE
    virtual acq_bench_if vif;
    string test_name = "";
    longint cycle = 0;
    longint watchdog_cycles = 200000;
    int failures = 0;
    int unsigned random_state = 32'h2545f491;

    burst_record all_records [$];
    burst_record by_stamp [logic [31:0]];
    burst_record desc_queue [$];
    burst_record live [$];
    burst_record holders [$];
    beat_t beat_queue [$];

    int window_mode [64];
    burst_record window_record [64];
    int window_count [64];

    acq_config_t shadow;
    bit shadow_enable = 1'b0;
    longint enable_changed_cycle = 0;
    bit control_write_pending = 1'b0;

    int dropped_beats = 0;
    int error_headers = 0;
    int burst_headers = 0;
    int descriptors_accepted = 0;
    int headers_received = 0;

    burst_record rx_record = null;
    int rx_index = 0;
    bit egress_waiting = 1'b0;
    logic [129:0] egress_waiting_beat = '0;
    int ready_mode = READY_ALWAYS;
    int ready_percent = 100;

    bit started = 1'b0;
    bit reset_active = 1'b1;
    bit reset_purged = 1'b0;
    longint reset_fall_cycle = 0;
    longint reset_rise_cycle = -1;
    longint tready_rise_cycle = -1;
    longint last_sample_cycle = -1;
    bit tready_previous = 1'b0;
    bit tvalid_previous = 1'b0;
    bit desc_ready_previous = 1'b0;
    int reset_starts = 0;
    bit reset_start_tvalid = 1'b0;         // m_axis_tvalid in the cycle before the last reset
    bit reset_start_desc_ready = 1'b0;

    int status_count [8];
    longint ok_header_cycles [$];
    int worst_latency = 0;
    longint first_beat_after_reset = -1;

    int reg_low_cycles = 0;
    int reg_high_cycles = 0;
    bit reg_acked = 1'b0;
    bit reg_req_previous = 1'b0;
    int reg_acks = 0;

    bit butterfly_active = 1'b0;            // the unit has no reset, so it is judged only in its own run
    butterfly_op_t butterfly_stimulus [$];
    butterfly_op_t butterfly_ops [$];
    int butterfly_latency = -1;
    int butterfly_checked = 0;
`ifdef LAUDAR_ACQ_EXTRA_CHECKS

    // The extra checks that judge what happens now stand in a queue, innermost last, and not in a
    // plain variable, because Verilator drops a store to a class member that the same task
    // overwrites later, although a task called in between reads it.
    int judging [$];
    int check_judged [EXTRA_CHECKS];
    int check_failed [EXTRA_CHECKS];
`endif

    function new(virtual acq_bench_if bus);
      vif = bus;
      shadow = '{default: 0};
      for (int i = 0; i < 8; i++) begin
        status_count[i] = 0;
      end
      for (int c = 0; c < 64; c++) begin
        window_mode[c] = WIN_IDLE;
        window_record[c] = null;
        window_count[c] = 0;
      end
    endfunction

    // FAILURES
    task automatic fail(string reason);
`ifdef LAUDAR_ACQ_EXTRA_CHECKS
      if (judging.size() > 0) begin
        check_fail(judging[$], reason);
        return;
      end
`endif
      $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
      failures++;
      if (failures >= MAX_FAILURES) begin
        $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
        $finish;
      end
    endtask
`ifdef LAUDAR_ACQ_EXTRA_CHECKS

    function automatic string check_title(int which);
      case (which)
        CHECK_DESC_READY: return "desc_ready";
        CHECK_RESET_WRITE: return "write_in_reset";
        CHECK_FRAME_CLIP: return "frame_clip";
        CHECK_ANSWER_ORDER: return "answer_order";
        default: return "one_beat_window";
      endcase
    endfunction

    // A failing extra check is counted apart and never stops the run, so that every other check
    // is still judged. Its first failures are printed with its title.
    task automatic check_fail(int which, string reason);
      check_failed[which]++;
      if (check_failed[which] <= CHECK_PRINTED) begin
        $display("BENCH FAIL %s: %s: %s (cycle %0d)", test_name, check_title(which), reason, cycle);
      end
    endtask
`endif

    // RANDOM NUMBERS
    function automatic int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function automatic int random_range(int low, int high);
      return low + int'(random_word() % (high - low + 1));
    endfunction

    // RECORDS
    function automatic burst_record new_record(int carrier, int tag, int length, int layout);
      logic [31:0] stamp;
      burst_record rec;
      stamp = random_word();
      while (by_stamp.exists(stamp)) begin
        stamp = random_word();
      end
      rec = new(all_records.size(), acq_model::make_descriptor(carrier, tag, length, layout, stamp, 9'(random_word())));
      all_records.push_back(rec);
      by_stamp[stamp] = rec;
      return rec;
    endfunction

    function automatic logic [31:0] pack_sample(real re, real im);
      longint i;
      longint q;
      i = longint'($floor(re + 0.5));
      q = longint'($floor(im + 0.5));
      if (i > 32767) begin
        i = 32767;
      end
      if (i < -32768) begin
        i = -32768;
      end
      if (q > 32767) begin
        q = 32767;
      end
      if (q < -32768) begin
        q = -32768;
      end
      return {16'(q), 16'(i)};
    endfunction

    // QPSK burst with symbol k at sample 32 + 2k + tau, midpoints between symbols, rotation and noise.
    function automatic void synthesize(burst_record rec, shape_t shape);
      logic [1:0] symbols [-40:1023];
      logic [17:0] layout;
      int offset;
      int k;
      real re;
      real im;
      real phase;
      real noise_re;
      real noise_im;
      layout = shadow.layouts[acq_model::desc_layout(rec.desc)];
      for (int i = -40; i < 1024; i++) begin
        symbols[i] = 2'(random_word());
      end
      for (int i = 0; i < 32; i++) begin
        symbols[i] = acq_model::uw_symbol(shadow.uw, i);
      end
      if (acq_model::layout_legal(layout)) begin
        for (int block = 0; block < 3; block++) begin
          for (int i = 0; i < 16; i++) begin
            symbols[8 * int'(layout[6 * block +: 6]) + i] = acq_model::pilot_symbol(shadow.pilot, i);
          end
        end
      end
      for (int n = 0; n < 1024; n++) begin
        if (shape.constant) begin
          rec.tx[n] = shape.value;
          continue;
        end
        offset = n - 32 - shape.tau;
        k = (offset >= 0) ? offset / 2 : -((1 - offset) / 2);
        re = symbols[k][0] ? -1.0 : 1.0;
        im = symbols[k][1] ? -1.0 : 1.0;
        if (offset % 2 != 0) begin
          re = (re + (symbols[k + 1][0] ? -1.0 : 1.0)) / 2.0;
          im = (im + (symbols[k + 1][1] ? -1.0 : 1.0)) / 2.0;
        end
        phase = 2.0 * 3.14159265358979 * shape.freq * real'(n) / 2.0;
        noise_re = real'(random_range(-shape.noise, shape.noise));
        noise_im = real'(random_range(-shape.noise, shape.noise));
        rec.tx[n] = pack_sample(shape.amplitude * (re * $cos(phase) - im * $sin(phase)) + noise_re,
                                shape.amplitude * (re * $sin(phase) + im * $cos(phase)) + noise_im);
      end
    endfunction

    function automatic shape_t random_shape();
      shape_t shape;
      shape.tau = random_range(-32, 32);
      shape.freq = real'(random_range(-100, 100)) / 10000.0;
      shape.amplitude = real'(random_range(1000, 9000));
      shape.noise = random_range(0, 1500);
      shape.constant = 1'b0;
      shape.value = '0;
      return shape;
    endfunction

    function automatic shape_t constant_shape(logic [31:0] value);
      shape_t shape;
      shape = random_shape();
      shape.constant = 1'b1;
      shape.value = value;
      return shape;
    endfunction

    // FRAME CORNERS
    function automatic void frame_positions(logic [17:0] layout, output int position [10]);
      for (int i = 0; i < 4; i++) begin
        position[i] = i;
      end
      for (int block = 0; block < 3; block++) begin
        position[4 + 2 * block] = int'(layout[6 * block +: 6]);
        position[5 + 2 * block] = int'(layout[6 * block +: 6]) + 1;
      end
    endfunction

    // The model's FFT stopped after the given number of passes.
    function automatic void fft_partial(input frame_t frame, input int passes, output int re [256], output int im [256]);
      int span;
      int e;
      int wr;
      int wi;
      longint t_re;
      longint t_im;
      longint a_re;
      longint a_im;
      for (int i = 0; i < 256; i++) begin
        re[i] = int'($signed(frame[acq_model::bit_reverse8(i)][19:0]));
        im[i] = int'($signed(frame[acq_model::bit_reverse8(i)][39:20]));
      end
      for (int s = 0; s < passes; s++) begin
        span = 1 << s;
        for (int j = 0; j < 256; j++) begin
          if (j[s] == 1'b0) begin
            e = (j % span) << (7 - s);
            acq_model::twiddle(e, wr, wi);
            t_re = longint'(re[j + span]) * wr - longint'(im[j + span]) * wi;
            t_im = longint'(re[j + span]) * wi + longint'(im[j + span]) * wr;
            a_re = longint'(re[j]) * 32768;
            a_im = longint'(im[j]) * 32768;
            re[j] = acq_model::round_half_even(a_re + t_re);
            im[j] = acq_model::round_half_even(a_im + t_im);
            re[j + span] = acq_model::round_half_even(a_re - t_re);
            im[j + span] = acq_model::round_half_even(a_im - t_im);
          end
        end
      end
    endfunction

    // Sample whose wipe with the given code is (re, im), for re + im even.
    function automatic logic [31:0] unwipe(int re, int im, logic [1:0] code);
      int i;
      int q;
      case (code)
        2'b00: begin
          i = (re - im) / 2;
          q = (re + im) / 2;
        end
        2'b01: begin
          i = -(re + im) / 2;
          q = (re - im) / 2;
        end
        2'b10: begin
          i = (re + im) / 2;
          q = (im - re) / 2;
        end
        default: begin
          i = (im - re) / 2;
          q = -(re + im) / 2;
        end
      endcase
      return {16'(q), 16'(i)};
    endfunction

    // Samples at timing tau whose ten frame points are exactly the given even values. Every other
    // sample is zero or a weak data symbol, so the UW points alone set the timing.
    function automatic void synthesize_frame(burst_record rec, int tau, int point_re [10], int point_im [10]);
      logic [17:0] layout;
      int position [10];
      int length;
      int k;
      int share_re;
      int share_im;
      logic [1:0] code;
      layout = shadow.layouts[acq_model::desc_layout(rec.desc)];
      length = acq_model::desc_length(rec.desc);
      frame_positions(layout, position);
      for (int n = 0; n < 1024; n++) begin
        rec.tx[n] = '0;
      end
      for (k = 32; k < length - 32; k++) begin
        if (!acq_model::is_pilot_symbol(k, layout)) begin
          rec.tx[32 + 2 * k + tau] = {16'(random_range(-200, 200)), 16'(random_range(-200, 200))};
        end
      end
      for (int i = 0; i < 10; i++) begin
        share_re = 2 * (point_re[i] / 16);
        share_im = 2 * (point_im[i] / 16);
        for (int j = 0; j < 8; j++) begin
          k = 8 * position[i] + j;
          code = (i < 4) ? acq_model::uw_symbol(shadow.uw, k) : acq_model::pilot_symbol(shadow.pilot, 8 * (i % 2) + j);
          if (j == 7) begin
            rec.tx[32 + 2 * k + tau] = unwipe(point_re[i] - 7 * share_re, point_im[i] - 7 * share_im, code);
          end
          else begin
            rec.tx[32 + 2 * k + tau] = unwipe(share_re, share_im, code);
          end
        end
      end
    endfunction

    // A 512-symbol burst on layout 0 whose peak is bin 128. The last pass forms that bin from
    // a = x[0] and b = x[128] with W^0, and the real parts of a and b are steered to a_re and b_re.
    // With a_re - b_re odd the result then lies b_re/65536 of an LSB from a rounding boundary.
    task automatic boundary_burst(int carrier, int tag, int tau, int a_re, int b_re);
      burst_record rec;
      frame_t frame;
      acq_result_t result;
      logic [17:0] layout;
      int position [10];
      int point_re [10];
      int point_im [10];
      int re [256];
      int im [256];
      rec = new_record(carrier, tag, 512, 0);
      layout = shadow.layouts[0];
      frame_positions(layout, position);

      // UW points in phase, pilot points alternating, so bin 128 collects every pilot point
      for (int i = 0; i < 10; i++) begin
        point_re[i] = 0;
        point_im[i] = (i < 4) ? 400000 : (position[i] % 2 == 0) ? 480000 : -480000;
      end
      point_re[0] = 128 * a_re;
      point_re[1] = 128 * b_re;

      // After pass 6, x[0] sums the even points and x[128] the odd ones, both through W^0 alone, so
      // point 0 steers a and point 1 steers b.
      for (int i = 0; i < 256; i++) begin
        frame[i] = '0;
      end
      for (int step = 0; step < 400; step++) begin
        for (int i = 0; i < 10; i++) begin
          frame[position[i]] = {20'(point_im[i]), 20'(point_re[i])};
        end
        fft_partial(frame, 7, re, im);
        if (re[0] == a_re && re[128] == b_re) begin
          break;
        end
        point_re[0] += (re[0] < a_re) ? 2 : (re[0] > a_re) ? -2 : 0;
        point_re[1] += (re[128] < b_re) ? 2 : (re[128] > b_re) ? -2 : 0;
      end

      // the frame that the samples give must be the one steered
      synthesize_frame(rec, tau, point_re, point_im);
      acq_model::measure(rec.tx, rec.desc, shadow, result);
      acq_model::pilot_frame(rec.tx, tau, shadow, layout, frame);
      fft_partial(frame, 7, re, im);
      if (result.status != STATUS_OK || result.tau != tau || result.peak_bin != 128 || re[0] != a_re || re[128] != b_re) begin
        fail($sformatf("boundary frame (%0d, %0d) at tau %0d not formed: status %0d tau %0d peak bin %0d a %0d b %0d",
                       a_re, b_re, tau, result.status, result.tau, result.peak_bin, re[0], re[128]));
      end
      offer(rec);
      queue_window(rec, 1'b1, 1'b1);
    endtask

    // BEAT LISTS
    function automatic void window_beats(burst_record rec, bit gate, bit pace, output beat_t list [$]);
      beat_t beat;
      list = {};
      for (int w = 0; w < rec.tx_beats; w++) begin
        for (int j = 0; j < 4; j++) begin
          beat.data[32 * j +: 32] = (w < 256) ? rec.tx[4 * w + j] : random_word();
        end
        beat.user = {rec.desc[9:6], rec.desc[5:0]};
        beat.last = (w == rec.tx_beats - 1);
        beat.idle = 1'b0;
        beat.need_id = (gate && w == 0) ? rec.id : -1;
        beat.pace = pace && (w == 0);
        list.push_back(beat);
      end
    endfunction

    task automatic queue_window(burst_record rec, bit gate, bit pace);
      beat_t list [$];
      window_beats(rec, gate, pace, list);
      foreach (list[i]) begin
        beat_queue.push_back(list[i]);
      end
    endtask

    // Interleave the windows beat by beat, the way the channelizer mixes carriers.
    task automatic queue_interleaved(burst_record recs [$], bit gate, bit pace, int gap_percent = 0);
      beat_t lists [$][$];
      beat_t list [$];
      int position [$];
      bit more;
      foreach (recs[r]) begin
        window_beats(recs[r], gate, pace, list);
        lists.push_back(list);
        position.push_back(0);
      end
      more = 1'b1;
      while (more) begin
        more = 1'b0;
        foreach (lists[r]) begin
          if (position[r] < lists[r].size()) begin
            beat_queue.push_back(lists[r][position[r]]);
            position[r]++;
            more = 1'b1;
            if (random_range(1, 100) <= gap_percent) begin
              queue_idle(random_range(1, 3));
            end
          end
        end
      end
    endtask

    task automatic queue_idle(int count);
      beat_t beat;
      beat = '{default: 0};
      beat.idle = 1'b1;
      beat.need_id = -1;
      repeat (count) begin
        beat_queue.push_back(beat);
      end
    endtask

    task automatic offer(burst_record rec);
      rec.state = REC_OFFERED;
      desc_queue.push_back(rec);
    endtask

    // BUFFER ACCOUNTING
    // A buffer is surely held until the design may free it (short window at TLAST, status 4 or 5 at
    // the window's end, status 0 at its last data beat), and possibly held until FREE_MARGIN cycles
    // after its packet. A window that finds only possibly held buffers free may be answered
    // OVERFLOW or measured, and either answer is accepted.
    function automatic void count_buffers(longint at, output int sure, output int maybe);
      sure = 0;
      maybe = 0;
      foreach (holders[i]) begin
        if (holders[i].free_sure >= 0 && at >= holders[i].free_sure) begin
          continue;
        end
        if (holders[i].free_possible >= 0 && at >= holders[i].free_possible) begin
          maybe++;
        end
        else begin
          sure++;
        end
      end
    endfunction

    function automatic void prune_holders(longint at);
      for (int i = holders.size() - 1; i >= 0; i--) begin
        if (holders[i].free_sure >= 0 && at >= holders[i].free_sure) begin
          holders.delete(i);
        end
      end
    endfunction

    function automatic void prune_live();
      for (int i = live.size() - 1; i >= 0; i--) begin
        if (live[i].state == REC_DONE || live[i].state == REC_LOST) begin
          live.delete(i);
        end
      end
    endfunction

    function automatic void answer(burst_record rec, int status);
      rec.result = '{default: 0};
      rec.result.status = status;
      rec.expected = {};
      rec.expected.push_back(acq_model::plain_header(rec.desc, status));
      rec.state = REC_ANSWERED;
    endfunction

    // INGRESS MIRROR
    task automatic ingress_beat(beat_t beat, longint at);
      int carrier;
      int tag;
      int distance;
      int sure;
      int maybe;
      burst_record rec;
      carrier = int'(beat.user[5:0]);
      tag = int'(beat.user[9:6]);
      last_sample_cycle = at;

      // window start
      if (window_mode[carrier] == WIN_IDLE) begin
        foreach (live[i]) begin
          distance = (tag - acq_model::desc_tag(live[i].desc)) & 15;
          if (live[i].state == REC_WAITING && acq_model::desc_carrier(live[i].desc) == carrier && distance >= 1 && distance <= 8) begin
            answer(live[i], STATUS_MISSED_WINDOW);
          end
        end
        rec = null;
        foreach (live[i]) begin
          if (rec == null && live[i].state == REC_WAITING && acq_model::desc_carrier(live[i].desc) == carrier && acq_model::desc_tag(live[i].desc) == tag) begin
            rec = live[i];
          end
        end
        window_record[carrier] = rec;
        window_count[carrier] = 0;
        if (rec == null) begin
          window_mode[carrier] = WIN_DROP;
        end
        else if (!acq_model::descriptor_valid(rec.desc, shadow)) begin
          answer(rec, STATUS_DESCRIPTOR_ERROR);
          window_mode[carrier] = WIN_DISCARD;
        end
        else begin
          count_buffers(at, sure, maybe);
          if (sure >= 4) begin
            answer(rec, STATUS_OVERFLOW);
            window_mode[carrier] = WIN_DISCARD;
          end
          else begin
            rec.state = REC_FILLING;
            rec.first_beat_cycle = at;
            rec.maybe_overflow = (sure + maybe >= 4);
            if (rec.maybe_overflow) begin
              rec.free_possible = at;
            end
            holders.push_back(rec);
            window_mode[carrier] = WIN_FILL;
          end
        end
      end

      // window body
      rec = window_record[carrier];
      case (window_mode[carrier])
        WIN_DROP: begin
          dropped_beats++;
        end
        WIN_FILL: begin
          for (int j = 0; j < 4; j++) begin
            rec.rx[4 * window_count[carrier] + j] = beat.data[32 * j +: 32];
          end
          window_count[carrier]++;
          if (window_count[carrier] == acq_model::desc_length(rec.desc) / 2) begin
            window_mode[carrier] = WIN_DISCARD;
            rec.last_beat_cycle = at;
            if (rec.state == REC_FILLING) begin
              acq_model::acquire(rec.rx, rec.desc, shadow, rec.result, rec.expected);
              rec.state = REC_ANSWERED;
              if (rec.result.status != STATUS_OK && rec.free_possible < 0) begin
                rec.free_possible = at;
              end
            end
          end
          else if (beat.last) begin
            rec.last_beat_cycle = at;
            if (rec.state == REC_FILLING) begin
              answer(rec, STATUS_SHORT_WINDOW);
              if (rec.free_possible < 0) begin
                rec.free_possible = at;
              end
            end
          end
        end
        default: begin
        end
      endcase
      if (beat.last) begin
        window_mode[carrier] = WIN_IDLE;
        window_record[carrier] = null;
      end
    endtask

    // EGRESS CHECK
    function automatic string header_text(logic [127:0] beat);
      return $sformatf("stamp %h carrier %0d tag %0d status %0d tau %0d count %0d freq %0d peak %0d rest %h/%h",
                       beat[31:0], beat[37:32], beat[41:38], beat[44:42], $signed(beat[54:48]), beat[63:55],
                       $signed(beat[79:64]), beat[111:80], beat[47:45], beat[127:112]);
    endfunction

    task automatic finish_packet(burst_record rec, longint at);
      rec.state = REC_DONE;
      if (rec.free_possible < 0) begin
        rec.free_possible = at;
      end
      rec.free_sure = at + longint'(FREE_MARGIN);
      rx_record = null;
      rx_index = 0;
    endtask

    task automatic egress_beat(logic [127:0] data, bit last, bit user, longint at);
      burst_record rec;
      logic [127:0] overflow;
      if (rx_record == null) begin
        if (!user) begin
          fail($sformatf("data beat %h outside a packet", data));
          return;
        end
        if (!by_stamp.exists(data[31:0])) begin
          fail($sformatf("header of no descriptor: %s", header_text(data)));
          return;
        end
        rec = by_stamp[data[31:0]];
        if (rec.state == REC_DONE) begin
          fail($sformatf("descriptor answered twice: %s", header_text(data)));
          return;
        end
        if (rec.state == REC_LOST) begin
          fail($sformatf("answer to a descriptor cleared by reset: %s", header_text(data)));
          return;
        end
        overflow = acq_model::plain_header(rec.desc, STATUS_OVERFLOW);
        if (rec.maybe_overflow && data == overflow && (rec.state == REC_FILLING || rec.state == REC_ANSWERED)) begin
          rec.result = '{default: 0};
          rec.result.status = STATUS_OVERFLOW;
          rec.expected = {};
          rec.expected.push_back(overflow);
          rec.state = REC_ANSWERED;
          rec.free_possible = at;
        end
        if (rec.state != REC_ANSWERED) begin
          fail($sformatf("answer before its outcome is known (state %0d): %s", rec.state, header_text(data)));
          return;
        end
        headers_received++;
        status_count[data[44:42]]++;
        rec.header_cycle = at;
        if (data !== rec.expected[0]) begin
          fail($sformatf("header mismatch, expected %s", header_text(rec.expected[0])));
          $display("  seen                     %s", header_text(data));
        end
        if (data[44:42] == 3'(STATUS_OK)) begin
          burst_headers++;
          ok_header_cycles.push_back(at);
          if (rec.last_beat_cycle >= 0 && at - rec.last_beat_cycle > longint'(worst_latency)) begin
            worst_latency = int'(at - rec.last_beat_cycle);
          end
        end
        else begin
          error_headers++;
        end
        if (last != (rec.expected.size() == 1)) begin
          fail($sformatf("header TLAST %0d with %0d data beats to follow", last, rec.expected.size() - 1));
        end
        rx_record = rec;
        rx_index = 1;
        if (rec.expected.size() == 1 || last) begin
          finish_packet(rec, at);
        end
        return;
      end
      rec = rx_record;
      if (user) begin
        fail($sformatf("header inside a packet after beat %0d of %0d: %s", rx_index, rec.expected.size(), header_text(data)));
        finish_packet(rec, at);
        egress_beat(data, last, user, at);
        return;
      end
      if (data !== rec.expected[rx_index]) begin
        fail($sformatf("data beat %0d of carrier %0d: expected %h seen %h", rx_index, acq_model::desc_carrier(rec.desc),
                       rec.expected[rx_index], data));
      end
      if (last != (rx_index == rec.expected.size() - 1)) begin
        fail($sformatf("TLAST %0d on data beat %0d of %0d", last, rx_index, rec.expected.size() - 1));
      end
      rx_index++;
      if (last || rx_index == rec.expected.size()) begin
        finish_packet(rec, at);
      end
    endtask

    // COMPUTE RESET MIRROR
    task automatic purge();
      foreach (all_records[i]) begin
        if (all_records[i].state >= REC_OFFERED && all_records[i].state <= REC_ANSWERED) begin
          all_records[i].state = REC_LOST;
        end
      end
      prune_live();
      desc_queue = {};
      for (int i = beat_queue.size() - 1; i >= 0; i--) begin
        if (beat_queue[i].idle) begin
          beat_queue.delete(i);
        end
      end
      holders = {};
      for (int c = 0; c < 64; c++) begin
        window_mode[c] = WIN_IDLE;
        window_record[c] = null;
        window_count[c] = 0;
      end
      rx_record = null;
      rx_index = 0;
      egress_waiting = 1'b0;
      dropped_beats = 0;
      error_headers = 0;
      burst_headers = 0;
      descriptors_accepted = 0;
      headers_received = 0;
      shadow = '{default: 0};
      shadow_enable = 1'b0;
      enable_changed_cycle = cycle;
    endtask

    // CLOCK DOMAIN
    task automatic clock_rise();
      cycle++;
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
        $finish;
      end
    endtask

    // Every input changes at the falling edge, and a transfer is booked here for the next rising
    // edge, because every handshake output of the design comes from a flop.
    task automatic clock_fall();
      longint at;
      int sure;
      int maybe;
      bit gated;
      beat_t beat;
      burst_record rec;
      at = cycle + 1;

      // compute reset
      if (!vif.rst_n && !reset_active) begin
        reset_active = 1'b1;
        reset_purged = 1'b0;
        reset_fall_cycle = cycle;
        reset_rise_cycle = -1;
      end
      if (reset_active && vif.rst_n && reset_rise_cycle < 0) begin
        reset_rise_cycle = cycle;
        tready_rise_cycle = -1;
      end
      if (reset_active && !reset_purged && cycle >= reset_fall_cycle + 5) begin
        purge();
        reset_purged = 1'b1;
        started = 1'b1;
      end
      if (reset_active && reset_purged && reset_rise_cycle >= 0 && vif.s_axis_tready === 1'b1) begin
        reset_active = 1'b0;
        tready_rise_cycle = at;
        if (cycle < reset_fall_cycle + 24) begin
          fail($sformatf("s_axis_tready back %0d cycles after rst_n fell", cycle - reset_fall_cycle));
        end
      end
      if (reset_active && reset_purged) begin
        if (vif.s_axis_tready !== 1'b0 || vif.desc_ready !== 1'b0 || vif.m_axis_tvalid !== 1'b0) begin
          fail($sformatf("port active in reset: s_axis_tready %b desc_ready %b m_axis_tvalid %b",
                         vif.s_axis_tready, vif.desc_ready, vif.m_axis_tvalid));
        end
      end

      // first cycle of a compute reset
      if (reset_active && tready_previous && vif.s_axis_tready === 1'b0) begin
        reset_starts++;
        reset_start_tvalid = tvalid_previous;
        reset_start_desc_ready = desc_ready_previous;
        if (vif.m_axis_tvalid !== 1'b0 || vif.desc_ready !== 1'b0) begin
          fail($sformatf("first cycle of reset: m_axis_tvalid %b desc_ready %b with s_axis_tready low",
                         vif.m_axis_tvalid, vif.desc_ready));
        end
      end
      tready_previous = (vif.s_axis_tready === 1'b1);
      tvalid_previous = (vif.m_axis_tvalid === 1'b1);
      desc_ready_previous = (vif.desc_ready === 1'b1);

      if (reset_active && reset_rise_cycle >= 0 && cycle > reset_rise_cycle + 60) begin
        fail("s_axis_tready still low 60 cycles after reset");
        reset_active = 1'b0;
      end
      if (!reset_active && vif.s_axis_tready !== 1'b1) begin
        fail("s_axis_tready low outside reset");
      end

      // samples
      vif.s_axis_tvalid = 1'b0;
      if (vif.rst_n && !reset_active && beat_queue.size() > 0 && beat_queue[0].idle) begin
        void'(beat_queue.pop_front());
      end
      else if (vif.rst_n && !reset_active && vif.s_axis_tready === 1'b1 && beat_queue.size() > 0 && !beat_queue[0].idle) begin
        beat = beat_queue[0];
        gated = 1'b0;
        if (beat.need_id >= 0) begin
          rec = all_records[beat.need_id];
          if (rec.state <= REC_OFFERED || (rec.state != REC_LOST && rec.accept_cycle + longint'(DESC_ADVANCE) > at)) begin
            gated = 1'b1;
          end
        end
        if (beat.pace) begin
          count_buffers(at, sure, maybe);
          if (sure + maybe >= 4) begin
            gated = 1'b1;
          end
        end
        if (!gated) begin
          void'(beat_queue.pop_front());
          vif.s_axis_tvalid = 1'b1;
          vif.s_axis_tdata = beat.data;
          vif.s_axis_tuser = beat.user;
          vif.s_axis_tlast = beat.last;
          if (first_beat_after_reset < 0) begin
            first_beat_after_reset = at;
          end
          ingress_beat(beat, at);
        end
      end

      // descriptors
      vif.desc_valid = 1'b0;
      if (started && vif.desc_ready === 1'b1 && !shadow_enable && !control_write_pending && cycle > enable_changed_cycle + 3) begin
        fail("desc_ready high while disabled");
      end
      if (vif.rst_n && !reset_active && vif.desc_ready === 1'b1 && desc_queue.size() > 0) begin
        rec = desc_queue.pop_front();
        vif.desc_valid = 1'b1;
        vif.desc_data = rec.desc;
        rec.state = REC_WAITING;
        rec.accept_cycle = at;
        live.push_back(rec);
        descriptors_accepted++;
        if (descriptors_accepted - headers_received > 9) begin
          fail($sformatf("%0d descriptors accepted with %0d answers sent", descriptors_accepted, headers_received));
        end
      end

      // egress
      if (egress_waiting && (vif.rst_n && !reset_active)) begin
        if (vif.m_axis_tvalid !== 1'b1 || {vif.m_axis_tuser, vif.m_axis_tlast, vif.m_axis_tdata} !== egress_waiting_beat) begin
          fail("m_axis beat changed or withdrawn before it was accepted");
        end
      end
      case (ready_mode)
        READY_ALWAYS: vif.m_axis_tready = 1'b1;
        READY_LOW: vif.m_axis_tready = 1'b0;
        default: vif.m_axis_tready = (random_range(1, 100) <= ready_percent);
      endcase
      egress_waiting = 1'b0;
      if (!started) begin
      end
      else if (vif.m_axis_tvalid === 1'b1) begin
        if (vif.m_axis_tready) begin
`ifdef LAUDAR_ACQ_EXTRA_CHECKS
          judged_egress_beat(vif.m_axis_tdata, vif.m_axis_tlast, vif.m_axis_tuser, at);
`else
          egress_beat(vif.m_axis_tdata, vif.m_axis_tlast, vif.m_axis_tuser, at);
`endif
        end
        else begin
          egress_waiting = 1'b1;
          egress_waiting_beat = {vif.m_axis_tuser, vif.m_axis_tlast, vif.m_axis_tdata};
        end
      end
      else if (vif.m_axis_tvalid !== 1'b0 && !reset_active) begin
        fail("m_axis_tvalid unknown");
      end
      prune_holders(at);
`ifdef LAUDAR_ACQ_EXTRA_CHECKS
      check_desc_ready();
`endif
    endtask

`ifdef LAUDAR_ACQ_EXTRA_CHECKS
    // A beat of a burst that an extra check sent is judged under that check.
    task automatic judged_egress_beat(logic [127:0] data, bit last, bit user, longint at);
      burst_record rec;
      rec = rx_record;
      if (rec == null && user && by_stamp.exists(data[31:0])) begin
        rec = by_stamp[data[31:0]];
      end
      if (rec == null) begin
        egress_beat(data, last, user, at);
        return;
      end
      if (rec.check < 0) begin
        egress_beat(data, last, user, at);
        return;
      end
      judging.push_back(rec.check);
      check_judged[rec.check]++;
      egress_beat(data, last, user, at);
      void'(judging.pop_back());
    endtask

    // DESCRIPTOR QUEUE MIRROR
    int entries_used = 0;                   // queue entries in use in this cycle
    bit entry_arriving = 1'b0;              // transfer in this cycle, in use from the next
    bit header_valid_seen [logic [31:0]];
    bit ready_judged = 1'b0;
    bit ready_due = 1'b0;                   // desc_ready for the next cycle if it is out of reset
    int entries_used_before = 0;

    // An entry is in use from the cycle after its descriptor transfers until the cycle before its
    // header is first valid. The cycle in which a CONTROL write reaches enable is not seen at the
    // ports, so cycles up to the end of that write are not judged.
    task automatic check_desc_ready();
      bit out_of_reset;
      logic [31:0] stamp;
      out_of_reset = (vif.s_axis_tready === 1'b1);
      entries_used += entry_arriving;
      entry_arriving = 1'b0;
      if (!out_of_reset) begin
        entries_used = 0;
      end

      // headers first valid in this cycle
      stamp = vif.m_axis_tdata[31:0];
      if (out_of_reset && vif.m_axis_tvalid === 1'b1 && vif.m_axis_tuser === 1'b1 && !header_valid_seen.exists(stamp)) begin
        header_valid_seen[stamp] = 1'b1;
        entries_used--;
      end

      if (ready_judged) begin
        check_judged[CHECK_DESC_READY]++;
        if (vif.desc_ready !== (ready_due && out_of_reset)) begin
          check_fail(CHECK_DESC_READY, $sformatf("desc_ready %b, expected %b with %0d queue entries in use in the cycle before",
                                                 vif.desc_ready, ready_due && out_of_reset, entries_used_before));
        end
      end

      // rule for the next cycle
      ready_judged = started && !control_write_pending && cycle > enable_changed_cycle;
      ready_due = out_of_reset && shadow_enable && 8 - entries_used >= ((vif.desc_ready === 1'b1) ? 2 : 1);
      entries_used_before = entries_used;
      entry_arriving = (vif.desc_valid === 1'b1 && vif.desc_ready === 1'b1);
    endtask
`endif

    // REGISTER PORT MONITOR
    // Sampled at the rising edge, where the block's flops still show the last cycle. The master
    // drops reg_req half a cycle after it sees reg_ack, so a new acknowledge is judged against the
    // request of the previous edge.
    task automatic register_rise();
      if (!vif.reg_rst_n) begin
        reg_low_cycles++;
        reg_high_cycles = 0;
      end
      else begin
        reg_low_cycles = 0;
        reg_high_cycles++;
      end
      if (reg_low_cycles > 4 && vif.reg_ack !== 1'b0) begin
        fail("reg_ack high in register reset");
      end
      if (reg_high_cycles > 2) begin
        if (vif.reg_ack === 1'b1 && !reg_acked) begin
          if (!reg_req_previous) begin
            fail("reg_ack raised with no request");
          end
          reg_acks++;
        end
      end
      // The synchronized reset clears reg_ack up to four edges after the pin
      // was last seen low, which can be after a short pulse has ended.
      if (reg_high_cycles > 4) begin
        if (vif.reg_ack !== 1'b1 && reg_acked && vif.reg_req && reg_req_previous) begin
          fail("reg_ack dropped while reg_req is high");
        end
      end
      reg_acked = (vif.reg_ack === 1'b1);
      reg_req_previous = vif.reg_req;
    endtask

    // REGISTER ACCESS
    function automatic bit at_reg_falling_edge();
      longint picoseconds;
      picoseconds = longint'($realtime * 1000.0 + 0.5) - longint'(REG_PHASE * 1000.0 + 0.5) - 2000;
      return picoseconds >= 0 && picoseconds % 4000 == 0 && vif.reg_clk == 1'b0;
    endfunction

    task automatic reg_start(bit write, logic [7:0] address, logic [31:0] data);
      if (!at_reg_falling_edge()) begin
        @(negedge vif.reg_clk);
      end
      while (vif.reg_ack !== 1'b0) begin
        @(negedge vif.reg_clk);
      end
      vif.reg_we = write;
      vif.reg_addr = address;
      vif.reg_wdata = data;
      vif.reg_req = 1'b1;
    endtask

    task automatic reg_wait_ack(output logic [31:0] data, output bit error);
      int waited;
      waited = 0;
      data = '0;
      error = 1'b1;
      forever begin
        @(negedge vif.reg_clk);
        if (vif.reg_ack === 1'b1) begin
          break;
        end
        waited++;
        if (waited > 400) begin
          fail($sformatf("no reg_ack for address %h", vif.reg_addr));
          vif.reg_req = 1'b0;
          return;
        end
      end
      data = vif.reg_rdata;
      error = vif.reg_err;
      vif.reg_req = 1'b0;
      waited = 0;
      while (vif.reg_ack !== 1'b0) begin
        @(negedge vif.reg_clk);
        waited++;
        if (waited > 400) begin
          fail("reg_ack stuck high");
          return;
        end
      end
    endtask

    task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data_in,
                              output logic [31:0] data_out, output bit error);
      reg_start(write, address, data_in);
      reg_wait_ack(data_out, error);
    endtask

    function automatic void shadow_write(logic [7:0] address, logic [31:0] data);
      case (address)
        REG_CONTROL: begin
          shadow_enable = data[0];
          enable_changed_cycle = cycle;
        end
        REG_UW_LOW: shadow.uw[31:0] = data;
        REG_UW_HIGH: shadow.uw[63:32] = data;
        REG_PILOT: shadow.pilot = data;
        REG_CORR_THRESHOLD: shadow.corr_threshold = data;
        REG_PEAK_THRESHOLD: shadow.peak_threshold = data;
        default: begin
          if (address >= REG_LAYOUT0 && address < REG_LAYOUT0 + 8) begin
            shadow.layouts[address - REG_LAYOUT0] = acq_model::layout_from_register(data);
          end
        end
      endcase
    endfunction

    function automatic logic [31:0] shadow_value(logic [7:0] address);
      case (address)
        REG_CONTROL: return {31'd0, shadow_enable};
        REG_UW_LOW: return shadow.uw[31:0];
        REG_UW_HIGH: return shadow.uw[63:32];
        REG_PILOT: return shadow.pilot;
        REG_CORR_THRESHOLD: return shadow.corr_threshold;
        REG_PEAK_THRESHOLD: return shadow.peak_threshold;
        REG_DROPPED_BEATS: return dropped_beats;
        REG_ERROR_HEADERS: return error_headers;
        REG_BURST_HEADERS: return burst_headers;
        default: begin
          if (address >= REG_LAYOUT0 && address < REG_LAYOUT0 + 8) begin
            return acq_model::layout_to_register(shadow.layouts[address - REG_LAYOUT0]);
          end
          return '0;
        end
      endcase
    endfunction

    task automatic reg_write(logic [7:0] address, logic [31:0] data, bit expect_error);
      logic [31:0] read_data;
      bit error;
      if (address == REG_CONTROL) begin
        control_write_pending = 1'b1;
      end
      reg_access(1'b1, address, data, read_data, error);
      if (error != expect_error) begin
        fail($sformatf("write %h to %h: reg_err %0d, expected %0d", data, address, error, expect_error));
      end
      if (read_data !== '0) begin
        fail($sformatf("write to %h returned reg_rdata %h", address, read_data));
      end
      if (!error) begin
        shadow_write(address, data);
      end
      control_write_pending = 1'b0;
    endtask

    task automatic reg_check(logic [7:0] address, logic [31:0] expected, bit expect_error);
      logic [31:0] read_data;
      bit error;
      reg_access(1'b0, address, '0, read_data, error);
      if (error != expect_error) begin
        fail($sformatf("read of %h: reg_err %0d, expected %0d", address, error, expect_error));
      end
      if (read_data !== expected) begin
        fail($sformatf("read of %h: %h, expected %h", address, read_data, expected));
      end
    endtask

    task automatic reg_read(logic [7:0] address, output logic [31:0] data);
      bit error;
      reg_access(1'b0, address, '0, data, error);
      if (error) begin
        fail($sformatf("read of %h refused", address));
      end
    endtask

    task automatic check_counters();
      reg_check(REG_DROPPED_BEATS, dropped_beats, 1'b0);
      reg_check(REG_ERROR_HEADERS, error_headers, 1'b0);
      reg_check(REG_BURST_HEADERS, burst_headers, 1'b0);
    endtask

    // SEQUENCING
    task automatic wait_cycles(int count);
      repeat (count) begin
        @(posedge vif.clk);
      end
    endtask

    function automatic bit quiet();
      if (beat_queue.size() > 0 || desc_queue.size() > 0 || rx_record != null) begin
        return 1'b0;
      end
      foreach (live[i]) begin
        if (live[i].state != REC_DONE && live[i].state != REC_LOST) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    task automatic wait_quiet(int limit);
      int waited;
      waited = 0;
      while (!quiet()) begin
        @(posedge vif.clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("not quiet after %0d cycles: %0d beats, %0d descriptors to send, packet open %0d",
                         limit, beat_queue.size(), desc_queue.size(), rx_record != null));
          foreach (live[i]) begin
            if (live[i].state != REC_DONE && live[i].state != REC_LOST) begin
              $display("  outstanding carrier %0d tag %0d length %0d state %0d", acq_model::desc_carrier(live[i].desc),
                       acq_model::desc_tag(live[i].desc), acq_model::desc_length(live[i].desc), live[i].state);
            end
          end
          return;
        end
      end
      prune_live();
      wait_cycles(FREE_MARGIN + 2);
    endtask

    // The stretched register reset ends at the tenth reg_clk edge that sees reg_rst_n high.
    task automatic wait_register_reset();
      while (reg_high_cycles < 10) begin
        @(posedge vif.reg_clk);
      end
    endtask

    task automatic compute_reset(int low_cycles);
      @(posedge vif.clk);
      vif.rst_n = 1'b0;
      wait_cycles(low_cycles);
      vif.rst_n = 1'b1;
      while (reset_active) begin
        @(posedge vif.clk);
      end
    endtask

    // Default register contents: a UW, a pilot pattern and seven legal layouts (LAYOUT7 stays at reset).
    task automatic configure();
      reg_write(REG_UW_LOW, 32'h9c3a5e17, 1'b0);
      reg_write(REG_UW_HIGH, 32'hd2b46f81, 1'b0);
      reg_write(REG_PILOT, 32'h4b2de871, 1'b0);
      reg_write(REG_CORR_THRESHOLD, 32'h0, 1'b0);
      reg_write(REG_PEAK_THRESHOLD, 32'h0, 1'b0);
      reg_write(REG_LAYOUT0 + 0, acq_model::layout_to_register({6'd50, 6'd26, 6'd6}), 1'b0);
      reg_write(REG_LAYOUT0 + 1, acq_model::layout_to_register({6'd8, 6'd6, 6'd4}), 1'b0);
      reg_write(REG_LAYOUT0 + 2, acq_model::layout_to_register({6'd58, 6'd6, 6'd4}), 1'b0);
      reg_write(REG_LAYOUT0 + 3, acq_model::layout_to_register({6'd25, 6'd15, 6'd5}), 1'b0);
      reg_write(REG_LAYOUT0 + 4, acq_model::layout_to_register({6'd30, 6'd20, 6'd10}), 1'b0);
      reg_write(REG_LAYOUT0 + 5, acq_model::layout_to_register({6'd20, 6'd12, 6'd4}), 1'b0);
      reg_write(REG_LAYOUT0 + 6, acq_model::layout_to_register({6'd58, 6'd56, 6'd54}), 1'b0);
    endtask

    // A layout among 0..6 that fits a window of the given length.
    function automatic int fitting_layout(int length);
      int choice;
      for (int attempt = 0; attempt < 50; attempt++) begin
        choice = random_range(0, 6);
        if (8 * int'(shadow.layouts[choice][17:12]) + 16 <= length - 32) begin
          return choice;
        end
      end
      return 1;
    endfunction

    function automatic int random_length(int low, int high);
      return 8 * random_range((low + 7) / 8, high / 8);
    endfunction

    task automatic start_up(bit request_held);
      int acks;
      vif.rst_n = 1'b0;
      vif.reg_rst_n = 1'b0;
      if (request_held) begin
        vif.reg_we = 1'b1;
        vif.reg_addr = REG_PEAK_THRESHOLD;
        vif.reg_wdata = POWER_UP_WORD;
        vif.reg_req = 1'b1;
      end
      wait_cycles(12);
      vif.rst_n = 1'b1;
      #(5.0);
      vif.reg_rst_n = 1'b1;
      while (reset_active) begin
        @(posedge vif.clk);
      end
      wait_register_reset();

      // write held from power-up
      // Whatever state request_dropped powers up in, the write must wait
      // until reg_req has been low.
      if (request_held) begin
        acks = 0;
        repeat (40) begin
          @(negedge vif.reg_clk);
          if (vif.reg_ack !== 1'b0) begin
            acks++;
          end
        end
        if (acks > 0) begin
          fail($sformatf("write of %h held high from power-up through the first register reset: reg_ack high for %0d of 40 reg_clk cycles after the reset, before reg_req had been low",
                         POWER_UP_WORD, acks));
        end
        vif.reg_req = 1'b0;
        reg_check(REG_PEAK_THRESHOLD, 32'h0, 1'b0);
        reg_write(REG_PEAK_THRESHOLD, POWER_UP_WORD, 1'b0);
        reg_check(REG_PEAK_THRESHOLD, POWER_UP_WORD, 1'b0);
      end

      configure();
      reg_write(REG_CONTROL, 32'h1, 1'b0);
    endtask

    // A burst on a new descriptor, offered now and sent as its own window.
    task automatic simple_burst(int carrier, int tag, int length, int layout, shape_t shape,
                                output burst_record rec);
      rec = new_record(carrier, tag, length, layout);
      synthesize(rec, shape);
      offer(rec);
      queue_window(rec, 1'b1, 1'b1);
    endtask

    // BUTTERFLY UNIT
    function automatic int random_sample();
      return random_range(-(1 << 19), (1 << 19) - 1);
    endfunction

    function automatic int random_coefficient();
      return random_range(-32768, 32767);
    endfunction

    function automatic int clamp_sample(longint value);
      if (value > (1 << 19) - 1) begin
        return (1 << 19) - 1;
      end
      if (value < -(1 << 19)) begin
        return -(1 << 19);
      end
      return int'(value);
    endfunction

    // Inverse of an odd number modulo 2^15, by Newton steps.
    function automatic longint inverse15(longint value);
      longint inverse;
      value &= 64'h7fff;
      inverse = value;
      repeat (4) begin
        inverse = (inverse * (2 - value * inverse)) & 64'h7fff;
      end
      return inverse;
    endfunction

    // The first component of a pair that has the given low 15 bits, high bits at random.
    function automatic int with_low15(longint low);
      return clamp_sample(longint'(random_range(-16, 15)) * 32768 + (low & 64'h7fff));
    endfunction

    task automatic butterfly_check();
      butterfly_op_t op;
      if (vif.bf_valid_out === 1'b1) begin
        if (butterfly_ops.size() == 0) begin
          fail("butterfly valid_out without valid_in");
          return;
        end
        op = butterfly_ops.pop_front();
        if (butterfly_latency < 0) begin
          butterfly_latency = int'(cycle - op.issued);
          $display("butterfly latency %0d cycles", butterfly_latency);
        end
        else if (cycle - op.issued != longint'(butterfly_latency)) begin
          fail($sformatf("butterfly result after %0d cycles, not %0d", cycle - op.issued, butterfly_latency));
        end
        if (vif.bf_sum !== op.sum || vif.bf_difference !== op.difference) begin
          fail($sformatf("butterfly a %h b %h twiddle %h rotate %0d: A %h B %h, expected %h %h", op.a, op.b,
                         op.twiddle, op.rotate, vif.bf_sum, vif.bf_difference, op.sum, op.difference));
        end
        butterfly_checked++;
      end
      else if (vif.bf_valid_out !== 1'b0) begin
        fail("butterfly valid_out unknown");
      end
      if (butterfly_ops.size() > 0 && cycle - butterfly_ops[0].issued >= longint'(BUTTERFLY_DEPTH_LIMIT)) begin
        fail($sformatf("no butterfly result %0d cycles after valid_in", cycle - butterfly_ops[0].issued));
        void'(butterfly_ops.pop_front());
      end
    endtask

    // Called at every falling edge: check what leaves the unit, then take the next operation for
    // the bench module to drive.
    task automatic butterfly_fall(output butterfly_op_t drive);
      if (butterfly_active) begin
        butterfly_check();
      end
      drive = '{default: 0};
      if (butterfly_stimulus.size() > 0) begin
        drive = butterfly_stimulus.pop_front();
        drive.issued = cycle;
        if (drive.valid) begin
          butterfly_ops.push_back(drive);
        end
      end
    endtask

    task automatic butterfly_queue(bit valid, int a_re, int a_im, int b_re, int b_im, int wr, int wi, bit rotate);
      butterfly_op_t op;
      int sum_re;
      int sum_im;
      int difference_re;
      int difference_im;
      op.valid = valid;
      op.a = {20'(a_im), 20'(a_re)};
      op.b = {20'(b_im), 20'(b_re)};
      op.twiddle = {16'(wi), 16'(wr)};
      op.rotate = rotate;
      op.issued = -1;

      // -j W = wi - j wr, with wr = -32768 giving +32768
      if (rotate) begin
        acq_model::butterfly(a_re, a_im, b_re, b_im, wi, -wr, sum_re, sum_im, difference_re, difference_im);
      end
      else begin
        acq_model::butterfly(a_re, a_im, b_re, b_im, wr, wi, sum_re, sum_im, difference_re, difference_im);
      end
      op.sum = {20'(sum_im), 20'(sum_re)};
      op.difference = {20'(difference_im), 20'(difference_re)};
      butterfly_stimulus.push_back(op);
      while (butterfly_stimulus.size() > 64) begin
        @(posedge vif.clk);
      end
    endtask

    task automatic butterfly_drain();
      while (butterfly_stimulus.size() > 0) begin
        @(posedge vif.clk);
      end
      wait_cycles(BUTTERFLY_DEPTH_LIMIT + 1);
    endtask

    // Operands whose W b lies within a few LSB of a multiple of 2^15, in both components or in
    // one. With a of the right parity, a * 2^15 +/- W b + 2^15 then lies within a few LSB of a
    // multiple of 2^16, and a carry from bit 4 decides bit 16. One operation in eight takes the
    // other parity.
    task automatic butterfly_near_tie(bit both, int spread);
      int wr;
      int wi;
      int wr_used;
      int wi_used;
      bit rotate;
      longint target_re;
      longint target_im;
      longint inverse;
      longint t_re;
      longint t_im;
      int a_re;
      int a_im;
      int b_re;
      int b_im;
      rotate = random_range(0, 1);
      target_re = random_range(-spread, spread);
      target_im = random_range(-spread, spread);
      if (both) begin
        do begin
          wr = random_coefficient();
          wi = random_coefficient();
        end while (((wr ^ wi) & 1) == 0);
        wr_used = rotate ? wi : wr;
        wi_used = rotate ? -wr : wi;

        // [tr ti] = [wr -wi; wi wr] [br bi], and the determinant wr^2 + wi^2 is odd
        inverse = inverse15(longint'(wr_used) * wr_used + longint'(wi_used) * wi_used);
        b_re = with_low15(inverse * (longint'(wr_used) * target_re + longint'(wi_used) * target_im));
        b_im = with_low15(inverse * (longint'(wr_used) * target_im - longint'(wi_used) * target_re));
      end
      else begin
        do begin
          wr = random_coefficient();
          wi = random_coefficient();
        end while (((rotate ? wi : wr) & 1) == 0);
        wr_used = rotate ? wi : wr;
        wi_used = rotate ? -wr : wi;
        inverse = inverse15(wr_used);

        // one component only, tr = br wr - bi wi or ti = br wi + bi wr
        if (random_range(0, 1)) begin
          b_im = random_sample();
          b_re = with_low15(inverse * (target_re + longint'(b_im) * wi_used));
        end
        else begin
          b_re = random_sample();
          b_im = with_low15(inverse * (target_im - longint'(b_re) * wi_used));
        end
      end
      t_re = longint'(b_re) * wr_used - longint'(b_im) * wi_used;
      t_im = longint'(b_re) * wi_used + longint'(b_im) * wr_used;
      a_re = random_sample();
      a_im = random_sample();
      if (random_range(0, 7) != 0) begin
        a_re[0] = !(((t_re - target_re) >>> 15) & 1);
        a_im[0] = !(((t_im - target_im) >>> 15) & 1);
      end
      butterfly_queue(1'b1, a_re, a_im, b_re, b_im, wr, wi, rotate);
    endtask

    // Whether a * 2^15 +/- t + 2^15 lies 1 to 15 above a multiple of 2^16, where a carry of 16
    // lost in the final add lowers the result by one LSB.
    function automatic bit just_above(longint sum);
      int low;
      low = int'((sum + 32768) & 64'hffff);
      return low > 0 && low < 16;
    endfunction

    // Whether the last FFT pass of a frame meets such a sum in the butterfly that gives the peak
    // bin or a neighbour, whose powers the header carries. An error in an earlier pass is halved by
    // every pass after it.
    function automatic bit last_pass_just_above(frame_t frame, int peak);
      int re [256];
      int im [256];
      int span;
      int e;
      int wr;
      int wi;
      int bin;
      int j;
      longint t_re;
      longint t_im;
      for (int i = 0; i < 256; i++) begin
        re[i] = int'($signed(frame[acq_model::bit_reverse8(i)][19:0]));
        im[i] = int'($signed(frame[acq_model::bit_reverse8(i)][39:20]));
      end
      for (int pass = 0; pass < 7; pass++) begin
        span = 1 << pass;
        for (int i = 0; i < 256; i++) begin
          if (i[pass] == 1'b0) begin
            e = (i % span) << (7 - pass);
            acq_model::twiddle(e, wr, wi);
            acq_model::butterfly(re[i], im[i], re[i + span], im[i + span], wr, wi,
                                 re[i], im[i], re[i + span], im[i + span]);
          end
        end
      end
      for (int offset = -1; offset <= 1; offset++) begin
        bin = (peak + offset + 256) % 256;
        j = bin % 128;
        acq_model::twiddle(j, wr, wi);
        t_re = longint'(re[j + 128]) * wr - longint'(im[j + 128]) * wi;
        t_im = longint'(re[j + 128]) * wi + longint'(im[j + 128]) * wr;
        if (bin >= 128) begin
          t_re = -t_re;
          t_im = -t_im;
        end
        if (just_above(longint'(re[j]) * 32768 + t_re) || just_above(longint'(im[j]) * 32768 + t_im)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Bursts are drawn until enough of them meet such a sum in the last pass, and only those are
    // sent. Ordinary bursts meet one about once in 400. With no frequency offset and little noise,
    // one component of the DC bin's b operand is only a few LSB, so about one burst in five does.
    // Every other burst is turned a quarter turn, which moves that small component from Q to I.
    task automatic butterfly_bursts(int count);
      burst_record found [$];
      burst_record rec;
      acq_result_t result;
      frame_t frame;
      shape_t shape;
      logic [31:0] stamp;
      int length;
      int drawn;
      drawn = 0;
      while (found.size() < count && drawn < 1000) begin
        drawn++;
        length = random_length(320, 512);
        do begin
          stamp = random_word();
        end while (by_stamp.exists(stamp));
        rec = new(all_records.size(), acq_model::make_descriptor(found.size(), 0, length, fitting_layout(length),
                                                                 stamp, 9'(random_word())));
        shape = random_shape();
        shape.freq = 0.0;
        shape.noise = random_range(20, 400);
        synthesize(rec, shape);
        if (drawn % 2 == 0) begin
          foreach (rec.tx[n]) begin
            rec.tx[n] = {rec.tx[n][15:0], -rec.tx[n][31:16]};
          end
        end
        acq_model::measure(rec.tx, rec.desc, shadow, result);
        if (result.status != STATUS_OK) begin
          continue;
        end
        acq_model::pilot_frame(rec.tx, result.tau, shadow, shadow.layouts[acq_model::desc_layout(rec.desc)], frame);
        if (last_pass_just_above(frame, result.peak_bin)) begin
          all_records.push_back(rec);
          by_stamp[stamp] = rec;
          found.push_back(rec);
        end
      end
      $display("butterfly: %0d bursts with a sum just above a rounding step in the last pass, of %0d drawn",
               found.size(), drawn);
      if (found.size() < count) begin
        fail($sformatf("%0d bursts found for the last pass, %0d wanted", found.size(), count));
      end
      foreach (found[i]) begin
        offer(found[i]);
        queue_window(found[i], 1'b1, 1'b1);
        wait_quiet(4000);
      end
    endtask

    task automatic test_butterfly();
      int data [6] = '{-(1 << 19), -(1 << 19) + 1, -1, 0, 1, (1 << 19) - 1};
      int coefficients [6] = '{-32768, -32767, -1, 0, 1, 32767};
      int wr;
      int wi;
      int a_re;
      int a_im;
      int b_re;
      int b_im;
      bit rotate;
      longint t_re;
      longint t_im;
      watchdog_cycles = 200000;
      butterfly_active = 1'b1;

      // latency of a lone operation, then pipelined
      butterfly_queue(1'b1, 3, -5, 7, 11, 23170, -23170, 1'b0);
      butterfly_drain();
      if (butterfly_latency < 0) begin
        fail("butterfly gave no valid_out");
      end

      // extreme operands
      for (int b = 0; b < 36; b++) begin
        for (int w = 0; w < 36; w++) begin
          for (int r = 0; r < 2; r++) begin
            for (int k = 0; k < 4; k++) begin
              butterfly_queue(1'b1, data[(b + k) % 6], data[(w + 3 * k + r) % 6], data[b % 6], data[b / 6],
                              coefficients[w % 6], coefficients[w / 6], r);
            end
          end
        end
      end

      // ties at exactly half and runs next to them
      for (int n = 0; n < 8000; n++) begin
        butterfly_near_tie(1'b1, 0);
      end
      for (int n = 0; n < 32000; n++) begin
        butterfly_near_tie(1'b1, 24);
      end
      for (int n = 0; n < 10000; n++) begin
        butterfly_near_tie(1'b0, 24);
      end

      // W b close to -a * 2^15 or a * 2^15, so that a sum is close to zero
      for (int n = 0; n < 10000; n++) begin
        rotate = random_range(0, 1);
        wr = random_coefficient();
        wi = random_coefficient();
        b_re = random_sample();
        b_im = random_sample();
        t_re = rotate ? longint'(b_re) * wi + longint'(b_im) * wr : longint'(b_re) * wr - longint'(b_im) * wi;
        t_im = rotate ? longint'(b_im) * wi - longint'(b_re) * wr : longint'(b_re) * wi + longint'(b_im) * wr;
        if (n % 2 == 0) begin
          t_re = -t_re;
          t_im = -t_im;
        end
        a_re = clamp_sample((t_re >>> 15) + random_range(-1, 1));
        a_im = clamp_sample((t_im >>> 15) + random_range(-1, 1));
        butterfly_queue(1'b1, a_re, a_im, b_re, b_im, wr, wi, rotate);
      end

      // table twiddles as the FFT applies them, with idle cycles in between
      for (int e = 0; e < 128; e++) begin
        acq_model::twiddle(e % 64, wr, wi);
        for (int n = 0; n < 40; n++) begin
          butterfly_queue(random_range(0, 9) != 0, random_sample(), random_sample(), random_sample(), random_sample(),
                          wr, wi, e >= 64);
        end
      end

      // random operands
      for (int n = 0; n < 20000; n++) begin
        butterfly_queue(1'b1, random_sample(), random_sample(), random_sample(), random_sample(),
                        random_coefficient(), random_coefficient(), random_range(0, 1));
      end

      butterfly_drain();
      if (butterfly_ops.size() != 0) begin
        fail($sformatf("%0d butterfly operations without a result", butterfly_ops.size()));
      end
      $display("butterfly: %0d operations checked", butterfly_checked);

      // the same in the design's own FFT
      butterfly_bursts(24);
    endtask

    // TESTS
    task automatic test_workload();
      burst_record pair [$];
      burst_record rec;
      int tags [64];
      int carrier;
      int length;
      longint gap;
      longint low;
      longint high;
      longint total;
      int count;
      watchdog_cycles = 60000;
      for (int c = 0; c < 64; c++) begin
        tags[c] = random_range(0, 15);
      end
      for (int n = 0; n < 26; n++) begin
        carrier = (n % 2) * 32 + random_range(0, 11);
        length = random_length(320, 512);
        rec = new_record(carrier, tags[carrier], length, fitting_layout(length));
        tags[carrier] = (tags[carrier] + 1) % 16;
        synthesize(rec, random_shape());
        offer(rec);
        pair.push_back(rec);
        if (pair.size() == 2) begin
          queue_interleaved(pair, 1'b1, 1'b1);
          pair = {};
        end
      end
      wait_quiet(40000);
      if (ok_header_cycles.size() != 26) begin
        fail($sformatf("%0d status-0 headers of 26", ok_header_cycles.size()));
      end
      low = 1 << 30;
      high = 0;
      total = 0;
      count = 0;
      for (int i = 6; i < ok_header_cycles.size(); i++) begin
        gap = ok_header_cycles[i] - ok_header_cycles[i - 1];
        low = (gap < low) ? gap : low;
        high = (gap > high) ? gap : high;
        total += gap;
        count++;
      end
      if (count > 0) begin
        $display("status-0 header interval over %0d bursts: min %0d max %0d mean %0d", count, low, high, total / longint'(count));
        $display("FIGURE fft_hold_cycles %0d", high);
        $display("FIGURE fft_butterflies %0d", FFT_BUTTERFLIES);
      end
      check_counters();
    endtask

    task automatic test_latency();
      burst_record rec;
      shape_t shape;
      int lengths [6] = '{512, 112, 256, 512, 384, 200};
      int taus [6] = '{-32, 3, 2, 32, -1, 18};
      watchdog_cycles = 20000;
      for (int n = 0; n < 6; n++) begin
        shape = random_shape();
        shape.tau = taus[n];
        simple_burst(7 + n, n, lengths[n], fitting_layout(lengths[n]), shape, rec);
        wait_quiet(4000);
        if (rec.state == REC_DONE && rec.result.status == STATUS_OK) begin
          $display("burst length %0d tau %0d: header %0d cycles after its last sample", lengths[n], taus[n],
                   rec.header_cycle - rec.last_beat_cycle);
        end
        else begin
          fail($sformatf("latency burst %0d in state %0d with status %0d", n, rec.state, rec.result.status));
        end
      end
      $display("FIGURE header_latency_cycles %0d", worst_latency);
    endtask

    task automatic test_reset_compute();
      burst_record recs [$];
      burst_record rec;
      int open_windows;
      int waited;
      int starts;
      watchdog_cycles = 30000;
      ready_mode = READY_RANDOM;
      ready_percent = 40;
      for (int n = 0; n < 9; n++) begin
        rec = new_record(3 * n, n, 512, fitting_layout(512));
        synthesize(rec, random_shape());
        offer(rec);
        recs.push_back(rec);
        if (recs.size() == 3) begin
          queue_interleaved(recs, 1'b1, 1'b1, 10);
          recs = {};
        end
      end

      // reset while a data packet is half sent and windows are filling
      waited = 0;
      forever begin
        @(posedge vif.clk);
        open_windows = 0;
        for (int c = 0; c < 64; c++) begin
          open_windows += (window_mode[c] == WIN_FILL);
        end
        if (rx_record != null && rx_index >= 3 && open_windows > 0) begin
          break;
        end
        waited++;
        if (waited > 20000) begin
          fail("no packet in flight to cut");
          return;
        end
      end

      // stall the output so that a beat waits when the reset starts
      ready_mode = READY_LOW;
      wait_cycles(2);
      while (vif.m_axis_tvalid !== 1'b1) begin
        @(posedge vif.clk);
      end
      wait_cycles(1);
      $display("compute reset at cycle %0d with packet beat %0d sent and %0d windows open", cycle, rx_index, open_windows);
      first_beat_after_reset = -1;
      starts = reset_starts;
      vif.rst_n = 1'b0;
      wait_cycles(3);

      // a register read that waits across the reset
      fork
        begin
          vif.rst_n = 1'b1;
          while (reset_active) begin
            @(posedge vif.clk);
          end
        end
        begin
          reg_check(REG_CONTROL, 32'h0, 1'b0);
        end
      join
      $display("s_axis_tready back at cycle %0d, first beat accepted at cycle %0d", tready_rise_cycle, first_beat_after_reset);
      $display("before the reset m_axis_tvalid was %0d and desc_ready %0d", reset_start_tvalid, reset_start_desc_ready);
      if (reset_starts != starts + 1 || !reset_start_tvalid) begin
        fail("reset did not start with an output beat waiting");
      end
      if (first_beat_after_reset != tready_rise_cycle) begin
        fail("no beat accepted in the first cycle after reset");
      end

      // reset values
      wait_cycles(20);
      while (beat_queue.size() > 0) begin
        @(posedge vif.clk);
      end
      wait_cycles(20);
      for (int address = 0; address < 19; address++) begin
        if (address == 7) begin
          continue;
        end
        reg_check(address[7:0], (address == 1) ? 32'h0 : shadow_value(address[7:0]), 1'b0);
      end
      if (dropped_beats == 0) begin
        fail("no beat dropped after reset");
      end
      ready_mode = READY_ALWAYS;

      // new traffic, the first descriptor taken as soon as desc_ready rises
      configure();
      rec = new_record(33, 5, 448, 0);
      synthesize(rec, random_shape());
      offer(rec);
      reg_write(REG_CONTROL, 32'h1, 1'b0);
      while (rec.state == REC_OFFERED) begin
        @(posedge vif.clk);
      end
      queue_window(rec, 1'b1, 1'b1);
      for (int n = 0; n < 3; n++) begin
        simple_burst(40 + n, 9, random_length(200, 512), 3, random_shape(), rec);
      end
      wait_quiet(8000);
      check_counters();

      // reset with a header waiting and desc_ready high
      ready_mode = READY_LOW;
      simple_burst(45, 2, 112, 1, random_shape(), rec);
      while (vif.m_axis_tvalid !== 1'b1) begin
        @(posedge vif.clk);
      end
      wait_cycles(2);
      starts = reset_starts;
      compute_reset(3);
      $display("before the second reset m_axis_tvalid was %0d and desc_ready %0d", reset_start_tvalid,
               reset_start_desc_ready);
      if (reset_starts != starts + 1 || !reset_start_tvalid || !reset_start_desc_ready) begin
        fail("second reset did not start with an output beat waiting and desc_ready high");
      end
      ready_mode = READY_ALWAYS;
      configure();
      reg_write(REG_CONTROL, 32'h1, 1'b0);
      simple_burst(45, 3, 256, 1, random_shape(), rec);
      wait_quiet(4000);
      check_counters();
`ifdef LAUDAR_ACQ_EXTRA_CHECKS

      // write taken in reset and abandoned
      // The pins change while the reset still holds the compute side, so the write performed
      // after it shows whether the holding registers kept the values of the take.
      judging.push_back(CHECK_RESET_WRITE);
      @(posedge vif.clk);
      vif.rst_n = 1'b0;
      wait_cycles(3);
      reg_start(1'b1, REG_PEAK_THRESHOLD, 32'h5a3c0f69);
      repeat (3) begin
        @(negedge vif.reg_clk);
      end
      vif.reg_req = 1'b0;
      @(negedge vif.reg_clk);
      vif.reg_we = 1'b0;
      vif.reg_addr = REG_UW_LOW;
      vif.reg_wdata = 32'ha5c3f096;
      repeat (4) begin
        @(negedge vif.reg_clk);
      end
      vif.rst_n = 1'b1;
      while (reset_active) begin
        @(posedge vif.clk);
      end
      check_judged[CHECK_RESET_WRITE] += 2;
      reg_check(REG_PEAK_THRESHOLD, 32'h5a3c0f69, 1'b0);
      reg_check(REG_UW_LOW, 32'h0, 1'b0);
      shadow_write(REG_PEAK_THRESHOLD, 32'h5a3c0f69);
      void'(judging.pop_back());
`endif
    endtask

    task automatic test_reset_register();
      logic [7:0] addresses [6] = '{REG_UW_LOW, REG_UW_HIGH, REG_PILOT, REG_CORR_THRESHOLD, REG_PEAK_THRESHOLD, REG_LAYOUT0 + 3};
      logic [31:0] data;
      logic [31:0] again;
      logic [31:0] old_value;
      logic [31:0] new_value;
      bit error;
      burst_record rec;
      real delay;
      real width;
      bit locked;
      bit reset_seen;
      bit ack_previous;
      int since_release;
      int acks_before;
      int acks_after;
      bit error_before;
      bit error_after;
      logic [31:0] first_value;
      int edges;
      int first_high;
      int first_sampled;
      int acks;
      watchdog_cycles = 40000;

      // register reset against reads, with bursts running
      for (int phase = 0; phase < 14; phase++) begin
        if (phase % 5 == 0) begin
          simple_burst(phase, phase % 16, 256, 1, random_shape(), rec);
        end
        reg_start(1'b0, addresses[phase % 6], '0);
        delay = 0.7 + 2.9 * real'(phase);
        width = (phase % 2 == 0) ? 4.3 : 12.3;
        #(delay);
        vif.reg_rst_n = 1'b0;
        vif.reg_req = 1'b0;
        #(width);
        vif.reg_rst_n = 1'b1;
        wait_register_reset();
        for (int i = 0; i < 6; i++) begin
          reg_check(addresses[(phase + i) % 6], shadow_value(addresses[(phase + i) % 6]), 1'b0);
        end
      end
      wait_quiet(6000);

      // register reset against writes, engine disabled and idle
      reg_write(REG_CONTROL, 32'h0, 1'b0);
      for (int phase = 0; phase < 14; phase++) begin
        old_value = shadow.corr_threshold;
        new_value = random_word();
        reg_start(1'b1, REG_CORR_THRESHOLD, new_value);
        delay = 0.4 + 3.1 * real'(phase);
        width = (phase % 2 == 0) ? 4.3 : 12.3;
        #(delay);
        vif.reg_rst_n = 1'b0;
        vif.reg_req = 1'b0;
        #(width);
        vif.reg_rst_n = 1'b1;
        wait_register_reset();
        reg_read(REG_CORR_THRESHOLD, data);
        if (data === new_value) begin
          shadow.corr_threshold = new_value;
        end
        else if (data !== old_value) begin
          reg_read(REG_CORR_THRESHOLD, again);
          fail($sformatf("first read after a %0.1f ns reg_rst_n pulse %0.1f ns into a write of %h: %h, old value %h, read again %h",
                         width, delay, new_value, data, old_value, again));
          shadow.corr_threshold = again;
        end
        reg_check(REG_UW_LOW, shadow.uw[31:0], 1'b0);
        reg_check(REG_PILOT, shadow.pilot, 1'b0);
      end

      // register reset with reg_req held high through it
      // Every pulse starts after the port has taken the write and the compute
      // side has seen it, so the write is performed exactly once. An
      // acknowledge that rises once the reset is over answers a second
      // performance.
      for (int phase = 0; phase < 14; phase++) begin
        locked = (phase % 4 >= 2);
        reg_write(REG_CONTROL, {31'd0, locked}, 1'b0);
        old_value = shadow.peak_threshold;
        new_value = random_word();
        if (new_value == old_value) begin
          new_value = ~new_value;
        end
        delay = 0.65 + 2.9 * real'(phase);
        width = (phase % 2 == 0) ? 4.3 : 12.3;
        reset_seen = 1'b0;
        ack_previous = 1'b0;
        since_release = -1;
        acks_before = 0;
        acks_after = 0;
        error_before = 1'b0;
        error_after = 1'b0;
        reg_start(1'b1, REG_PEAK_THRESHOLD, new_value);
        fork
          begin
            #(delay);
            vif.reg_rst_n = 1'b0;
            reset_seen = 1'b1;
            #(width);
            vif.reg_rst_n = 1'b1;
          end
          begin
            repeat (60) begin
              @(negedge vif.reg_clk);
              if (reset_seen && vif.reg_rst_n && since_release < 0) begin
                since_release = 0;
              end
              else if (since_release >= 0) begin
                since_release++;
              end
              if (vif.reg_ack === 1'b1 && !ack_previous) begin
                if (since_release >= 4) begin
                  acks_after++;
                  error_after = vif.reg_err;
                end
                else begin
                  acks_before++;
                  error_before = vif.reg_err;
                end
              end
              ack_previous = (vif.reg_ack === 1'b1);
            end
          end
        join
        vif.reg_req = 1'b0;
        while (vif.reg_ack !== 1'b0) begin
          @(negedge vif.reg_clk);
        end
        reg_read(REG_PEAK_THRESHOLD, data);
        if (acks_after > 0) begin
          fail($sformatf("write of %h held through a %0.1f ns reg_rst_n pulse %0.1f ns in: reg_ack rose again after the reset (reg_err %0d), so the write was performed twice",
                         new_value, width, delay, error_after));
        end
        if (data !== (locked ? old_value : new_value)) begin
          fail($sformatf("write of %h held through a %0.1f ns reg_rst_n pulse %0.1f ns in, lock %0d: read %h, old value %h",
                         new_value, width, delay, locked, data, old_value));
        end
        if (acks_before > 0 && error_before != locked) begin
          fail($sformatf("write of %h held through a %0.1f ns reg_rst_n pulse %0.1f ns in, lock %0d: reg_err %0d",
                         new_value, width, delay, locked, error_before));
        end
        shadow.peak_threshold = data;
      end
      reg_write(REG_CONTROL, 32'h0, 1'b0);

      // request raised in a register reset and held
      // Edges count from the fall of the pin. The port is in reset from the
      // third edge to the tenth that sees the pin high. A write first sampled
      // before that is performed once, and one first sampled within it is
      // not taken while reg_req stays high. Neither gets a reg_ack.
      for (int phase = 0; phase < 14; phase++) begin
        old_value = shadow.peak_threshold;
        new_value = random_word();
        if (new_value == old_value) begin
          new_value = ~new_value;
        end
        delay = 0.5 + 2.7 * real'(phase);
        width = (phase % 2 == 0) ? 4.3 : 12.3;
        edges = 0;
        first_high = -1;
        first_sampled = -1;
        acks = 0;
        @(negedge vif.reg_clk);
        #(0.65);
        vif.reg_rst_n = 1'b0;
        fork
          begin
            #(width);
            vif.reg_rst_n = 1'b1;
          end
          begin
            #(delay);
            vif.reg_we = 1'b1;
            vif.reg_addr = REG_PEAK_THRESHOLD;
            vif.reg_wdata = new_value;
            vif.reg_req = 1'b1;
          end
          begin
            repeat (60) begin
              @(posedge vif.reg_clk);
              edges++;
              if (vif.reg_rst_n && first_high < 0) begin
                first_high = edges;
              end
              if (vif.reg_req && first_sampled < 0) begin
                first_sampled = edges;
              end
              if (vif.reg_ack !== 1'b0) begin
                acks++;
              end
            end
          end
        join
        vif.reg_req = 1'b0;
        while (vif.reg_ack !== 1'b0) begin
          @(negedge vif.reg_clk);
        end
        reg_read(REG_PEAK_THRESHOLD, data);
        if (first_sampled >= first_high + 9) begin
          fail($sformatf("write raised %0.1f ns after reg_rst_n fell is first sampled at edge %0d, after the reset", delay, first_sampled));
        end
        if (acks > 0) begin
          fail($sformatf("write of %h raised %0.1f ns into a %0.1f ns reg_rst_n pulse and held, first sampled at reg_clk edge %0d (reset from edge 3 to %0d): reg_ack rose before reg_req had been low",
                         new_value, delay, width, first_sampled, first_high + 9));
        end
        if (data !== ((first_sampled < 3) ? new_value : old_value)) begin
          fail($sformatf("write of %h raised %0.1f ns into a %0.1f ns reg_rst_n pulse and held, first sampled at reg_clk edge %0d: read %h, old value %h",
                         new_value, delay, width, first_sampled, data, old_value));
        end
        shadow.peak_threshold = data;
        if (first_sampled >= 3) begin
          reg_write(REG_PEAK_THRESHOLD, new_value, 1'b0);
          reg_check(REG_PEAK_THRESHOLD, new_value, 1'b0);
        end
      end

      // request held behind an abandoned write through a register reset
      // The port takes the second write only once the abandoned one has
      // crossed back, so the reset finds it taken or still waiting. It is
      // performed at most once and gets no reg_ack.
      for (int phase = 0; phase < 8; phase++) begin
        old_value = shadow.peak_threshold;
        new_value = random_word();
        if (new_value == old_value) begin
          new_value = ~new_value;
        end
        first_value = random_word();
        delay = 0.65 + 2.3 * real'(phase);
        acks = 0;
        reg_start(1'b1, REG_CORR_THRESHOLD, first_value);
        repeat (2) begin
          @(negedge vif.reg_clk);
        end
        vif.reg_req = 1'b0;
        @(negedge vif.reg_clk);
        vif.reg_addr = REG_PEAK_THRESHOLD;
        vif.reg_wdata = new_value;
        vif.reg_req = 1'b1;
        fork
          begin
            #(delay);
            vif.reg_rst_n = 1'b0;
            #(4.3);
            vif.reg_rst_n = 1'b1;
          end
          begin
            repeat (60) begin
              @(negedge vif.reg_clk);
              if (vif.reg_ack !== 1'b0) begin
                acks++;
              end
            end
          end
        join
        vif.reg_req = 1'b0;
        while (vif.reg_ack !== 1'b0) begin
          @(negedge vif.reg_clk);
        end
        if (acks > 0) begin
          fail($sformatf("write of %h held behind an abandoned write through a reg_rst_n pulse %0.1f ns in: reg_ack rose before reg_req had been low",
                         new_value, delay));
        end
        reg_check(REG_CORR_THRESHOLD, first_value, 1'b0);
        shadow.corr_threshold = first_value;
        reg_read(REG_PEAK_THRESHOLD, data);
        if (data !== old_value && data !== new_value) begin
          fail($sformatf("write of %h held behind an abandoned write through a reg_rst_n pulse %0.1f ns in: read %h, old value %h",
                         new_value, delay, data, old_value));
        end
        shadow.peak_threshold = data;
      end

      // access in the first cycle after a register reset
      // The stretched reset ends at the tenth reg_clk edge that sees the pin
      // high, and the master raises reg_req at the falling edge after it.
      for (int phase = 0; phase < 2; phase++) begin
        width = (phase == 0) ? 4.3 : 12.3;
        @(negedge vif.reg_clk);
        #(0.65);
        vif.reg_rst_n = 1'b0;
        #(width);
        vif.reg_rst_n = 1'b1;
        repeat (10) begin
          @(posedge vif.reg_clk);
        end
        new_value = random_word();
        reg_write(REG_PEAK_THRESHOLD, new_value, 1'b0);
        reg_check(REG_PEAK_THRESHOLD, new_value, 1'b0);
      end

      // compute reset against a refused locked write
      for (int phase = 0; phase < 12; phase++) begin
        configure();
        reg_write(REG_CONTROL, 32'h1, 1'b0);
        new_value = 32'h5a000000 | phase;
        reg_start(1'b1, REG_UW_LOW, new_value);
        delay = 0.9 + 3.7 * real'(phase);
        fork
          begin
            #(delay);
            vif.rst_n = 1'b0;
            wait_cycles(2);
            vif.rst_n = 1'b1;
            while (reset_active) begin
              @(posedge vif.clk);
            end
          end
          begin
            reg_wait_ack(data, error);
          end
        join
        if (!error) begin
          shadow.uw[31:0] = new_value;
        end
        reg_check(REG_UW_LOW, shadow.uw[31:0], 1'b0);
        reg_check(REG_CONTROL, 32'h0, 1'b0);
      end

      // service after both
      configure();
      reg_write(REG_CONTROL, 32'h1, 1'b0);
      simple_burst(12, 4, 320, 3, random_shape(), rec);
      wait_quiet(4000);
      check_counters();
    endtask

    task automatic test_registers();
      logic [31:0] value;
      logic [31:0] status;
      burst_record rec;
      logic [17:0] walk [4] = '{{6'd8, 6'd6, 6'd4}, {6'd47, 6'd45, 6'd43}, {6'd58, 6'd56, 6'd54},
                                {6'd52, 6'd50, 6'd27}};
      logic [17:0] spread [8] = '{{6'd47, 6'd45, 6'd43}, {6'd13, 6'd9, 6'd5}, {6'd58, 6'd56, 6'd54},
                                  {6'd52, 6'd50, 6'd27}, {6'd33, 6'd17, 6'd7}, {6'd8, 6'd6, 6'd4},
                                  {6'd57, 6'd40, 6'd12}, {6'd55, 6'd21, 6'd7}};
      watchdog_cycles = 30000;

      // reset values
      vif.rst_n = 1'b0;
      vif.reg_rst_n = 1'b0;
      wait_cycles(12);
      vif.rst_n = 1'b1;
      vif.reg_rst_n = 1'b1;
      while (reset_active) begin
        @(posedge vif.clk);
      end
      wait_register_reset();
      for (int address = 0; address < 19; address++) begin
        if (address != 7) begin
          reg_check(address[7:0], 32'h0, 1'b0);
        end
      end

      // read and write, unused bits read 0
      reg_write(REG_UW_LOW, 32'hffffffff, 1'b0);
      reg_write(REG_UW_HIGH, 32'h00000000, 1'b0);
      reg_write(REG_PILOT, 32'ha5a5c3c3, 1'b0);
      reg_write(REG_CORR_THRESHOLD, 32'h80000001, 1'b0);
      reg_write(REG_PEAK_THRESHOLD, 32'h7ffffffe, 1'b0);
      for (int address = 2; address <= 6; address++) begin
        reg_check(address[7:0], shadow_value(address[7:0]), 1'b0);
      end
      reg_write(REG_UW_HIGH, 32'h12345678, 1'b0);
      reg_check(REG_UW_HIGH, 32'h12345678, 1'b0);
      reg_write(REG_LAYOUT0 + 5, 32'hffc0c0c0 | acq_model::layout_to_register({6'd58, 6'd56, 6'd54}), 1'b0);
      reg_check(REG_LAYOUT0 + 5, acq_model::layout_to_register({6'd58, 6'd56, 6'd54}), 1'b0);
      reg_write(REG_CONTROL, 32'hfffffffe, 1'b0);
      reg_check(REG_CONTROL, 32'h0, 1'b0);

      // layout rules
      reg_write(REG_LAYOUT0 + 1, acq_model::layout_to_register({6'd8, 6'd5, 6'd4}), 1'b1);
      reg_write(REG_LAYOUT0 + 1, acq_model::layout_to_register({6'd59, 6'd10, 6'd4}), 1'b1);
      reg_write(REG_LAYOUT0 + 1, acq_model::layout_to_register({6'd8, 6'd6, 6'd3}), 1'b1);
      reg_write(REG_LAYOUT0 + 1, acq_model::layout_to_register({6'd7, 6'd6, 6'd4}), 1'b1);
      reg_write(REG_LAYOUT0 + 1, acq_model::layout_to_register({6'd63, 6'd62, 6'd61}), 1'b1);
      reg_check(REG_LAYOUT0 + 1, 32'h0, 1'b0);
      reg_write(REG_LAYOUT0 + 1, acq_model::layout_to_register({6'd58, 6'd6, 6'd4}), 1'b0);
      reg_write(REG_LAYOUT0 + 1, acq_model::layout_to_register({6'd8, 6'd6, 6'd4}), 1'b0);
      reg_write(REG_LAYOUT0 + 1, acq_model::layout_to_register({6'd8, 6'd5, 6'd4}), 1'b1);
      reg_check(REG_LAYOUT0 + 1, acq_model::layout_to_register({6'd8, 6'd6, 6'd4}), 1'b0);

      // every bit of p1, p2 and p3 set and cleared in every layout register
      for (int index = 0; index < 8; index++) begin
        foreach (walk[n]) begin
          reg_write(REG_LAYOUT0 + index[7:0], acq_model::layout_to_register(walk[n]), 1'b0);
          reg_check(REG_LAYOUT0 + index[7:0], acq_model::layout_to_register(walk[n]), 1'b0);
        end
      end

      // read-only and unmapped addresses
      reg_write(REG_STATUS, 32'h1, 1'b1);
      reg_write(REG_DROPPED_BEATS, 32'h5, 1'b1);
      reg_write(REG_ERROR_HEADERS, 32'h5, 1'b1);
      reg_write(REG_BURST_HEADERS, 32'h5, 1'b1);
      reg_write(8'h07, 32'h5, 1'b1);
      reg_write(8'h13, 32'h5, 1'b1);
      reg_check(8'h07, 32'h0, 1'b1);
      reg_check(8'h13, 32'h0, 1'b1);
      reg_check(8'h80, 32'h0, 1'b1);
      reg_check(8'hff, 32'h0, 1'b1);
      reg_check(REG_DROPPED_BEATS, 32'h0, 1'b0);

      // lock while enabled
      configure();
      reg_write(REG_CONTROL, 32'h1, 1'b0);
      reg_check(REG_CONTROL, 32'h1, 1'b0);
      reg_check(REG_STATUS, 32'h1, 1'b0);
      for (int address = 2; address <= 6; address++) begin
        reg_write(address[7:0], 32'h13572468, 1'b1);
      end
      reg_write(REG_LAYOUT0 + 7, acq_model::layout_to_register({6'd9, 6'd6, 6'd4}), 1'b1);
      reg_write(REG_LAYOUT0 + 7, acq_model::layout_to_register({6'd8, 6'd5, 6'd4}), 1'b1);
      for (int address = 2; address <= 15; address++) begin
        if (address != 7) begin
          reg_check(address[7:0], shadow_value(address[7:0]), 1'b0);
        end
      end

      // lock while busy, a descriptor waiting and the engine disabled
      rec = new_record(17, 2, 256, 1);
      synthesize(rec, random_shape());
      offer(rec);
      while (rec.state == REC_OFFERED) begin
        @(posedge vif.clk);
      end
      reg_write(REG_CONTROL, 32'h0, 1'b0);
      reg_read(REG_STATUS, status);
      if (status[1:0] !== 2'b10 || status[5:2] !== 4'd1 || status[9:6] !== 4'd0 || status[31:10] !== '0) begin
        fail($sformatf("STATUS %h with one descriptor waiting, disabled", status));
      end
      reg_write(REG_UW_LOW, 32'h2468ace0, 1'b1);
      reg_write(REG_LAYOUT0 + 7, acq_model::layout_to_register({6'd9, 6'd6, 6'd4}), 1'b1);
      reg_check(REG_UW_LOW, shadow.uw[31:0], 1'b0);

      // accepted work finishes while disabled
      queue_window(rec, 1'b1, 1'b0);
      wait_quiet(4000);
      reg_check(REG_STATUS, 32'h0, 1'b0);
      reg_write(REG_UW_LOW, 32'h2468ace0, 1'b0);
      reg_write(REG_LAYOUT0 + 7, acq_model::layout_to_register({6'd9, 6'd6, 6'd4}), 1'b0);
      reg_check(REG_UW_LOW, 32'h2468ace0, 1'b0);

      // counters
      reg_write(REG_CONTROL, 32'h1, 1'b0);
      for (int n = 0; n < 3; n++) begin
        simple_burst(20 + n, 1, 112 + 64 * n, 1, random_shape(), rec);
      end
      rec = new_record(30, 0, 96, 1);
      synthesize(rec, random_shape());
      offer(rec);
      queue_window(rec, 1'b1, 1'b0);
      rec = new_record(31, 0, 256, 1);
      synthesize(rec, random_shape());
      queue_window(rec, 1'b0, 1'b0);
      wait_quiet(6000);
      check_counters();
      reg_check(REG_STATUS, 32'h1, 1'b0);

      // a burst on every layout register
      reg_write(REG_CONTROL, 32'h0, 1'b0);
      foreach (spread[i]) begin
        reg_write(REG_LAYOUT0 + i[7:0], acq_model::layout_to_register(spread[i]), 1'b0);
      end
      reg_write(REG_CONTROL, 32'h1, 1'b0);
      foreach (spread[i]) begin
        simple_burst(40 + i, 3, 512, i, random_shape(), rec);
      end
      wait_quiet(14000);
      check_counters();
    endtask

    task automatic test_framing();
      burst_record rec;
      burst_record late;
      burst_record recs [$];
      watchdog_cycles = 40000;

      // TLAST 4 beats early, then three bursts on the carrier
      rec = new_record(5, 3, 256, 1);
      synthesize(rec, random_shape());
      rec.tx_beats = 124;
      offer(rec);
      queue_window(rec, 1'b1, 1'b1);
      for (int n = 0; n < 3; n++) begin
        simple_burst(5, 4 + n, random_length(112, 512), 1, random_shape(), rec);
      end

      // TLAST 4 beats late, then three bursts on the carrier
      rec = new_record(9, 15, 256, 1);
      synthesize(rec, random_shape());
      rec.tx_beats = 132;
      offer(rec);
      queue_window(rec, 1'b1, 1'b1);
      for (int n = 0; n < 3; n++) begin
        simple_burst(9, n, random_length(112, 512), 1, random_shape(), rec);
      end
      wait_quiet(12000);

      // a window with no descriptor
      rec = new_record(20, 7, 256, 1);
      synthesize(rec, random_shape());
      queue_window(rec, 1'b0, 1'b0);
      simple_burst(20, 8, 256, 1, random_shape(), rec);

      // descriptor after its window started, answered MISSED_WINDOW at the next tag
      late = new_record(30, 3, 256, 1);
      synthesize(late, random_shape());
      queue_window(late, 1'b0, 1'b0);
      while (window_mode[30] == WIN_IDLE) begin
        @(posedge vif.clk);
      end
      wait_cycles(10);
      offer(late);
      rec = new_record(30, 4, 320, 3);
      synthesize(rec, random_shape());
      offer(rec);
      queue_window(rec, 1'b1, 1'b1);
      wait_quiet(6000);
      if (late.result.status != STATUS_MISSED_WINDOW) begin
        fail("late descriptor not answered MISSED_WINDOW");
      end

      // one-beat windows, bound, unbound and invalid
      rec = new_record(44, 1, 256, 1);
      rec.tx_beats = 1;
      offer(rec);
      queue_window(rec, 1'b1, 1'b1);
      rec = new_record(45, 1, 256, 1);
      rec.tx_beats = 1;
      queue_window(rec, 1'b0, 1'b0);
      rec = new_record(46, 1, 100, 1);
      rec.tx_beats = 1;
      offer(rec);
      queue_window(rec, 1'b1, 1'b1);
      simple_burst(44, 2, 112, 1, random_shape(), rec);

      // tags wrap, descriptors queued ahead for interleaved carriers
      for (int n = 0; n < 4; n++) begin
        rec = new_record(50 + n % 2, (15 + n / 2) % 16, 240, 5);
        synthesize(rec, random_shape());
        offer(rec);
        recs.push_back(rec);
        if (recs.size() == 2) begin
          queue_interleaved(recs, 1'b1, 1'b1, 15);
          recs = {};
        end
      end
      wait_quiet(8000);
      check_counters();
`ifdef LAUDAR_ACQ_EXTRA_CHECKS

      // window of one beat while another carrier fills the buffer of its last window
      // A window takes the free buffer of lowest index, so with the engine idle the windows of
      // carriers 24 and 25 both take buffer 0. The one-beat window of carrier 24 comes in the
      // middle of carrier 25's window and takes no buffer, so carrier 25's burst must stay intact.
      begin
        beat_t list [$];
        burst_record filling;
        simple_burst(24, 0, 256, 1, random_shape(), rec);
        wait_quiet(4000);
        filling = new_record(25, 0, 512, 0);
        filling.check = CHECK_ONE_BEAT;
        synthesize(filling, random_shape());
        offer(filling);
        rec = new_record(24, 1, 256, 1);
        rec.check = CHECK_ONE_BEAT;
        rec.tx_beats = 1;
        offer(rec);
        window_beats(filling, 1'b1, 1'b1, list);
        foreach (list[i]) begin
          beat_queue.push_back(list[i]);
          if (i == 100) begin
            queue_window(rec, 1'b1, 1'b0);
          end
        end
        wait_quiet(6000);
        check_counters();
      end
`endif

      // compute reset mid-window, then a new descriptor on that carrier
      rec = new_record(40, 6, 512, 0);
      synthesize(rec, random_shape());
      offer(rec);
      queue_window(rec, 1'b1, 1'b1);
      while (window_mode[40] != WIN_FILL || window_count[40] < 100) begin
        @(posedge vif.clk);
      end
      compute_reset(3);
      configure();
      reg_write(REG_CONTROL, 32'h1, 1'b0);
      simple_burst(40, 7, 512, 0, random_shape(), rec);
      wait_quiet(6000);
      check_counters();
    endtask

    task automatic test_overload();
      burst_record rec;
      burst_record recs [$];
      int accepted;
      bit sent [12];
      logic [31:0] status;
      watchdog_cycles = 50000;

      // egress stalled with four buffers held, overflow and a full queue
      ready_mode = READY_LOW;
      for (int n = 0; n < 12; n++) begin
        rec = new_record(n, 2, (n < 4) ? 256 : 128, (n < 4) ? 3 : 1);
        synthesize(rec, random_shape());
        offer(rec);
        recs.push_back(rec);
      end
      for (int n = 0; n < 12; n++) begin
        sent[n] = (n < 7);
        if (sent[n]) begin
          queue_window(recs[n], 1'b1, 1'b0);
        end
      end
      wait_cycles(3000);
      accepted = 0;
      foreach (recs[n]) begin
        accepted += (recs[n].state != REC_OFFERED);
      end
      if (accepted < 8 || accepted > 9) begin
        fail($sformatf("%0d descriptors accepted with egress stalled", accepted));
      end
      if (vif.desc_ready !== 1'b0) begin
        fail("desc_ready high with the queue full");
      end
      for (int n = 4; n < 7; n++) begin
        if (recs[n].result.status != STATUS_OVERFLOW) begin
          fail($sformatf("window %0d with four buffers held: status %0d", n, recs[n].result.status));
        end
      end
      for (int n = 7; n < 12; n++) begin
        if (recs[n].state != REC_OFFERED) begin
          sent[n] = 1'b1;
          queue_window(recs[n], 1'b1, 1'b0);
        end
      end
      wait_cycles(1500);
      if (vif.desc_ready !== 1'b0) begin
        fail("desc_ready high with eight answers waiting");
      end
      accepted = 0;
      foreach (recs[n]) begin
        accepted += (recs[n].state != REC_OFFERED);
      end

      // one answer sits in egress, so its queue entry is already free
      reg_read(REG_STATUS, status);
      if (status[1:0] !== 2'b11 || status[5:2] !== 4'(accepted - 1) || (status[9:6] !== 4'd4 && status[9:6] !== 4'hf)) begin
        fail($sformatf("STATUS %h with %0d descriptors accepted and four buffers held", status, accepted));
      end
      ready_mode = READY_ALWAYS;
      wait_cycles(200);
      for (int n = 7; n < 12; n++) begin
        if (!sent[n]) begin
          queue_window(recs[n], 1'b1, 1'b0);
        end
      end
      wait_quiet(10000);

      // more than one descriptor per hold, carriers reused, no pacing
      recs = {};
      for (int n = 0; n < 18; n++) begin
        rec = new_record(n % 5, n / 5, random_length(112, 200), 1);
        synthesize(rec, random_shape());
        offer(rec);
        recs.push_back(rec);
        if (recs.size() == 3) begin
          queue_interleaved(recs, 1'b1, 1'b0, 5);
          recs = {};
        end
      end
      wait_quiet(20000);

      // pilot unit and FFT by age
      // Burst 0 holds the FFT and burst 3 the other frame slot. The gaps let
      // burst 2 pass the correlator well before burst 1, and both then wait
      // for the pilot unit, which must take the older burst 1 first.
      recs = {};
      for (int n = 0; n < 4; n++) begin
        rec = new_record(40 + n, 5, (n == 0) ? 512 : 112, 1);
        synthesize(rec, random_shape());
        offer(rec);
        recs.push_back(rec);
      end
      queue_window(recs[0], 1'b1, 1'b1);
      for (int n = 3; n > 0; n--) begin
        queue_window(recs[n], 1'b1, 1'b1);
        queue_idle(100);
      end
      wait_quiet(8000);
      foreach (recs[n]) begin
        if (recs[n].state != REC_DONE || recs[n].result.status != STATUS_OK) begin
          fail($sformatf("age order burst %0d in state %0d with status %0d", n, recs[n].state, recs[n].result.status));
        end
      end
      if (!(recs[0].header_cycle < recs[3].header_cycle && recs[3].header_cycle < recs[1].header_cycle &&
            recs[1].header_cycle < recs[2].header_cycle)) begin
        fail($sformatf("headers of bursts 0 to 3 at cycles %0d %0d %0d %0d, expected in the order 0, 3, 1, 2",
                       recs[0].header_cycle, recs[1].header_cycle, recs[2].header_cycle, recs[3].header_cycle));
      end

      // desc_ready low while disabled
      reg_write(REG_CONTROL, 32'h0, 1'b0);
      rec = new_record(3, 9, 256, 1);
      synthesize(rec, random_shape());
      offer(rec);
      wait_cycles(200);
      if (rec.state != REC_OFFERED) begin
        fail("descriptor accepted while disabled");
      end
      reg_write(REG_CONTROL, 32'h1, 1'b0);
      queue_window(rec, 1'b1, 1'b1);
      wait_quiet(4000);
`ifdef LAUDAR_ACQ_EXTRA_CHECKS
      answer_order();
`endif
      check_counters();
    endtask
`ifdef LAUDAR_ACQ_EXTRA_CHECKS

    // Holders sent to the empty queue take entries 0 to 7, because a descriptor takes the free
    // entry of lowest index. Each round answers the holders one at a time, in its own order, and
    // puts a member of one carrier into every entry as it frees, so the members' age follows that
    // order. One window then answers all members MISSED_WINDOW in the same cycle, and their
    // headers must leave oldest first. The rounds take the four zigzag paths over the eight
    // entries and their reverses, which hold every ordered pair of entries once as neighbours in
    // age.
    task automatic answer_order();
      int zigzag [8] = '{0, 1, 7, 2, 6, 3, 5, 4};
      int order [8];
      burst_record held [8];
      burst_record members [8];
      burst_record rec;
      int waited;
      judging.push_back(CHECK_ANSWER_ORDER);
      for (int round = 0; round < 8; round++) begin
        for (int k = 0; k < 8; k++) begin
          order[k] = (zigzag[(round % 2 == 0) ? k : 7 - k] + round / 2) % 8;
        end

        // holders
        for (int e = 0; e < 8; e++) begin
          held[e] = new_record(48 + e, 0, 256, 1);
          offer(held[e]);
        end
        waited = 0;
        while (held[7].state == REC_OFFERED && waited < 200) begin
          @(posedge vif.clk);
          waited++;
        end

        // members in the round's order
        // A beat with the next tag answers a holder, and its window finds no descriptor. The
        // member waits at the pins until the holder's entry is free.
        for (int k = 0; k < 8; k++) begin
          rec = new_record(48 + order[k], 1, 256, 1);
          rec.tx_beats = 1;
          queue_window(rec, 1'b0, 1'b0);
          members[k] = new_record(56, 2, 256, 1);
          members[k].check = CHECK_ANSWER_ORDER;
          offer(members[k]);
          waited = 0;
          while (members[k].state == REC_OFFERED && waited < 200) begin
            @(posedge vif.clk);
            waited++;
          end
          if (members[k].state == REC_OFFERED) begin
            fail($sformatf("round %0d: member %0d not accepted into entry %0d within 200 cycles", round, k, order[k]));
          end
        end

        // every member answered at once
        rec = new_record(56, 3, 256, 1);
        rec.tx_beats = 1;
        queue_window(rec, 1'b0, 1'b0);
        wait_quiet(2000);
        for (int k = 1; k < 8; k++) begin
          check_judged[CHECK_ANSWER_ORDER]++;
          if (members[k].header_cycle <= members[k - 1].header_cycle) begin
            fail($sformatf("round %0d: member %0d (entry %0d) answered at cycle %0d, member %0d (entry %0d) at cycle %0d",
                           round, k - 1, order[k - 1], members[k - 1].header_cycle, k, order[k], members[k].header_cycle));
          end
        end
      end
      void'(judging.pop_back());
    endtask
`endif

    task automatic test_backpressure();
      burst_record rec;
      burst_record recs [$];
      int length;
      watchdog_cycles = 60000;
      ready_mode = READY_RANDOM;
      ready_percent = 30;
      for (int n = 0; n < 14; n++) begin
        case (n % 5)
          0: length = 112;
          1: length = 96;
          default: length = random_length(200, 512);
        endcase
        rec = new_record(n, n, length, fitting_layout(length));
        synthesize(rec, random_shape());
        if (n % 7 == 3) begin
          rec.tx_beats = 20;
        end
        offer(rec);
        recs.push_back(rec);
        if (recs.size() == 2) begin
          queue_interleaved(recs, 1'b1, 1'b1, 20);
          recs = {};
        end
        if (n == 6) begin
          ready_mode = READY_LOW;
          wait_cycles(1200);
          ready_mode = READY_RANDOM;
          ready_percent = 70;
        end
      end
      wait_quiet(30000);
      ready_mode = READY_ALWAYS;
      check_counters();
    endtask

    task automatic test_edges();
      burst_record rec;
      burst_record recs [$];
      shape_t shape;
      int bad_lengths [10] = '{64, 72, 80, 88, 96, 104, 113, 250, 520, 1023};
      real tones [4] = '{-0.045, 0.0123, 0.031, -0.0071};
      int misfits [8][2] = '{'{504, 2}, '{200, 5}, '{112, 7}, '{440, 0}, '{280, 4}, '{504, 6}, '{176, 3}, '{240, 0}};
      int boundaries [8][3] = '{'{-21, 0, -1}, '{6, 2, 3}, '{13, -2, -1}, '{-2, 0, 3}, '{29, 2, 1}, '{-32, -4, -3},
                                '{32, 4, 5}, '{-7, 6, -5}};    // tau, a_re, b_re
      logic [31:0] patterns [4] = '{32'hffffffff, 32'h00000000, 32'h55555555, 32'haaaaaaaa};
      watchdog_cycles = 90000;

      // full scale, each pilot and UW half all one symbol, so every frame point saturates
      foreach (patterns[i]) begin
        reg_write(REG_CONTROL, 32'h0, 1'b0);
        reg_write(REG_PILOT, patterns[i], 1'b0);
        reg_write(REG_UW_LOW, patterns[i], 1'b0);
        reg_write(REG_UW_HIGH, patterns[(i + 1) % 4], 1'b0);
        reg_write(REG_CONTROL, 32'h1, 1'b0);
        simple_burst(1 + i, 0, 512, 0, constant_shape(32'h80008000), rec);
        wait_quiet(3000);
      end
      reg_write(REG_CONTROL, 32'h0, 1'b0);
      reg_write(REG_UW_LOW, 32'h9c3a5e17, 1'b0);
      reg_write(REG_UW_HIGH, 32'hd2b46f81, 1'b0);
      reg_write(REG_CONTROL, 32'h1, 1'b0);
      shape = random_shape();
      shape.amplitude = 46000.0;
      shape.freq = 0.004;
      simple_burst(2, 1, 512, 6, shape, rec);
      simple_burst(3, 1, 480, 0, constant_shape(32'h7fff7fff), rec);
      simple_burst(4, 1, 400, 3, constant_shape(32'h80007fff), rec);
      wait_quiet(6000);
      reg_write(REG_CONTROL, 32'h0, 1'b0);
      reg_write(REG_PILOT, 32'h4b2de871, 1'b0);
      reg_write(REG_CONTROL, 32'h1, 1'b0);

      // zero input and small and large amplitudes
      simple_burst(5, 0, 256, 1, constant_shape(32'h0), rec);
      shape = random_shape();
      shape.amplitude = 64.0;
      shape.noise = 8;
      simple_burst(6, 0, 256, 3, shape, rec);
      shape = random_shape();
      shape.amplitude = 4096.0;
      shape.noise = 0;
      simple_burst(7, 0, 256, 3, shape, rec);

      // lengths and layouts
      simple_burst(8, 0, 112, 1, random_shape(), rec);
      simple_burst(9, 0, 512, 2, random_shape(), rec);
      simple_burst(10, 0, 512, 6, random_shape(), rec);
      simple_burst(11, 0, 504, 2, random_shape(), rec);
      simple_burst(12, 0, 440, 0, random_shape(), rec);
      simple_burst(13, 0, 256, 7, random_shape(), rec);
      simple_burst(14, 0, 448, 0, random_shape(), rec);
      foreach (bad_lengths[i]) begin
        rec = new_record(15 + i, 1, bad_lengths[i], 1);
        synthesize(rec, random_shape());
        rec.tx_beats = (bad_lengths[i] / 2 > 200) ? 200 : bad_lengths[i] / 2;
        offer(rec);
        queue_window(rec, 1'b1, 1'b1);
      end
      wait_quiet(12000);

      // legal layouts that do not fit the window, one in every queue entry
      reg_write(REG_CONTROL, 32'h0, 1'b0);
      reg_write(REG_LAYOUT0 + 7, acq_model::layout_to_register({6'd9, 6'd6, 6'd4}), 1'b0);
      reg_write(REG_CONTROL, 32'h1, 1'b0);
      foreach (misfits[n]) begin
        rec = new_record(20 + n, 2, misfits[n][0], misfits[n][1]);
        synthesize(rec, random_shape());
        offer(rec);
        recs.push_back(rec);
      end
      while (recs[7].state == REC_OFFERED) begin
        @(posedge vif.clk);
      end
      foreach (recs[n]) begin
        queue_window(recs[n], 1'b1, 1'b1);
      end
      simple_burst(28, 0, 120, 7, random_shape(), rec);
      wait_quiet(4000);

      // extreme lags
      shape = random_shape();
      shape.tau = -32;
      simple_burst(30, 0, 512, 0, shape, rec);
      shape = random_shape();
      shape.tau = 32;
      simple_burst(31, 0, 112, 1, shape, rec);
      shape = random_shape();
      shape.tau = 32;
      simple_burst(32, 0, 512, 6, shape, rec);
      shape = random_shape();
      shape.tau = -32;
      simple_burst(33, 0, 208, 5, shape, rec);
      wait_quiet(8000);

      // strong tones, full-scale random samples and alternating signs for the butterfly carries
      foreach (tones[i]) begin
        shape = random_shape();
        shape.amplitude = 32000.0;
        shape.noise = 0;
        shape.freq = tones[i];
        simple_burst(34 + i, 0, 512, i % 7, shape, rec);
      end
      for (int n = 0; n < 2; n++) begin
        rec = new_record(38 + n, 0, 512, 3 * n);
        for (int i = 0; i < 1024; i++) begin
          rec.tx[i] = random_word();
        end
        offer(rec);
        queue_window(rec, 1'b1, 1'b1);
      end
      foreach (boundaries[i]) begin
        boundary_burst(50 + i, 2, boundaries[i][0], boundaries[i][1], boundaries[i][2]);
      end
`ifdef LAUDAR_ACQ_EXTRA_CHECKS

      // sums of eight at seven eighths of the negative full scale, just inside the clip
      begin
        int point_re [10];
        int point_im [10];
        for (int i = 0; i < 10; i++) begin
          point_re[i] = (i % 2 == 0) ? 0 : -458752;
          point_im[i] = (i % 2 == 0) ? -458752 : 0;
        end
        rec = new_record(60, 2, 512, 0);
        rec.check = CHECK_FRAME_CLIP;
        synthesize_frame(rec, 7, point_re, point_im);
        offer(rec);
        queue_window(rec, 1'b1, 1'b1);
      end
`endif
      wait_quiet(30000);
      check_counters();
    endtask

    task automatic test_thresholds();
      burst_record rec;
      burst_record recs [$];
      acq_config_t open;
      acq_result_t result;
      logic [31:0] corr_power;
      logic [31:0] peak_power;
      logic [31:0] corr_powers [$];
      logic [31:0] peak_powers [$];
      int statuses [4];
      watchdog_cycles = 30000;
      open = shadow;
      open.corr_threshold = '0;
      open.peak_threshold = '0;
      for (int step = 0; step < 4; step++) begin
        rec = new_record(11 + step, step, 384, 4);
        synthesize(rec, random_shape());
        acq_model::measure(rec.tx, rec.desc, open, result);
        corr_power = result.corr_power;
        peak_power = result.peak_power;
        reg_write(REG_CONTROL, 32'h0, 1'b0);
        reg_write(REG_CORR_THRESHOLD, (step == 0) ? corr_power + 1 : corr_power, 1'b0);
        reg_write(REG_PEAK_THRESHOLD, (step < 2) ? 32'h0 : (step == 2) ? peak_power + 1 : peak_power, 1'b0);
        reg_write(REG_CONTROL, 32'h1, 1'b0);
        offer(rec);
        queue_window(rec, 1'b1, 1'b1);
        wait_quiet(4000);
        statuses[step] = rec.result.status;
      end
      if (statuses[0] != STATUS_NO_CORRELATION || statuses[1] != STATUS_OK || statuses[2] != STATUS_NO_PEAK ||
          statuses[3] != STATUS_OK) begin
        fail($sformatf("threshold statuses %0d %0d %0d %0d, expected 4 0 5 0", statuses[0], statuses[1], statuses[2],
                       statuses[3]));
      end

      // buffers freed by status 4 and 5 serve the bursts behind them
      for (int n = 0; n < 12; n++) begin
        rec = new_record(20 + n, 0, 256, 1);
        synthesize(rec, random_shape());
        acq_model::measure(rec.tx, rec.desc, open, result);
        corr_powers.push_back(result.corr_power);
        peak_powers.push_back(result.peak_power);
        recs.push_back(rec);
      end
      corr_powers.sort();
      peak_powers.sort();
      reg_write(REG_CONTROL, 32'h0, 1'b0);
      reg_write(REG_CORR_THRESHOLD, corr_powers[3], 1'b0);
      reg_write(REG_PEAK_THRESHOLD, peak_powers[7], 1'b0);
      reg_write(REG_CONTROL, 32'h1, 1'b0);
      foreach (recs[n]) begin
        offer(recs[n]);
        queue_window(recs[n], 1'b1, 1'b1);
      end
      wait_quiet(12000);
      statuses = '{0, 0, 0, 0};
      foreach (recs[n]) begin
        statuses[(recs[n].result.status == STATUS_OK) ? 0 : (recs[n].result.status == STATUS_NO_CORRELATION) ? 1 : 2]++;
      end
      $display("mixed thresholds: %0d status 0, %0d status 4, %0d status 5", statuses[0], statuses[1], statuses[2]);
      check_counters();
    endtask

    // MAIN
    task automatic run();
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      foreach (test_name[i]) begin
        random_state = random_state * 33 + int'(test_name[i]);
      end
      if (random_state == 0) begin
        random_state = 1;
      end
      start_up(test_name == "reset_register");
      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "reset_compute": test_reset_compute();
        "reset_register": test_reset_register();
        "registers": test_registers();
        "framing": test_framing();
        "overload": test_overload();
        "backpressure": test_backpressure();
        "edges": test_edges();
        "thresholds": test_thresholds();
        "butterfly": test_butterfly();
        default: fail("unknown test");
      endcase
      wait_quiet(20000);
      $display("%s: %0d descriptors, headers by status %0d %0d %0d %0d %0d %0d %0d, %0d cycles", test_name,
               all_records.size(), status_count[0], status_count[1], status_count[2], status_count[3],
               status_count[4], status_count[5], status_count[6], cycle);
`ifdef LAUDAR_ACQ_EXTRA_CHECKS
      for (int i = 0; i < EXTRA_CHECKS; i++) begin
        $display("EXTRA CHECK %s: %0d judged, %0d failed", check_title(i), check_judged[i], check_failed[i]);
        failures += check_failed[i];
      end
`endif
      if (failures == 0) begin
        $display("BENCH PASS");
      end
      $finish;
    endtask

  endclass

  // DESIGN
  acq_bench_if bus ();
  logic [15:0] scan_out;

`ifdef LAUDAR_ACQ_X2
  laudar_acq_x2 dut (
`else
  laudar_acq dut (
`endif
    .clk(bus.clk),
    .rst_n(bus.rst_n),
    .reg_clk(bus.reg_clk),
    .reg_rst_n(bus.reg_rst_n),
    .s_axis_tdata(bus.s_axis_tdata),
    .s_axis_tvalid(bus.s_axis_tvalid),
    .s_axis_tready(bus.s_axis_tready),
    .s_axis_tlast(bus.s_axis_tlast),
    .s_axis_tuser(bus.s_axis_tuser),
    .m_axis_tdata(bus.m_axis_tdata),
    .m_axis_tvalid(bus.m_axis_tvalid),
    .m_axis_tready(bus.m_axis_tready),
    .m_axis_tlast(bus.m_axis_tlast),
    .m_axis_tuser(bus.m_axis_tuser),
    .desc_data(bus.desc_data),
    .desc_valid(bus.desc_valid),
    .desc_ready(bus.desc_ready),
    .reg_req(bus.reg_req),
    .reg_we(bus.reg_we),
    .reg_addr(bus.reg_addr),
    .reg_wdata(bus.reg_wdata),
    .reg_ack(bus.reg_ack),
    .reg_rdata(bus.reg_rdata),
    .reg_err(bus.reg_err),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // BUTTERFLY UNIT
  acq_butterfly unit_butterfly (
    .clk(bus.clk),
    .valid_in(bus.bf_valid_in),
    .a(bus.bf_a),
    .b(bus.bf_b),
    .twiddle(bus.bf_twiddle),
    .rotate(bus.bf_rotate),
    .valid_out(bus.bf_valid_out),
    .A(bus.bf_sum),
    .B(bus.bf_difference)
  );

  // CLOCKS
  real period_ns = 0.889;
  acq_bench bench = null;

  initial begin
    real high_ns;
    bus.clk = 1'b0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns) bus.clk = 1'b1;
      #(period_ns - high_ns) bus.clk = 1'b0;
    end
  end

  initial begin
    bus.reg_clk = 1'b0;
    #(REG_PHASE);
    forever begin
      bus.reg_clk = 1'b1;
      #(REG_HALF_PERIOD);
      bus.reg_clk = 1'b0;
      #(REG_HALF_PERIOD);
    end
  end

  always @(posedge bus.clk) begin
    if (bench != null) begin
      bench.clock_rise();
    end
  end

  // The unit's inputs are driven here and not through the virtual interface, because a write
  // through it does not wake the unit's combinational Booth encoding in Verilator.
  always @(negedge bus.clk) begin
    butterfly_op_t drive;
    if (bench != null) begin
      bench.clock_fall();
      bench.butterfly_fall(drive);
      bus.bf_valid_in = drive.valid;
      bus.bf_a = drive.a;
      bus.bf_b = drive.b;
      bus.bf_twiddle = drive.twiddle;
      bus.bf_rotate = drive.rotate;
    end
  end

  always @(posedge bus.reg_clk) begin
    if (bench != null) begin
      bench.register_rise();
    end
  end

  initial begin
    bus.rst_n = 1'b0;
    bus.reg_rst_n = 1'b0;
    bus.s_axis_tdata = '0;
    bus.s_axis_tvalid = 1'b0;
    bus.s_axis_tlast = 1'b0;
    bus.s_axis_tuser = '0;
    bus.m_axis_tready = 1'b0;
    bus.desc_data = '0;
    bus.desc_valid = 1'b0;
    bus.reg_req = 1'b0;
    bus.reg_we = 1'b0;
    bus.reg_addr = '0;
    bus.reg_wdata = '0;
    bus.bf_valid_in = 1'b0;
    bus.bf_a = '0;
    bus.bf_b = '0;
    bus.bf_twiddle = '0;
    bus.bf_rotate = 1'b0;
    bench = new(bus);
    bench.run();
  end

endmodule
