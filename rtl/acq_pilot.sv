// Pilot unit that wipes the known symbols and sums them by eight into a frame slot.
module acq_pilot (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [1:0]   start_buf,
  input  logic         start_slot,
  input  logic [6:0]   tau,
  input  logic [63:0]  uw,
  input  logic [31:0]  pilot,
  input  logic [5:0]   p1,
  input  logic [5:0]   p2,
  input  logic [5:0]   p3,
  output logic         busy,
  output logic         done,
  output logic         fr_we,
  output logic         fr_slot,
  output logic [3:0]   fr_index,
  output logic [39:0]  fr_data,
  output logic         fr_pos_we,
  output logic [5:0]   fr_p1,
  output logic [5:0]   fr_p2,
  output logic [5:0]   fr_p3,
  output logic         pil_rd_en,
  output logic [1:0]   pil_rd_buf,
  output logic [7:0]   pil_rd_addr,
  input  logic [127:0] pil_rd_data
);

  logic        gclk;

  logic [6:0]  job_tau;
  logic        misaligned;

  logic        seq_active;
  logic        seq_phase;
  logic [1:0]  seq_block;
  logic [4:0]  seq_word;
  logic [4:0]  block_words;
  logic [5:0]  block_position;
  logic [7:0]  block_address;
  logic        word_first;
  logic        word_last;
  logic        low_wanted;
  logic        high_wanted;

  logic        read_low;
  logic        read_high;
  logic [2:0]  read_delay;
  logic [2:0]  low_delay;
  logic [2:0]  high_delay;

  logic [31:0] pick_sample;
  logic        pick_valid;
  logic [31:0] pick_next;
  logic        pick_next_valid;

  logic [63:0] uw_codes;
  logic [31:0] pilot_codes;
  logic [6:0]  symbol_count;

  logic        sd_valid;
  logic [6:0]  sd_index;
  logic        sd_first;
  logic [1:0]  code;
  logic [16:0] sd_s;
  logic [16:0] sd_d;

  logic        swap;
  logic        negate_re;
  logic        negate_im;
  logic [20:0] operand_re;
  logic [20:0] operand_im;
  logic [20:0] base_re;
  logic [20:0] base_im;

  logic        acc_end;
  logic [3:0]  acc_point;
  logic [20:0] acc_re;
  logic [20:0] acc_im;
  logic        high_re;
  logic        high_im;
  logic        low_re;
  logic        low_im;
  logic [19:0] point_re;
  logic [19:0] point_im;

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
      job_tau <= tau;
      pil_rd_buf <= start_buf;
      fr_slot <= start_slot;
      fr_p1 <= p1;
      fr_p2 <= p2;
      fr_p3 <= p3;
    end
  end

  // BLOCK GEOMETRY
  // Block 0 is the unique word (32 symbols), blocks 1 to 3 the pilots (16
  // symbols). A block starts at word 8 + 4p + floor(tau / 4) and takes one
  // word more when tau mod 4 is 2 or 3.
  assign misaligned = job_tau[1];

  always_comb begin
    case (seq_block)
      2'd0: block_position = 6'd0;
      2'd1: block_position = fr_p1;
      2'd2: block_position = fr_p2;
      default: block_position = fr_p3;
    endcase
  end

  assign block_address = 8'd8 + {block_position, 2'b00} + {{3{job_tau[6]}}, job_tau[6:2]};
  assign block_words = (seq_block == 2'd0) ? 5'd16 + {4'd0, misaligned} : 5'd8 + {4'd0, misaligned};
  assign word_first = seq_word == 5'd0;
  assign word_last = seq_word == block_words - 5'd1;

  // Symbols sit at word positions tau mod 2 and tau mod 2 + 2. A misaligned
  // block has no symbol in the low half of its first word or in the high half
  // of its last.
  assign low_wanted = !(misaligned && word_first);
  assign high_wanted = !(misaligned && word_last);

  // BUFFER READS
  // One read every second cycle, so each word's two symbols drain before the
  // next arrives.
  always_ff @(posedge gclk) begin
    if (rst) begin
      seq_active <= 1'b0;
      pil_rd_en <= 1'b0;
    end else if (start) begin
      seq_active <= 1'b1;
      pil_rd_en <= 1'b0;
    end else begin
      pil_rd_en <= seq_active && !seq_phase;
      if (seq_active && !seq_phase && word_last && seq_block == 2'd3) begin
        seq_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      seq_phase <= 1'b0;
      seq_block <= 2'd0;
      seq_word <= 5'd0;
    end else begin
      seq_phase <= !seq_phase;
      if (seq_active && !seq_phase) begin
        pil_rd_addr <= word_first ? block_address : pil_rd_addr + 8'd1;
        read_low <= low_wanted;
        read_high <= high_wanted;
        if (word_last) begin
          seq_word <= 5'd0;
          seq_block <= seq_block + 2'd1;
        end else begin
          seq_word <= seq_word + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_delay <= 3'd0;
    end else begin
      read_delay <= {read_delay[1:0], pil_rd_en};
    end
  end

  always_ff @(posedge gclk) begin
    low_delay <= {low_delay[1:0], read_low};
    high_delay <= {high_delay[1:0], read_high};
  end

  // SYMBOL PICK
  always_ff @(posedge gclk) begin
    if (read_delay[2]) begin
      pick_sample <= job_tau[0] ? pil_rd_data[63:32] : pil_rd_data[31:0];
      pick_next <= job_tau[0] ? pil_rd_data[127:96] : pil_rd_data[95:64];
    end else begin
      pick_sample <= pick_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_next_valid <= 1'b0;
    end else if (read_delay[2]) begin
      pick_valid <= low_delay[2];
      pick_next_valid <= high_delay[2];
    end else begin
      pick_valid <= pick_next_valid;
      pick_next_valid <= 1'b0;
    end
  end

  // KNOWN SYMBOLS
  // The unique word is consumed once in order. The pilot pattern is rotated,
  // so each block finds it back at symbol 0.
  always_ff @(posedge gclk) begin
    if (start) begin
      uw_codes <= uw;
      pilot_codes <= pilot;
      symbol_count <= 7'd0;
    end else if (pick_valid) begin
      symbol_count <= symbol_count + 7'd1;
      if (symbol_count[6:5] == 2'd0) begin
        uw_codes <= {2'd0, uw_codes[63:2]};
      end else begin
        pilot_codes <= {pilot_codes[1:0], pilot_codes[31:2]};
      end
    end
  end

  // PRE-ADD AND WIPE CONTROLS
  // Code 00 adds (S, -D), 01 (-D, -S), 10 (D, S) and 11 (-S, D).
  assign code = (symbol_count[6:5] == 2'd0) ? uw_codes[1:0] : pilot_codes[1:0];

  always_ff @(posedge gclk) begin
    sd_s <= {pick_sample[15], pick_sample[15:0]} + {pick_sample[31], pick_sample[31:16]};
    sd_d <= {pick_sample[15], pick_sample[15:0]} - {pick_sample[31], pick_sample[31:16]};
    sd_index <= symbol_count;
    sd_first <= symbol_count[2:0] == 3'd0;
    swap <= code[0] ^ code[1];
    negate_re <= code[0];
    negate_im <= ~code[1];
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      sd_valid <= 1'b0;
    end else begin
      sd_valid <= pick_valid;
    end
  end

  // WIPE AND SUM BY EIGHT
  assign operand_re = swap ? {{4{sd_d[16]}}, sd_d} : {{4{sd_s[16]}}, sd_s};
  assign operand_im = swap ? {{4{sd_s[16]}}, sd_s} : {{4{sd_d[16]}}, sd_d};

  assign base_re = sd_first ? 21'd0 : acc_re;
  assign base_im = sd_first ? 21'd0 : acc_im;

  always_ff @(posedge gclk) begin
    if (sd_valid) begin
      acc_re <= base_re + (operand_re ^ {21{negate_re}}) + {20'd0, negate_re};
      acc_im <= base_im + (operand_im ^ {21{negate_im}}) + {20'd0, negate_im};
      acc_point <= sd_index[6:3];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      acc_end <= 1'b0;
    end else begin
      acc_end <= sd_valid && sd_index[2:0] == 3'd7;
    end
  end

  // SATURATE AND WRITE
  // A sum of eight lies in [-2^19, 2^19], so only the two end values clip.
  assign high_re = !acc_re[20] && acc_re[19];
  assign high_im = !acc_im[20] && acc_im[19];
  assign low_re = acc_re[20] && acc_re[19:0] == 20'h80000;
  assign low_im = acc_im[20] && acc_im[19:0] == 20'h80000;
  assign point_re = high_re ? 20'h7ffff : (low_re ? 20'h80001 : acc_re[19:0]);
  assign point_im = high_im ? 20'h7ffff : (low_im ? 20'h80001 : acc_im[19:0]);

  always_ff @(posedge gclk) begin
    if (acc_end) begin
      fr_data <= {point_im, point_re};
      fr_index <= acc_point;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      fr_we <= 1'b0;
      fr_pos_we <= 1'b0;
      done <= 1'b0;
    end else begin
      fr_we <= acc_end;
      fr_pos_we <= acc_end && acc_point == 4'd0;
      done <= fr_we && fr_index == 4'd9;
    end
  end

endmodule
