// Egress that sends each answer as a header beat and the burst's data symbols.
module acq_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         ans_valid,
  input  logic [127:0] ans_header,
  input  logic         ans_data,
  input  logic [1:0]   ans_buf,
  input  logic [6:0]   ans_tau,
  input  logic [9:0]   ans_nsym,
  input  logic [5:0]   ans_p1,
  input  logic [5:0]   ans_p2,
  input  logic [5:0]   ans_p3,
  output logic         ans_take,
  output logic         egr_done,
  output logic [1:0]   egr_done_buf,
  output logic         egr_header_sent,
  output logic         egr_header_ok,
  output logic         egr_busy,
  output logic         egr_rd_en,
  output logic [1:0]   egr_rd_buf,
  output logic [7:0]   egr_rd_addr,
  input  logic [127:0] egr_rd_data,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser
);

  localparam int DEPTH = 4;
  localparam int PAIR_LIMIT = 2 * DEPTH + 1;

  logic         capture;
  logic         header_last;

  logic         packet_ok;
  logic         packet_data;
  logic [1:0]   packet_buf;
  logic [6:0]   packet_tau;
  logic         packet_misaligned;
  logic [5:0]   packet_p1;
  logic [5:0]   packet_p2;
  logic [5:0]   packet_p3;
  logic [7:0]   packet_half_length;
  logic [7:0]   data_pairs;
  logic [7:0]   pairs_left;
  logic         packet_setup;
  logic         packet_launch;

  logic [7:0]   base_address;
  logic [7:0]   last_address;
  logic [3:0][7:0] setup_first;
  logic [3:0][7:0] setup_last;
  logic [3:0]   setup_empty;
  logic [3:0][7:0] segment_first;
  logic [3:0][7:0] segment_last;
  logic [3:0]   segment_mask;
  logic [1:0]   segment_next;

  logic         seq_active;
  logic         seq_first;
  logic [7:0]   seq_address;
  logic [7:0]   seq_last;
  logic         pair_read;
  logic         read_request;
  logic         enter;
  logic [3:0]   reserved;

  logic         read_pair;
  logic         read_last;
  logic [2:0]   read_delay;
  logic [2:0]   pair_delay;
  logic [2:0]   last_delay;

  logic [31:0]  word_low;
  logic [31:0]  word_high;
  logic [31:0]  carry;
  logic [63:0]  pair_data;
  logic         pair_valid;
  logic         pair_last;
  logic [63:0]  half_data;
  logic         half_full;
  logic         beat_write;

  logic [DEPTH-1:0][127:0] fifo_data;
  logic [DEPTH-1:0] fifo_last;
  logic [DEPTH-1:0] fifo_user;
  logic         fifo_write;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   head;
  logic         head_valid;

  logic         ready_seen;
  logic         valid_seen;
  logic         head_valid_seen;
  logic         last_seen;
  logic         user_seen;
  logic         taken;
  logic         accepted;
  logic         last_accepted;

  // ANSWER CAPTURE
  // The answer presented in a cycle with egr_busy low is the one taken, and
  // ans_take follows one cycle later.
  assign capture = ans_valid && !egr_busy;
  assign header_last = !ans_data || ans_nsym == 10'd80;

  always_ff @(posedge clk) begin
    if (rst) begin
      egr_busy <= 1'b0;
      ans_take <= 1'b0;
      packet_setup <= 1'b0;
      packet_launch <= 1'b0;
    end else begin
      ans_take <= capture;
      packet_setup <= capture;
      packet_launch <= packet_setup;
      if (capture) begin
        egr_busy <= 1'b1;
      end else if (last_accepted) begin
        egr_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      packet_ok <= ans_header[44:42] == 3'd0;
      packet_tau <= ans_tau;
      packet_p1 <= ans_p1;
      packet_p2 <= ans_p2;
      packet_p3 <= ans_p3;
      packet_half_length <= ans_nsym[8:1];
      packet_data <= ans_data;
      packet_buf <= ans_buf;
    end
  end

  assign egr_done_buf = packet_buf;
  assign egr_rd_buf = packet_buf;

  // DATA SEGMENTS
  // A status-0 answer has N - 80 data symbols, two to a read.
  // Data symbols k run from 32 to N - 1 around the three pilot blocks, in
  // four segments of whole beats. Symbol k lies in word 8 + k/2 + floor(tau/4).
  // With tau mod 4 equal to 2 or 3 a segment needs one word more, whose first
  // word only fills the carry register.
  assign data_pairs = packet_data ? packet_half_length - 8'd40 : 8'd0;
  assign packet_misaligned = packet_tau[1];
  assign base_address = 8'd8 + {{3{packet_tau[6]}}, packet_tau[6:2]};
  assign last_address = base_address - {7'd0, !packet_misaligned};

  assign setup_first[0] = base_address + 8'd16;
  assign setup_first[1] = base_address + {packet_p1, 2'b00} + 8'd8;
  assign setup_first[2] = base_address + {packet_p2, 2'b00} + 8'd8;
  assign setup_first[3] = base_address + {packet_p3, 2'b00} + 8'd8;
  assign setup_last[0] = last_address + {packet_p1, 2'b00};
  assign setup_last[1] = last_address + {packet_p2, 2'b00};
  assign setup_last[2] = last_address + {packet_p3, 2'b00};
  assign setup_last[3] = last_address + packet_half_length;
  assign setup_empty[0] = packet_p1 == 6'd4;
  assign setup_empty[1] = packet_p2 == packet_p1 + 6'd2;
  assign setup_empty[2] = packet_p3 == packet_p2 + 6'd2;
  assign setup_empty[3] = packet_half_length == {packet_p3, 2'b00} + 8'd8;

  always_ff @(posedge clk) begin
    if (packet_setup) begin
      segment_first[0] <= setup_first[0];
      segment_first[1] <= setup_first[1];
      segment_first[2] <= setup_first[2];
      segment_first[3] <= setup_first[3];
      segment_last[0] <= setup_last[0];
      segment_last[1] <= setup_last[1];
      segment_last[2] <= setup_last[2];
      segment_last[3] <= setup_last[3];
    end
  end

  assign segment_next = segment_mask[0] ? 2'd0 : (segment_mask[1] ? 2'd1 : (segment_mask[2] ? 2'd2 : 2'd3));

  // READ SEQUENCE
  // A read that yields a symbol pair needs a reserved place in the beat FIFO,
  // counted in pairs from the request until the beat leaves the FIFO. Nine
  // pairs fill the four entries and the half beat, and they also cover the
  // nine-cycle round trip from request to release, so a pair a cycle is kept up.
  assign pair_read = !(packet_misaligned && seq_first);
  assign read_request = seq_active && (!pair_read || reserved < 4'(PAIR_LIMIT));
  assign enter = packet_launch || (read_request && seq_address == seq_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_active <= 1'b0;
      segment_mask <= 4'd0;
    end else if (packet_setup) begin
      segment_mask <= (data_pairs == 8'd0) ? 4'd0 : ~setup_empty;
    end else if (enter) begin
      seq_active <= segment_mask != 4'd0;
      segment_mask[segment_next] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      seq_address <= segment_first[segment_next];
      seq_last <= segment_last[segment_next];
      seq_first <= 1'b1;
    end else if (read_request) begin
      seq_address <= seq_address + 8'd1;
      seq_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_setup) begin
      pairs_left <= data_pairs;
    end else if (read_request && pair_read) begin
      pairs_left <= pairs_left - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 4'd0;
    end else if (capture) begin
      reserved <= 4'd2;
    end else begin
      reserved <= reserved + {3'd0, read_request && pair_read} - {2'd0, taken, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      egr_rd_en <= 1'b0;
    end else begin
      egr_rd_en <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      egr_rd_addr <= seq_address;
      read_pair <= pair_read;
      read_last <= pair_read && pairs_left == 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_delay <= 3'd0;
    end else begin
      read_delay <= {read_delay[1:0], egr_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    pair_delay <= {pair_delay[1:0], read_pair};
    last_delay <= {last_delay[1:0], read_last};
  end

  // SYMBOL PAIRS
  // Symbols sit at word positions tau mod 2 and tau mod 2 + 2. A misaligned
  // pair joins the previous word's high symbol with this word's low one.
  assign word_low = packet_tau[0] ? egr_rd_data[63:32] : egr_rd_data[31:0];
  assign word_high = packet_tau[0] ? egr_rd_data[127:96] : egr_rd_data[95:64];

  always_ff @(posedge clk) begin
    if (read_delay[2]) begin
      carry <= word_high;
      pair_data <= packet_misaligned ? {word_low, carry} : {word_high, word_low};
      pair_last <= last_delay[2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= read_delay[2] && pair_delay[2];
    end
  end

  // BEAT ASSEMBLY
  assign beat_write = pair_valid && half_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_full <= 1'b0;
    end else if (pair_valid) begin
      half_full <= !half_full;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid && !half_full) begin
      half_data <= pair_data;
    end
  end

  // BEAT FIFO
  // The header enters when the answer is taken. The FIFO is empty then,
  // because the previous packet has left the port.
  assign fifo_write = capture || beat_write;

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      fifo_data[write_pointer[1:0]] <= capture ? ans_header : {pair_data, half_data};
      fifo_last[write_pointer[1:0]] <= capture ? header_last : pair_last;
      fifo_user[write_pointer[1:0]] <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
    end else if (fifo_write) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  // FIFO HEAD
  // The port register takes the head entry on its own enable. The rest of
  // the logic learns one cycle later from ready_seen whether the entry left,
  // so m_axis_tready drives nothing but the port registers and ready_seen.
  assign taken = (!valid_seen || ready_seen) && head_valid_seen;
  assign head = read_pointer + {2'd0, taken};
  assign head_valid = head != write_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 3'd0;
    end else begin
      read_pointer <= head;
    end
  end

  // OUTPUT PORT
  // rst_early drops the valid in the first cycle of a compute reset.
  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else if (!m_axis_tvalid || m_axis_tready) begin
      m_axis_tvalid <= head_valid;
      if (head_valid) begin
        m_axis_tlast <= fifo_last[head[1:0]];
        m_axis_tuser <= fifo_user[head[1:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((!m_axis_tvalid || m_axis_tready) && head_valid) begin
      m_axis_tdata <= fifo_data[head[1:0]];
    end
  end

  // ACCEPTANCE
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
      valid_seen <= 1'b0;
      head_valid_seen <= 1'b0;
    end else begin
      ready_seen <= m_axis_tready;
      valid_seen <= m_axis_tvalid;
      head_valid_seen <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_seen <= m_axis_tlast;
    user_seen <= m_axis_tuser;
  end

  assign accepted = valid_seen && ready_seen;
  assign last_accepted = accepted && last_seen;

  // COUNTER AND BUFFER PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      egr_header_sent <= 1'b0;
      egr_header_ok <= 1'b0;
      egr_done <= 1'b0;
    end else begin
      egr_header_sent <= accepted && user_seen;
      egr_header_ok <= accepted && user_seen && packet_ok;
      egr_done <= last_accepted && packet_ok;
    end
  end

endmodule
