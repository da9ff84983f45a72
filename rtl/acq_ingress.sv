// Sample stream ingress that frames windows per carrier and binds them to descriptors.
module acq_ingress (
  input  logic            clk,
  input  logic            rst,
  input  logic            rst_early,

  input  logic [127:0]    s_axis_tdata,
  input  logic            s_axis_tvalid,
  output logic            s_axis_tready,
  input  logic            s_axis_tlast,
  input  logic [9:0]      s_axis_tuser,

  input  logic [7:0]      entry_waiting,
  input  logic [7:0]      entry_valid,
  input  logic [7:0][5:0] entry_carrier,
  input  logic [7:0][3:0] entry_tag,
  input  logic [7:0][9:0] entry_length,
  input  logic [7:0][7:0] entry_older,       // [i][j] set when entry i was accepted before entry j
  input  logic [3:0]      buffer_free,

  output logic            event_bind,
  output logic            event_answer,
  output logic [7:0]      event_entry,
  output logic [2:0]      event_status,
  output logic [7:0]      event_missed,
  output logic            event_full,
  output logic            event_short,
  output logic [1:0]      event_buf,
  output logic            beat_dropped,

  output logic            ing_wr_en,
  output logic [1:0]      ing_wr_buf,
  output logic [7:0]      ing_wr_addr,
  output logic [127:0]    ing_wr_data
);

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_FILL = 2'd1;
  localparam logic [1:0] MODE_DISCARD = 2'd2;
  localparam logic [1:0] MODE_DROP = 2'd3;

  localparam logic [2:0] STATUS_DESCRIPTOR_ERROR = 3'd1;
  localparam logic [2:0] STATUS_SHORT_WINDOW = 3'd2;
  localparam logic [2:0] STATUS_OVERFLOW = 3'd3;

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

  logic            pin_valid;
  logic [127:0]    pin_data;
  logic            pin_last;
  logic [5:0]      pin_carrier;
  logic [3:0]      pin_tag;

  logic [63:0][1:0] carrier_mode;
  logic [63:0][1:0] carrier_buf;

  logic [7:0]      carrier_hit;
  logic [7:0]      bind_match;
  logic [7:0]      miss_match;

  logic            look_valid;
  logic [127:0]    look_data;
  logic            look_last;
  logic [5:0]      look_carrier;
  logic [1:0]      look_mode;
  logic [1:0]      look_buf;
  logic            look_follows;
  logic [7:0]      look_bind_match;
  logic [7:0]      look_miss_match;

  logic [1:0]      forward_mode;
  logic [1:0]      forward_buf;

  logic [3:0][7:0] word_count;
  logic [3:0][7:0] last_word;
  logic [3:0]      at_last_word;

  logic [1:0]      mode_now;
  logic [1:0]      buf_now;
  logic            window_start;
  logic [7:0]      waiting_now;
  logic [7:0]      candidates;
  logic [7:0]      chosen;
  logic            found;
  logic            chosen_valid;
  logic [9:0]      chosen_length;
  logic [3:0]      taken_buffer;
  logic [3:0]      free_now;
  logic            any_free;
  logic [1:0]      new_buf;

  logic [1:0]      next_mode;
  logic [1:0]      next_buf;
  logic            write;
  logic [1:0]      write_buf;
  logic [7:0]      write_addr;
  logic            bind_window;
  logic            answer;
  logic [2:0]      status;
  logic            window_full;
  logic            short_window;
  logic            dropped;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    s_axis_tready <= !rst_early;
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= s_axis_tdata;
    pin_last <= s_axis_tlast;
    pin_carrier <= s_axis_tuser[5:0];
    pin_tag <= s_axis_tuser[9:6];
  end

  // QUEUE MATCH
  for (genvar e = 0; e < 8; e++) begin : g_match
    logic [3:0] tag_behind;

    assign tag_behind = pin_tag - entry_tag[e];
    assign carrier_hit[e] = entry_waiting[e] & (entry_carrier[e] == pin_carrier);
    assign bind_match[e] = carrier_hit[e] & (tag_behind == 4'd0);
    assign miss_match[e] = carrier_hit[e] & (tag_behind != 4'd0) & (tag_behind <= 4'd8);
  end

  // CARRIER LOOKUP
  // The table still holds the old state of the carrier whose beat is being
  // decided in this cycle, so a beat that directly follows one of its own
  // carrier takes the decided state from the event stage instead.
  always_ff @(posedge clk) begin
    if (rst) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    look_data <= pin_data;
    look_last <= pin_last;
    look_carrier <= pin_carrier;
    look_mode <= carrier_mode[pin_carrier];
    look_buf <= carrier_buf[pin_carrier];
    look_follows <= look_valid & (look_carrier == pin_carrier);
    look_bind_match <= bind_match;
    look_miss_match <= miss_match;
  end

  assign mode_now = look_follows ? forward_mode : look_mode;
  assign buf_now = look_follows ? forward_buf : look_buf;
  assign window_start = mode_now == MODE_IDLE;

  // BINDING
  // Entries and the buffer claimed by the beat in the event stage are not yet
  // visible in the scheduler state, so they are masked here.
  assign waiting_now = entry_waiting & ~event_missed & ~event_entry;
  assign candidates = look_bind_match & waiting_now;
  assign chosen = oldest(candidates, entry_older);
  assign found = |candidates;
  assign chosen_valid = |(chosen & entry_valid);

  always_comb begin
    chosen_length = '0;
    for (int e = 0; e < 8; e++) begin
      chosen_length = chosen_length | ({10{chosen[e]}} & entry_length[e]);
    end
  end

  assign taken_buffer = {4{event_bind}} & (4'b0001 << event_buf);
  assign free_now = buffer_free & ~taken_buffer;
  assign any_free = |free_now;

  always_comb begin
    new_buf = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (free_now[b]) begin
        new_buf = 2'(b);
      end
    end
  end

  // WINDOW DECISION
  for (genvar b = 0; b < 4; b++) begin : g_last_word
    assign at_last_word[b] = word_count[b] == last_word[b];
  end

  always_comb begin
    next_mode = mode_now;
    next_buf = buf_now;
    write = 1'b0;
    write_buf = buf_now;
    write_addr = word_count[buf_now];
    bind_window = 1'b0;
    answer = 1'b0;
    status = STATUS_DESCRIPTOR_ERROR;
    window_full = 1'b0;
    short_window = 1'b0;
    dropped = 1'b0;

    if (window_start) begin
      if (!found) begin
        dropped = 1'b1;
        next_mode = MODE_DROP;
      end else if (!chosen_valid) begin
        answer = 1'b1;
        status = STATUS_DESCRIPTOR_ERROR;
        next_mode = MODE_DISCARD;
      end else if (!any_free) begin
        answer = 1'b1;
        status = STATUS_OVERFLOW;
        next_mode = MODE_DISCARD;
      end else if (look_last) begin
        answer = 1'b1;
        status = STATUS_SHORT_WINDOW;
      end else begin
        bind_window = 1'b1;
        write = 1'b1;
        write_buf = new_buf;
        write_addr = 8'd0;
        next_mode = MODE_FILL;
        next_buf = new_buf;
      end
    end else if (mode_now == MODE_FILL) begin
      write = 1'b1;
      if (at_last_word[buf_now]) begin
        window_full = 1'b1;
        next_mode = MODE_DISCARD;
      end else if (look_last) begin
        short_window = 1'b1;
      end
    end else if (mode_now == MODE_DROP) begin
      dropped = 1'b1;
    end

    if (look_last) begin
      next_mode = MODE_IDLE;
    end
  end

  // CARRIER TABLE
  always_ff @(posedge clk) begin
    if (rst) begin
      carrier_mode <= '0;
    end else if (look_valid) begin
      carrier_mode[look_carrier] <= next_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (look_valid) begin
      carrier_buf[look_carrier] <= next_buf;
    end
  end

  // WORD COUNTERS
  always_ff @(posedge clk) begin
    if (look_valid & bind_window) begin
      word_count[new_buf] <= 8'd1;
      last_word[new_buf] <= 8'(chosen_length[9:1] - 9'd1);
    end else if (look_valid & write) begin
      word_count[buf_now] <= word_count[buf_now] + 8'd1;
    end
  end

  // EVENT STAGE
  always_ff @(posedge clk) begin
    event_bind <= look_valid & bind_window;
    event_answer <= look_valid & answer;
    event_entry <= {8{look_valid & (bind_window | answer)}} & chosen;
    event_missed <= {8{look_valid & window_start}} & look_miss_match & waiting_now;
    event_status <= status;
    event_full <= look_valid & window_full;
    event_short <= look_valid & short_window;
    event_buf <= write_buf;
    beat_dropped <= look_valid & dropped;
    forward_mode <= next_mode;
    forward_buf <= next_buf;
  end

  always_ff @(posedge clk) begin
    ing_wr_en <= look_valid & write;
    ing_wr_buf <= write_buf;
    ing_wr_addr <= write_addr;
    ing_wr_data <= look_data;
  end

endmodule
