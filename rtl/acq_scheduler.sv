// Burst scheduler that tracks every queue entry from descriptor to answer.
module acq_scheduler (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_early,

  input  logic             enable,
  input  logic [143:0]     layouts,
  input  logic [31:0]      corr_threshold,
  input  logic [31:0]      peak_threshold,

  input  logic [63:0]      desc_data,
  input  logic             desc_valid,
  output logic             desc_ready,

  output logic [7:0]       entry_waiting,
  output logic [7:0]       entry_valid,
  output logic [7:0][5:0]  entry_carrier,
  output logic [7:0][3:0]  entry_tag,
  output logic [7:0][9:0]  entry_length,
  output logic [7:0][7:0]  entry_older,
  output logic [3:0]       buffer_free,

  input  logic             event_bind,
  input  logic             event_answer,
  input  logic [7:0]       event_entry,
  input  logic [2:0]       event_status,
  input  logic [7:0]       event_missed,
  input  logic             event_full,
  input  logic             event_short,
  input  logic [1:0]       event_buf,

  output logic             cor_start,
  output logic [1:0]       cor_start_buf,
  input  logic             cor_done,
  input  logic [6:0]       cor_tau,
  input  logic [31:0]      cor_power,

  output logic             pil_start,
  output logic [1:0]       pil_start_buf,
  output logic             pil_start_slot,
  output logic [6:0]       pil_tau,
  output logic [5:0]       pil_p1,
  output logic [5:0]       pil_p2,
  output logic [5:0]       pil_p3,
  input  logic             pil_done,

  output logic             fft_start,
  output logic             fft_start_slot,
  input  logic             fft_done,
  input  logic [31:0]      fft_peak_power,

  output logic             int_start,
  input  logic             int_done,
  input  logic [15:0]      int_freq,

  output logic             ans_valid,
  output logic [127:0]     ans_header,
  output logic             ans_data,
  output logic [1:0]       ans_buf,
  output logic [6:0]       ans_tau,
  output logic [9:0]       ans_nsym,
  output logic [5:0]       ans_p1,
  output logic [5:0]       ans_p2,
  output logic [5:0]       ans_p3,
  input  logic             ans_take,
  input  logic             egr_done,
  input  logic [1:0]       egr_done_buf,
  input  logic             egr_header_sent,
  input  logic             egr_header_ok,
  input  logic             egr_busy,

  output logic             busy,
  output logic [3:0]       queue_used,
  output logic [3:0]       buffers_used,
  output logic             cnt_error_header,
  output logic             cnt_ok_header
);

  localparam logic [3:0] STATE_FREE = 4'd0;
  localparam logic [3:0] STATE_WAITING = 4'd1;
  localparam logic [3:0] STATE_FILLING = 4'd2;
  localparam logic [3:0] STATE_READY = 4'd3;
  localparam logic [3:0] STATE_CORRELATE = 4'd4;
  localparam logic [3:0] STATE_PILOT_WAIT = 4'd5;
  localparam logic [3:0] STATE_PILOT = 4'd6;
  localparam logic [3:0] STATE_FFT_WAIT = 4'd7;
  localparam logic [3:0] STATE_FFT = 4'd8;
  localparam logic [3:0] STATE_INTERP = 4'd9;
  localparam logic [3:0] STATE_ANSWER = 4'd10;

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_SHORT_WINDOW = 3'd2;
  localparam logic [2:0] STATUS_NO_CORRELATION = 3'd4;
  localparam logic [2:0] STATUS_NO_PEAK = 3'd5;
  localparam logic [2:0] STATUS_MISSED_WINDOW = 3'd6;

  function automatic logic [7:0] oldest(input logic [7:0] candidates, input logic [63:0] older);
    for (int i = 0; i < 8; i++) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < 8; j++) begin
        if (j != i) begin
          beaten = beaten | (candidates[j] & older[8 * j + i]);
        end
      end
      oldest[i] = candidates[i] & !beaten;
    end
  endfunction

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    count_ones = '0;
    for (int i = 0; i < 8; i++) begin
      count_ones = count_ones + 4'(bits[i]);
    end
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    encode = '0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        encode = encode | 3'(i);
      end
    end
  endfunction

  logic             desc_pending;
  logic [7:0]       entry_alloc;
  logic [7:0][2:0]  entry_layout;
  logic [7:0][31:0] entry_time;

  logic [7:0][3:0]  entry_state;
  logic [7:0][1:0]  entry_buf;
  logic [7:0]       entry_slot;
  logic [7:0][2:0]  entry_status;
  logic [7:0][6:0]  entry_tau;
  logic [7:0][15:0] entry_freq;
  logic [7:0][31:0] entry_peak;

  logic [7:0]       entry_free;
  logic [7:0]       entry_filling;
  logic [7:0]       entry_ready;
  logic [7:0]       entry_pilot_wait;
  logic [7:0]       entry_fft_wait;
  logic [7:0]       entry_answer;

  logic [3:0]       buffer_used;
  logic [3:0][2:0]  buffer_owner;
  logic [7:0]       event_owner;
  logic [3:0]       buffer_take;
  logic [3:0]       release_short;
  logic [3:0]       release_correlation;
  logic [3:0]       release_peak;
  logic [3:0]       release_sent;
  logic [3:0]       buffer_release;

  logic             cor_active;
  // Synthesis would recode the two owners as one-hot state registers,
  // which the netlist-against-RTL check cannot pair, so they stay binary.
  (* fsm_encoding = "none" *)
  logic [2:0]       cor_owner;
  logic [7:0]       cor_owner_hot;
  logic             cor_below;
  logic [7:0]       cor_pick;
  logic             cor_grant;

  logic             pil_active;
  (* fsm_encoding = "none" *)
  logic [2:0]       pil_owner;
  logic [7:0]       pil_owner_hot;
  logic [1:0]       slot_busy;
  logic             free_slot;
  logic [7:0]       pil_pick;
  logic             pil_grant;
  logic [2:0]       pil_layout;
  logic [17:0]      pil_layout_value;

  logic             fft_active;
  logic [2:0]       fft_owner;
  logic [7:0]       fft_owner_hot;
  logic [7:0]       fft_pick;
  logic             fft_grant;

  logic [2:0]       int_owner;
  logic [7:0]       int_owner_hot;
  logic             int_below;

  logic [7:0]       ans_entry;
  logic             ans_capture;
  logic             take_pending;
  logic [7:0]       ans_taken;
  logic [7:0]       ans_hidden;
  logic [7:0]       ans_taking;
  logic [7:0]       ans_pick;
  logic [31:0]      pick_time;
  logic [5:0]       pick_carrier;
  logic [3:0]       pick_tag;
  logic [2:0]       pick_status;
  logic [6:0]       pick_tau;
  logic [9:0]       pick_length;
  logic [15:0]      pick_freq;
  logic [31:0]      pick_peak;
  logic [1:0]       pick_buf;
  logic [2:0]       pick_layout;
  logic [17:0]      pick_layout_value;
  logic             pick_ok;
  logic             pick_has_tau;
  logic             pick_has_peak;
  logic [31:0]      header_time;
  logic [5:0]       header_carrier;
  logic [3:0]       header_tag;
  logic [2:0]       header_status;
  logic [6:0]       header_tau;
  logic [8:0]       header_count;
  logic [15:0]      header_freq;
  logic [31:0]      header_peak;

  // DESCRIPTOR QUEUE
  acq_desc_queue u_desc_queue (
    .clk           (clk),
    .rst           (rst),
    .rst_early     (rst_early),
    .enable        (enable),
    .layouts       (layouts),
    .desc_data     (desc_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .entry_free    (entry_free),
    .desc_pending  (desc_pending),
    .entry_alloc   (entry_alloc),
    .entry_valid   (entry_valid),
    .entry_carrier (entry_carrier),
    .entry_tag     (entry_tag),
    .entry_length  (entry_length),
    .entry_layout  (entry_layout),
    .entry_time    (entry_time),
    .entry_older   (entry_older)
  );

  // STATE VECTORS
  for (genvar e = 0; e < 8; e++) begin : g_vector
    assign entry_free[e] = entry_state[e] == STATE_FREE;
    assign entry_waiting[e] = entry_state[e] == STATE_WAITING;
    assign entry_filling[e] = entry_state[e] == STATE_FILLING;
    assign entry_ready[e] = entry_state[e] == STATE_READY;
    assign entry_pilot_wait[e] = entry_state[e] == STATE_PILOT_WAIT;
    assign entry_fft_wait[e] = entry_state[e] == STATE_FFT_WAIT;
    assign entry_answer[e] = entry_state[e] == STATE_ANSWER;
  end

  assign buffer_free = ~buffer_used;
  assign event_owner = 8'b1 << buffer_owner[event_buf];
  assign cor_owner_hot = 8'b1 << cor_owner;
  assign pil_owner_hot = 8'b1 << pil_owner;
  assign fft_owner_hot = 8'b1 << fft_owner;
  assign int_owner_hot = 8'b1 << int_owner;

  // UNIT GRANTS
  // Every unit takes the oldest entry that waits for it. A unit counts as
  // taken from its grant to its done pulse, whatever its own busy output says.
  assign cor_pick = oldest(entry_ready, entry_older);
  assign cor_grant = !cor_active & (|entry_ready);
  assign cor_below = cor_power < corr_threshold;

  assign free_slot = slot_busy[0];
  assign pil_pick = oldest(entry_pilot_wait, entry_older);
  assign pil_grant = !pil_active & (|entry_pilot_wait) & !(&slot_busy);
  assign pil_layout = entry_layout[encode(pil_pick)];
  assign pil_layout_value = layouts[18 * pil_layout +: 18];

  assign fft_pick = oldest(entry_fft_wait, entry_older);
  assign fft_grant = !fft_active & (|entry_fft_wait);

  always_ff @(posedge clk) begin
    if (rst) begin
      cor_active <= 1'b0;
      pil_active <= 1'b0;
      fft_active <= 1'b0;
      slot_busy <= '0;
    end else begin
      cor_active <= cor_grant | (cor_active & !cor_done);
      pil_active <= pil_grant | (pil_active & !pil_done);
      fft_active <= fft_grant | (fft_active & !fft_done);
      for (int s = 0; s < 2; s++) begin
        if (pil_grant & (free_slot == 1'(s))) begin
          slot_busy[s] <= 1'b1;
        end else if (fft_done & (fft_start_slot == 1'(s))) begin
          slot_busy[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    cor_start <= cor_grant;
    pil_start <= pil_grant;
    fft_start <= fft_grant;
    int_start <= fft_done;
  end

  always_ff @(posedge clk) begin
    if (cor_grant) begin
      cor_owner <= encode(cor_pick);
      cor_start_buf <= entry_buf[encode(cor_pick)];
    end
    if (pil_grant) begin
      pil_owner <= encode(pil_pick);
      pil_start_buf <= entry_buf[encode(pil_pick)];
      pil_start_slot <= free_slot;
      pil_tau <= entry_tau[encode(pil_pick)];
      pil_p1 <= pil_layout_value[5:0];
      pil_p2 <= pil_layout_value[11:6];
      pil_p3 <= pil_layout_value[17:12];
    end
    if (fft_grant) begin
      fft_owner <= encode(fft_pick);
      fft_start_slot <= entry_slot[encode(fft_pick)];
    end
  end

  // INTERPOLATOR
  // The interpolator takes the FFT outputs at its start, one cycle after
  // fft_done, and the FFT holds them until its next start.
  always_ff @(posedge clk) begin
    if (fft_done) begin
      int_owner <= fft_owner;
      int_below <= fft_peak_power < peak_threshold;
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_state <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        case (entry_state[e])
          STATE_FREE: begin
            if (entry_alloc[e]) begin
              entry_state[e] <= STATE_WAITING;
            end
          end
          STATE_WAITING: begin
            if (event_bind & event_entry[e]) begin
              entry_state[e] <= STATE_FILLING;
            end else if ((event_answer & event_entry[e]) | event_missed[e]) begin
              entry_state[e] <= STATE_ANSWER;
            end
          end
          STATE_FILLING: begin
            if (event_full & event_owner[e]) begin
              entry_state[e] <= STATE_READY;
            end else if (event_short & event_owner[e]) begin
              entry_state[e] <= STATE_ANSWER;
            end
          end
          STATE_READY: begin
            if (cor_grant & cor_pick[e]) begin
              entry_state[e] <= STATE_CORRELATE;
            end
          end
          STATE_CORRELATE: begin
            if (cor_done & cor_owner_hot[e]) begin
              entry_state[e] <= cor_below ? STATE_ANSWER : STATE_PILOT_WAIT;
            end
          end
          STATE_PILOT_WAIT: begin
            if (pil_grant & pil_pick[e]) begin
              entry_state[e] <= STATE_PILOT;
            end
          end
          STATE_PILOT: begin
            if (pil_done & pil_owner_hot[e]) begin
              entry_state[e] <= STATE_FFT_WAIT;
            end
          end
          STATE_FFT_WAIT: begin
            if (fft_grant & fft_pick[e]) begin
              entry_state[e] <= STATE_FFT;
            end
          end
          STATE_FFT: begin
            if (fft_done & fft_owner_hot[e]) begin
              entry_state[e] <= STATE_INTERP;
            end
          end
          STATE_INTERP: begin
            if (int_done & int_owner_hot[e]) begin
              entry_state[e] <= STATE_ANSWER;
            end
          end
          STATE_ANSWER: begin
            if (ans_taking[e]) begin
              entry_state[e] <= STATE_FREE;
            end
          end
          default: begin
            entry_state[e] <= STATE_FREE;
          end
        endcase
      end
    end
  end

  // ENTRY RESULTS
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (event_bind & event_entry[e]) begin
        entry_buf[e] <= event_buf;
      end

      if (pil_grant & pil_pick[e]) begin
        entry_slot[e] <= free_slot;
      end

      if (cor_done & cor_owner_hot[e]) begin
        entry_tau[e] <= cor_tau;
      end

      if (fft_done & fft_owner_hot[e]) begin
        entry_peak[e] <= fft_peak_power;
      end

      if (int_done & int_owner_hot[e]) begin
        entry_freq[e] <= int_freq;
      end

      if (event_answer & event_entry[e]) begin
        entry_status[e] <= event_status;
      end else if (event_missed[e]) begin
        entry_status[e] <= STATUS_MISSED_WINDOW;
      end else if (event_short & event_owner[e] & entry_filling[e]) begin
        entry_status[e] <= STATUS_SHORT_WINDOW;
      end else if (cor_done & cor_owner_hot[e] & cor_below) begin
        entry_status[e] <= STATUS_NO_CORRELATION;
      end else if (int_done & int_owner_hot[e]) begin
        entry_status[e] <= int_below ? STATUS_NO_PEAK : STATUS_OK;
      end
    end
  end

  // BUFFERS
  // A buffer is released when its burst is answered without data, or when
  // egress has sent the last data beat of the burst.
  assign buffer_take = {4{event_bind}} & (4'b0001 << event_buf);
  assign release_short = {4{event_short}} & (4'b0001 << event_buf);
  assign release_correlation = {4{cor_done & cor_below}} & (4'b0001 << cor_start_buf);
  assign release_peak = {4{int_done & int_below}} & (4'b0001 << entry_buf[int_owner]);
  assign release_sent = {4{egr_done}} & (4'b0001 << egr_done_buf);
  assign buffer_release = release_short | release_correlation | release_peak | release_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_used <= '0;
    end else begin
      buffer_used <= (buffer_used | buffer_take) & ~buffer_release;
    end
  end

  always_ff @(posedge clk) begin
    if (event_bind) begin
      buffer_owner[event_buf] <= encode(event_entry);
    end
  end

  // ANSWER SELECTION
  // The oldest pending answer is offered again in every cycle, so an older
  // burst that finishes late still goes first. Egress captures the answer
  // offered in a cycle with egr_busy low and confirms with ans_take in the
  // next cycle, so the captured entry is remembered until then and is not
  // offered again.
  assign ans_capture = ans_valid & !egr_busy;
  assign ans_taking = {8{ans_take}} & (take_pending ? ans_taken : ans_entry);
  assign ans_hidden = ({8{ans_capture}} & ans_entry) | ({8{take_pending}} & ans_taken);
  assign ans_pick = oldest(entry_answer & ~ans_hidden, entry_older);

  always_ff @(posedge clk) begin
    if (rst) begin
      take_pending <= 1'b0;
    end else begin
      take_pending <= (ans_capture | take_pending) & !ans_take;
    end
  end

  always_ff @(posedge clk) begin
    if (ans_capture) begin
      ans_taken <= ans_entry;
    end
  end

  always_comb begin
    pick_time = '0;
    pick_carrier = '0;
    pick_tag = '0;
    pick_status = '0;
    pick_tau = '0;
    pick_length = '0;
    pick_freq = '0;
    pick_peak = '0;
    pick_buf = '0;
    pick_layout = '0;
    for (int e = 0; e < 8; e++) begin
      pick_time = pick_time | ({32{ans_pick[e]}} & entry_time[e]);
      pick_carrier = pick_carrier | ({6{ans_pick[e]}} & entry_carrier[e]);
      pick_tag = pick_tag | ({4{ans_pick[e]}} & entry_tag[e]);
      pick_status = pick_status | ({3{ans_pick[e]}} & entry_status[e]);
      pick_tau = pick_tau | ({7{ans_pick[e]}} & entry_tau[e]);
      pick_length = pick_length | ({10{ans_pick[e]}} & entry_length[e]);
      pick_freq = pick_freq | ({16{ans_pick[e]}} & entry_freq[e]);
      pick_peak = pick_peak | ({32{ans_pick[e]}} & entry_peak[e]);
      pick_buf = pick_buf | ({2{ans_pick[e]}} & entry_buf[e]);
      pick_layout = pick_layout | ({3{ans_pick[e]}} & entry_layout[e]);
    end
  end

  assign pick_layout_value = layouts[18 * pick_layout +: 18];
  assign pick_ok = pick_status == STATUS_OK;
  assign pick_has_tau = pick_ok | (pick_status == STATUS_NO_CORRELATION) | (pick_status == STATUS_NO_PEAK);
  assign pick_has_peak = pick_ok | (pick_status == STATUS_NO_PEAK);

  always_ff @(posedge clk) begin
    ans_valid <= |ans_pick;
    ans_entry <= ans_pick;
    header_time <= pick_time;
    header_carrier <= pick_carrier;
    header_tag <= pick_tag;
    header_status <= pick_status;
    header_tau <= {7{pick_has_tau}} & pick_tau;
    header_count <= {9{pick_ok}} & 9'(pick_length - 10'd112);
    header_freq <= {16{pick_has_peak}} & pick_freq;
    header_peak <= {32{pick_has_peak}} & pick_peak;
    ans_data <= pick_ok;
    ans_buf <= pick_buf;
    ans_tau <= pick_tau;
    ans_nsym <= pick_length - 10'd32;
    ans_p1 <= pick_layout_value[5:0];
    ans_p2 <= pick_layout_value[11:6];
    ans_p3 <= pick_layout_value[17:12];
  end

  assign ans_header = {16'd0, header_peak, header_freq, header_count, header_tau, 3'd0, header_status, header_tag, header_carrier, header_time};

  // STATUS AND COUNTERS
  always_ff @(posedge clk) begin
    busy <= !(&entry_free) | desc_pending | egr_busy;
    queue_used <= count_ones(~entry_free);
    buffers_used <= count_ones({4'd0, buffer_used});
    cnt_error_header <= egr_header_sent & !egr_header_ok;
    cnt_ok_header <= egr_header_sent & egr_header_ok;
  end

endmodule
