// 256-point radix-2 FFT over four two-port banks that also finds the peak bin and its neighbours.
module acq_fft #(
  parameter int BUTTERFLIES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic         start_slot,
  input  logic [399:0] slot0_points,
  input  logic [17:0]  slot0_p,
  input  logic [399:0] slot1_points,
  input  logic [17:0]  slot1_p,
  output logic         busy,
  output logic         done,
  output logic [7:0]   peak_bin,
  output logic [31:0]  peak_power,
  output logic [31:0]  low_power,
  output logic [31:0]  high_power
);

  localparam int SLOTS = 2 * BUTTERFLIES;
  localparam int GROUP_BITS = (BUTTERFLIES == 2) ? 6 : 7;
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = '1;
  localparam logic [2:0] LAST_PASS = 3'd7;

  // Edges from the bank's read-address capture to its write capture. A
  // pass waits this many idle issue cycles, so that its first read is
  // captured one edge after the last write of the pass before.
  localparam logic [2:0] DEPTH = 3'd5;

  // Sign-extension constant of the 16 Booth rows of Xr^2 + Xi^2.
  localparam logic [31:0] POWER_CONSTANT = 32'(-(64'd21845 << 17));

  // INDEX HELPERS

  function automatic logic [1:0] bank_of(input logic [7:0] index);
    return {index[1] ^ index[3] ^ index[5] ^ index[7], index[0] ^ index[2] ^ index[4] ^ index[6]};
  endfunction

  function automatic logic [7:0] index_of(input logic [1:0] bank, input logic [5:0] word);
    logic [7:0] index;
    index[7:2] = word;
    index[1] = bank[1] ^ word[1] ^ word[3] ^ word[5];
    index[0] = bank[0] ^ word[0] ^ word[2] ^ word[4];
    return index;
  endfunction

  function automatic logic [7:0] bit_reverse(input logic [7:0] index);
    logic [7:0] reversed;
    for (int i = 0; i < 8; i++) begin
      reversed[i] = index[7-i];
    end
    return reversed;
  endfunction

  // First point of a group: the group number with zeros at the bits that
  // the group's butterflies pair (bits s and s ^ 1 for two, bit s for one).
  function automatic logic [7:0] group_base(input logic [2:0] pass, input logic [6:0] group);
    logic [7:0] base;
    if (BUTTERFLIES == 2) begin
      case (pass[2:1])
        2'd0: base = {group[5:0], 2'b00};
        2'd1: base = {group[5:2], 2'b00, group[1:0]};
        2'd2: base = {group[5:4], 2'b00, group[3:0]};
        default: base = {2'b00, group[5:0]};
      endcase
    end else begin
      case (pass)
        3'd0: base = {group[6:0], 1'b0};
        3'd1: base = {group[6:1], 1'b0, group[0]};
        3'd2: base = {group[6:2], 1'b0, group[1:0]};
        3'd3: base = {group[6:3], 1'b0, group[2:0]};
        3'd4: base = {group[6:4], 1'b0, group[3:0]};
        3'd5: base = {group[6:5], 1'b0, group[4:0]};
        3'd6: base = {group[6], 1'b0, group[5:0]};
        default: base = {1'b0, group[6:0]};
      endcase
    end
    return base;
  endfunction

  // Slot p holds the point with bit s = p[0] and bit s ^ 1 = p[1].
  function automatic logic [7:0] slot_index(input logic [2:0] pass, input logic [7:0] base, input int slot);
    logic [7:0] index;
    index = base;
    index[pass] = slot[0];
    if (slot >= 2) begin
      index[pass ^ 3'd1] = slot[1];
    end
    return index;
  endfunction

  // POWER HELPERS

  function automatic logic [2:0] booth_digit(input logic [2:0] bits);  // {neg, two, one}
    logic [2:0] digit;
    digit[0] = bits[1] ^ bits[0];
    digit[1] = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
    digit[2] = bits[2];
    return digit;
  endfunction

  function automatic logic [31:0] square_row(input logic [15:0] value, input int k);
    logic [2:0]  digit;
    logic [16:0] multiple;
    logic [16:0] row;
    if (k == 0) begin
      digit = booth_digit({value[1:0], 1'b0});
    end else begin
      digit = booth_digit(value[2*k+1 -: 3]);
    end
    multiple = ({17{digit[0]}} & {value[15], value}) | ({17{digit[1]}} & {value, 1'b0});
    row = multiple ^ {17{digit[2]}};
    return 32'({!row[16], row[15:0]}) << (2 * k);
  endfunction

  function automatic logic [31:0] square_negations(input logic [15:0] value);
    logic [31:0] row;
    row = '0;
    for (int k = 0; k < 8; k++) begin
      row[2*k] = value[2*k+1];
    end
    return row;
  endfunction

  function automatic logic [63:0] compress(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // Kogge-Stone carries, written out so that synthesis keeps a
  // logarithmic carry depth. Bit 0 of both operands is the carry-in.
  function automatic logic [17:0] prefix_sum(input logic [17:0] x, input logic [17:0] y);
    logic [17:0] carry_generate;
    logic [17:0] carry_propagate;
    carry_generate = x & y;
    carry_propagate = x ^ y;
    for (int span = 1; span < 18; span = span * 2) begin
      for (int i = 17; i >= span; i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i-span]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i-span];
      end
    end
    return (x ^ y) ^ {carry_generate[16:0], 1'b0};
  endfunction

  // Magnitude comparison as a prefix tree for the same reason.
  function automatic logic greater(input logic [40:0] x, input logic [40:0] y);
    logic [40:0] above;
    logic [40:0] equal;
    above = x & ~y;
    equal = ~(x ^ y);
    for (int span = 1; span < 41; span = span * 2) begin
      for (int i = 40; i >= span; i--) begin
        above[i] = above[i] | (equal[i] & above[i-span]);
        equal[i] = equal[i] & equal[i-span];
      end
    end
    return above[40];
  endfunction

  function automatic logic [40:0] larger(input logic [40:0] first, input logic [40:0] second);
    return greater(second, first) ? second : first;
  endfunction

  // CLOCK GATE

  logic gclk;

  acq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | start | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // SEQUENCER

  logic                  start_accept;
  logic                  issue_valid;
  logic                  issue_neighbour;
  logic                  issue_high;
  logic [2:0]            issue_pass;
  logic [GROUP_BITS-1:0] issue_group;
  logic                  issue_last;
  logic [2:0]            gap_count;
  logic                  slot_select;
  logic                  peak_final;      // last candidate enters the running maximum
  logic                  result_final;    // neighbour above the peak is captured

  assign start_accept = start & !busy;
  assign issue_last = issue_valid & !issue_neighbour & (issue_pass == LAST_PASS) & (issue_group == LAST_GROUP);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      issue_valid <= 1'b0;
      issue_neighbour <= 1'b0;
      gap_count <= '0;
    end else begin
      done <= result_final;
      if (start_accept) begin
        busy <= 1'b1;
      end else if (result_final) begin
        busy <= 1'b0;
      end

      if (start_accept) begin
        issue_valid <= 1'b1;
        issue_neighbour <= 1'b0;
      end else if (peak_final) begin
        issue_valid <= 1'b1;
        issue_neighbour <= 1'b1;
      end else if (issue_valid && issue_neighbour) begin
        issue_valid <= !issue_high;
        issue_neighbour <= !issue_high;
      end else if (issue_valid && issue_group == LAST_GROUP) begin
        issue_valid <= 1'b0;
        gap_count <= (issue_pass == LAST_PASS) ? 3'd0 : DEPTH;
      end else if (gap_count != 3'd0) begin
        issue_valid <= gap_count == 3'd1;
        gap_count <= gap_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_accept) begin
      issue_pass <= '0;
      issue_group <= '0;
      slot_select <= start_slot;
    end else if (issue_valid && !issue_neighbour) begin
      issue_group <= issue_group + 1'b1;
    end else if (gap_count == 3'd1) begin
      issue_pass <= issue_pass + 3'd1;
    end

    issue_high <= !peak_final & issue_neighbour;
  end

  // ISSUE: SLOT INDICES AND BANK READ PORTS

  logic [40:0] peak_key;          // {valid, power, ~bin}, larger is better
  logic [7:0]  peak_index;
  logic [7:0]  neighbour_index;
  logic [7:0]  issue_base;
  logic [7:0]  issue_index [SLOTS];
  logic        issue_reads;
  logic        issue_region;
  logic [6:0]  issue_exponent;

  assign peak_index = ~peak_key[7:0];
  assign neighbour_index = issue_high ? (peak_index + 8'd1) : (peak_index - 8'd1);
  assign issue_base = issue_neighbour ? neighbour_index : group_base(issue_pass, 7'(issue_group));
  assign issue_reads = issue_valid & (issue_neighbour | (issue_pass != 3'd0));
  assign issue_region = issue_neighbour | !issue_pass[0];

  // Twiddle exponent of the first butterfly, (base mod 2^s) << (7 - s).
  assign issue_exponent = 7'(15'(issue_base) << (3'd7 - issue_pass));

  always_comb begin
    for (int p = 0; p < SLOTS; p++) begin
      issue_index[p] = issue_neighbour ? issue_base : slot_index(issue_pass, issue_base, p);
    end
  end

  logic       bank_rd_en [4];
  logic [6:0] bank_rd_addr [4];

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      logic       hit;
      logic [6:0] address;
      hit = 1'b0;
      address = '0;
      for (int p = 0; p < SLOTS; p++) begin
        if ((p == 0 || !issue_neighbour) && bank_of(issue_index[p]) == 2'(q)) begin
          hit = 1'b1;
          address = address | {issue_region, issue_index[p][7:2]};
        end
      end
      bank_rd_addr[q] <= address;
      if (rst) begin
        bank_rd_en[q] <= 1'b0;
      end else begin
        bank_rd_en[q] <= issue_reads & hit;
      end
    end
  end

  // ADDRESS STAGE CONTROL AND TWIDDLE INDEX

  logic       ctl_ad_valid;
  logic       ctl_ad_neighbour;
  logic       ctl_ad_high;
  logic       ctl_ad_last;
  logic [2:0] ctl_ad_pass;
  logic [7:0] ctl_ad_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_ad_valid <= 1'b0;
      ctl_ad_last <= 1'b0;
    end else begin
      ctl_ad_valid <= issue_valid;
      ctl_ad_last <= issue_last;
    end
    ctl_ad_neighbour <= issue_neighbour;
    ctl_ad_high <= issue_high;
    ctl_ad_pass <= issue_pass;
    ctl_ad_base <= issue_base;
  end

  logic [5:0]             tw_ad_index;
  logic [BUTTERFLIES-1:0] tw_ad_rotate;

  // The second butterfly needs W^(e+64) = -j W^e when its pair bit is below bit s.
  always_ff @(posedge gclk) begin
    tw_ad_index <= issue_exponent[5:0];
    tw_ad_rotate[0] <= issue_exponent[6];
    if (BUTTERFLIES == 2) begin
      tw_ad_rotate[BUTTERFLIES-1] <= issue_exponent[6] | issue_pass[0];
    end
  end

  // STAGE 0: TWIDDLE, READ CROSSBAR SELECTS AND FRAME HITS

  logic [31:0] twiddle_rom_word;

  acq_twiddle_rom u_twiddle_rom (
    .index   (tw_ad_index),
    .twiddle (twiddle_rom_word)
  );

  logic [31:0]            tw_st0_word;
  logic [BUTTERFLIES-1:0] tw_st0_rotate;

  always_ff @(posedge gclk) begin
    tw_st0_word <= twiddle_rom_word;
    tw_st0_rotate <= tw_ad_rotate;
  end

  logic [7:0]  frame_index;
  logic [17:0] frame_positions;
  logic [5:0]  frame_position [10];
  logic        frame_read;
  logic        ad_reads;

  assign frame_index = bit_reverse(ctl_ad_base);
  assign frame_positions = slot_select ? slot1_p : slot0_p;
  assign frame_read = ctl_ad_valid & !ctl_ad_neighbour & (ctl_ad_pass == 3'd0) & (frame_index[7:6] == 2'b00);
  assign ad_reads = ctl_ad_valid & (ctl_ad_neighbour | (ctl_ad_pass != 3'd0));

  // Points 0 to 3 are the unique word, then p1, p1+1, p2, p2+1, p3, p3+1.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      frame_position[i] = 6'(i);
    end
    for (int block = 0; block < 3; block++) begin
      frame_position[4+2*block] = frame_positions[6*block +: 6];
      frame_position[5+2*block] = frame_positions[6*block +: 6] + 6'd1;
    end
  end

  logic [7:0] ad_index [SLOTS];
  logic [3:0] xbar_st0_select [SLOTS];
  logic [9:0] frame_st0_hit [2];

  always_comb begin
    for (int p = 0; p < SLOTS; p++) begin
      ad_index[p] = ctl_ad_neighbour ? ctl_ad_base : slot_index(ctl_ad_pass, ctl_ad_base, p);
    end
  end

  always_ff @(posedge gclk) begin
    for (int p = 0; p < SLOTS; p++) begin
      for (int q = 0; q < 4; q++) begin
        xbar_st0_select[p][q] <= ad_reads && (p == 0 || !ctl_ad_neighbour) && bank_of(ad_index[p]) == 2'(q);
      end
    end
    for (int i = 0; i < 10; i++) begin
      frame_st0_hit[0][i] <= frame_read && !slot_select && frame_index[5:0] == frame_position[i];
      frame_st0_hit[1][i] <= frame_read && slot_select && frame_index[5:0] == frame_position[i];
    end
  end

  logic       ctl_st0_valid;
  logic       ctl_st0_neighbour;
  logic       ctl_st0_high;
  logic       ctl_st0_last;
  logic [2:0] ctl_st0_pass;
  logic [7:0] ctl_st0_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_st0_valid <= 1'b0;
      ctl_st0_last <= 1'b0;
    end else begin
      ctl_st0_valid <= ctl_ad_valid;
      ctl_st0_last <= ctl_ad_last;
    end
    ctl_st0_neighbour <= ctl_ad_neighbour;
    ctl_st0_high <= ctl_ad_high;
    ctl_st0_pass <= ctl_ad_pass;
    ctl_st0_base <= ctl_ad_base;
  end

  // STAGE 1: READ CROSSBAR

  logic [63:0] bank_rdata [4];
  logic [39:0] frame_point;
  logic [39:0] slot_data [SLOTS];

  always_comb begin
    frame_point = '0;
    for (int i = 0; i < 10; i++) begin
      frame_point = frame_point | ({40{frame_st0_hit[0][i]}} & slot0_points[40*i +: 40]);
      frame_point = frame_point | ({40{frame_st0_hit[1][i]}} & slot1_points[40*i +: 40]);
    end

    for (int p = 0; p < SLOTS; p++) begin
      slot_data[p] = (p == 0) ? frame_point : 40'd0;
      for (int q = 0; q < 4; q++) begin
        slot_data[p] = slot_data[p] | ({40{xbar_st0_select[p][q]}} & bank_rdata[q][39:0]);
      end
    end
  end

  // Neighbour reads borrow slot 0 of the crossbar.
  logic        nb_valid;
  logic        nb_high;
  logic [31:0] nb_data;      // low 16 bits of {Q, I}

  always_ff @(posedge gclk) begin
    nb_valid <= ctl_st0_valid & ctl_st0_neighbour;
    nb_high <= ctl_st0_high;
    nb_data <= {slot_data[0][35:20], slot_data[0][15:0]};
  end

  logic       ctl_st1_last;
  logic [2:0] ctl_st1_pass;
  logic [7:0] ctl_st1_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_st1_last <= 1'b0;
    end else begin
      ctl_st1_last <= ctl_st0_last;
    end
    ctl_st1_pass <= ctl_st0_pass;
    ctl_st1_base <= ctl_st0_base;
  end

  // STAGES 1 TO 4: BUTTERFLIES

  logic                   bf_valid [BUTTERFLIES];
  logic [39:0]            bf_result [SLOTS];

  for (genvar f = 0; f < BUTTERFLIES; f++) begin : g_butterfly
    acq_butterfly u_butterfly (
      .clk       (gclk),
      .valid_in  (ctl_st0_valid & !ctl_st0_neighbour),
      .a         (slot_data[2*f]),
      .b         (slot_data[2*f+1]),
      .twiddle   (tw_st0_word),
      .rotate    (tw_st0_rotate[f]),
      .valid_out (bf_valid[f]),
      .A         (bf_result[2*f]),
      .B         (bf_result[2*f+1])
    );
  end

  logic       ctl_st2_last;
  logic [2:0] ctl_st2_pass;
  logic [7:0] ctl_st2_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_st2_last <= 1'b0;
    end else begin
      ctl_st2_last <= ctl_st1_last;
    end
    ctl_st2_pass <= ctl_st1_pass;
    ctl_st2_base <= ctl_st1_base;
  end

  // STAGE 3: WRITE CROSSBAR SELECTS AND ADDRESSES

  logic [SLOTS-1:0] xbar_st3_select [4];
  logic [6:0]       ctl_st3_waddr [4];
  logic             ctl_st3_scan;
  logic             ctl_st3_last;
  logic [2:0]       ctl_st3_pass;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      logic [6:0] address;
      address = '0;
      for (int p = 0; p < SLOTS; p++) begin
        logic [7:0] index;
        index = slot_index(ctl_st2_pass, ctl_st2_base, p);
        xbar_st3_select[q][p] <= bank_of(index) == 2'(q);
        if (bank_of(index) == 2'(q)) begin
          address = address | {ctl_st2_pass[0], index[7:2]};
        end
      end
      ctl_st3_waddr[q] <= address;
    end
    if (rst) begin
      ctl_st3_last <= 1'b0;
    end else begin
      ctl_st3_last <= ctl_st2_last;
    end
    ctl_st3_scan <= ctl_st2_pass == LAST_PASS;
    ctl_st3_pass <= ctl_st2_pass;
  end

  // STAGE 4: ROUNDED RESULTS THROUGH THE WRITE CROSSBAR

  logic [39:0] bf_st4_wdata [4];
  logic [6:0]  bf_st4_waddr [4];
  logic        bf_st4_wen [4];
  logic        bf_st4_scan;
  logic        bf_st4_last;

  always_ff @(posedge gclk) begin
    for (int q = 0; q < 4; q++) begin
      logic [39:0] data;
      logic        enable;
      data = '0;
      enable = 1'b0;
      for (int p = 0; p < SLOTS; p++) begin
        data = data | ({40{xbar_st3_select[q][p]}} & bf_result[p]);
        enable = enable | (xbar_st3_select[q][p] & bf_valid[p/2]);
      end
      bf_st4_wdata[q] <= data;
      bf_st4_wen[q] <= enable;
      bf_st4_waddr[q] <= ctl_st3_waddr[q];
    end
    bf_st4_scan <= ctl_st3_scan;
    bf_st4_last <= ctl_st3_last;
  end

  // BANKS

  for (genvar q = 0; q < 4; q++) begin : g_bank
    acq_fft_bank u_bank (
      .clk   (clk),
      .ren   (bank_rd_en[q]),
      .raddr (bank_rd_addr[q]),
      .rdata (bank_rdata[q]),
      .wen   (bf_st4_wen[q]),
      .waddr (bf_st4_waddr[q]),
      .wdata ({24'h000000, bf_st4_wdata[q]})
    );
  end

  // POWER CANDIDATES OF THE LAST PASS

  logic [39:0] cand_data [SLOTS];
  logic [7:0]  cand_index [SLOTS];
  logic        cand_valid [SLOTS];

  if (BUTTERFLIES == 2) begin : g_cand_bank
    always_comb begin
      for (int c = 0; c < SLOTS; c++) begin
        cand_data[c] = bf_st4_wdata[c];
        cand_index[c] = index_of(2'(c), bf_st4_waddr[c][5:0]);
        cand_valid[c] = bf_st4_wen[c] & bf_st4_scan;
      end
    end
  end else begin : g_cand_slot
    // One butterfly writes two of the four banks, so each candidate picks its bank.
    logic [3:0] bf_st4_cand_select [SLOTS];

    always_ff @(posedge gclk) begin
      for (int c = 0; c < SLOTS; c++) begin
        for (int q = 0; q < 4; q++) begin
          bf_st4_cand_select[c][q] <= xbar_st3_select[q][c];
        end
      end
    end

    always_comb begin
      for (int c = 0; c < SLOTS; c++) begin
        cand_data[c] = '0;
        cand_index[c] = '0;
        cand_valid[c] = 1'b0;
        for (int q = 0; q < 4; q++) begin
          cand_data[c] = cand_data[c] | ({40{bf_st4_cand_select[c][q]}} & bf_st4_wdata[q]);
          cand_index[c] = cand_index[c] | ({8{bf_st4_cand_select[c][q]}} & index_of(2'(q), bf_st4_waddr[q][5:0]));
          cand_valid[c] = cand_valid[c] | (bf_st4_cand_select[c][q] & bf_st4_wen[q] & bf_st4_scan);
        end
      end
    end
  end

  // POWER STAGE 1: BOOTH ROWS OF Xr^2 + Xi^2 AND FOUR CARRY-SAVE LEVELS

  // Every output lies within +-2^15, so the low 16 bits of each component
  // give the power exactly.
  logic [31:0] pw_rows [SLOTS][19];
  logic [31:0] pw_level1 [SLOTS][13];
  logic [31:0] pw_level2 [SLOTS][9];
  logic [31:0] pw_level3 [SLOTS][6];
  logic [31:0] pw_level4 [SLOTS][4];

  always_comb begin
    for (int c = 0; c < SLOTS; c++) begin
      logic [15:0] point_re;
      logic [15:0] point_im;
      point_re = (c == 0 && nb_valid) ? nb_data[15:0] : cand_data[c][15:0];
      point_im = (c == 0 && nb_valid) ? nb_data[31:16] : cand_data[c][35:20];
      for (int k = 0; k < 8; k++) begin
        pw_rows[c][k] = square_row(point_re, k);
        pw_rows[c][8+k] = square_row(point_im, k);
      end
      pw_rows[c][16] = square_negations(point_re);
      pw_rows[c][17] = square_negations(point_im);
      pw_rows[c][18] = POWER_CONSTANT;

      for (int g = 0; g < 6; g++) begin
        {pw_level1[c][2*g+1], pw_level1[c][2*g]} = compress(pw_rows[c][3*g], pw_rows[c][3*g+1], pw_rows[c][3*g+2]);
      end
      pw_level1[c][12] = pw_rows[c][18];
      for (int g = 0; g < 4; g++) begin
        {pw_level2[c][2*g+1], pw_level2[c][2*g]} = compress(pw_level1[c][3*g], pw_level1[c][3*g+1], pw_level1[c][3*g+2]);
      end
      pw_level2[c][8] = pw_level1[c][12];
      for (int g = 0; g < 3; g++) begin
        {pw_level3[c][2*g+1], pw_level3[c][2*g]} = compress(pw_level2[c][3*g], pw_level2[c][3*g+1], pw_level2[c][3*g+2]);
      end
      for (int g = 0; g < 2; g++) begin
        {pw_level4[c][2*g+1], pw_level4[c][2*g]} = compress(pw_level3[c][3*g], pw_level3[c][3*g+1], pw_level3[c][3*g+2]);
      end
    end
  end

  logic [31:0] pw_st1_rows [SLOTS][4];
  logic [7:0]  pw_st1_index [SLOTS];
  logic        pw_st1_valid [SLOTS];
  logic        pw_st1_last;
  logic        pw_st1_nb;
  logic        pw_st1_nb_high;

  always_ff @(posedge gclk) begin
    pw_st1_rows <= pw_level4;
    pw_st1_index <= cand_index;
    pw_st1_valid <= cand_valid;
    pw_st1_last <= bf_st4_last;
    pw_st1_nb <= nb_valid;
    pw_st1_nb_high <= nb_high;
  end

  // POWER STAGE 2: LAST CARRY-SAVE LEVELS AND LOW HALF

  logic [31:0] pw_level5 [SLOTS][3];
  logic [31:0] pw_level6 [SLOTS][2];
  logic [17:0] pw_low_total [SLOTS];

  always_comb begin
    for (int c = 0; c < SLOTS; c++) begin
      {pw_level5[c][1], pw_level5[c][0]} = compress(pw_st1_rows[c][0], pw_st1_rows[c][1], pw_st1_rows[c][2]);
      pw_level5[c][2] = pw_st1_rows[c][3];
      {pw_level6[c][1], pw_level6[c][0]} = compress(pw_level5[c][0], pw_level5[c][1], pw_level5[c][2]);
      pw_low_total[c] = prefix_sum({1'b0, pw_level6[c][0][15:0], 1'b0}, {1'b0, pw_level6[c][1][15:0], 1'b0});
    end
  end

  logic [15:0] pw_st2_low [SLOTS];
  logic        pw_st2_carry [SLOTS];
  logic [15:0] pw_st2_high_s [SLOTS];
  logic [15:0] pw_st2_high_c [SLOTS];
  logic [7:0]  pw_st2_index [SLOTS];
  logic        pw_st2_valid [SLOTS];
  logic        pw_st2_last;
  logic        pw_st2_nb;
  logic        pw_st2_nb_high;

  always_ff @(posedge gclk) begin
    for (int c = 0; c < SLOTS; c++) begin
      pw_st2_low[c] <= pw_low_total[c][16:1];
      pw_st2_carry[c] <= pw_low_total[c][17];
      pw_st2_high_s[c] <= pw_level6[c][0][31:16];
      pw_st2_high_c[c] <= pw_level6[c][1][31:16];
    end
    pw_st2_index <= pw_st1_index;
    pw_st2_valid <= pw_st1_valid;
    pw_st2_last <= pw_st1_last;
    pw_st2_nb <= pw_st1_nb;
    pw_st2_nb_high <= pw_st1_nb_high;
  end

  // POWER STAGE 3: HIGH HALF

  logic [17:0] pw_high_total [SLOTS];

  always_comb begin
    for (int c = 0; c < SLOTS; c++) begin
      pw_high_total[c] = prefix_sum({1'b0, pw_st2_high_s[c], pw_st2_carry[c]}, {1'b0, pw_st2_high_c[c], pw_st2_carry[c]});
    end
  end

  logic [31:0] pw_st3_power [SLOTS];
  logic [7:0]  pw_st3_index [SLOTS];
  logic        pw_st3_valid [SLOTS];
  logic        pw_st3_last;
  logic        pw_st3_nb;
  logic        pw_st3_nb_high;

  always_ff @(posedge gclk) begin
    for (int c = 0; c < SLOTS; c++) begin
      pw_st3_power[c] <= {pw_high_total[c][16:1], pw_st2_low[c]};
    end
    pw_st3_index <= pw_st2_index;
    pw_st3_valid <= pw_st2_valid;
    pw_st3_last <= pw_st2_last;
    pw_st3_nb <= pw_st2_nb;
    pw_st3_nb_high <= pw_st2_nb_high;
  end

  // PEAK STAGE 1: PAIRS OF ONE BUTTERFLY

  // Keys are {valid, power, ~bin}, so the larger key is the larger power
  // and, between equal powers, the lower bin.
  logic [40:0] pw_key [SLOTS];
  logic [40:0] pk_st1_key [BUTTERFLIES];
  logic        pk_st1_last;

  always_comb begin
    for (int c = 0; c < SLOTS; c++) begin
      pw_key[c] = pw_st3_valid[c] ? {1'b1, pw_st3_power[c], ~pw_st3_index[c]} : 41'd0;
    end
  end

  always_ff @(posedge gclk) begin
    for (int f = 0; f < BUTTERFLIES; f++) begin
      pk_st1_key[f] <= larger(pw_key[2*f], pw_key[2*f+1]);
    end
    pk_st1_last <= pw_st3_last;
  end

  // PEAK STAGE 2: BOTH BUTTERFLIES

  logic [40:0] pk_st2_key;
  logic        pk_st2_last;

  always_ff @(posedge gclk) begin
    pk_st2_key <= larger(pk_st1_key[0], pk_st1_key[BUTTERFLIES-1]);
    pk_st2_last <= pk_st1_last;
  end

  assign peak_final = pk_st2_last;

  // PEAK STAGE 3: RUNNING MAXIMUM

  always_ff @(posedge gclk) begin
    if (start_accept) begin
      peak_key <= '0;
    end else begin
      peak_key <= larger(peak_key, pk_st2_key);
    end
  end

  assign peak_bin = peak_index;
  assign peak_power = peak_key[39:8];

  // NEIGHBOUR POWERS

  assign result_final = pw_st3_nb & pw_st3_nb_high;

  always_ff @(posedge gclk) begin
    if (pw_st3_nb && !pw_st3_nb_high) begin
      low_power <= pw_st3_power[0];
    end
    if (pw_st3_nb && pw_st3_nb_high) begin
      high_power <= pw_st3_power[0];
    end
  end

  // BANK SCHEME CHECKS

  // Every cycle's points lie in different banks, on the read and on the write side.
  always_ff @(posedge clk) begin
    if (!rst && issue_valid && !issue_neighbour) begin
      for (int p = 0; p < SLOTS; p++) begin
        for (int other = p + 1; other < SLOTS; other++) begin
          assert (bank_of(issue_index[p]) != bank_of(issue_index[other]));
        end
      end
    end
    if (!rst && bf_valid[0]) begin
      for (int q = 0; q < 4; q++) begin
        for (int p = 0; p < SLOTS; p++) begin
          for (int other = p + 1; other < SLOTS; other++) begin
            assert (!(xbar_st3_select[q][p] && xbar_st3_select[q][other]));
          end
        end
      end
    end
  end

  // No bank read of pass s + 1 (or of the neighbours, counted as pass 8) is
  // captured before, or at the same edge as, the last write of pass s.
  logic [3:0] check_read_pass;
  logic [2:0] check_write_pass;
  logic [3:0] check_written_pass;
  logic [8:0] check_written_count;
  logic [2:0] check_write_points;

  always_ff @(posedge clk) begin
    check_read_pass <= issue_neighbour ? 4'd8 : {1'b0, issue_pass};
  end

  always_ff @(posedge gclk) begin
    check_write_pass <= ctl_st3_pass;
  end

  always_comb begin
    check_write_points = '0;
    for (int q = 0; q < 4; q++) begin
      check_write_points = check_write_points + 3'(bf_st4_wen[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start_accept) begin
      check_written_pass <= 4'd15;
      check_written_count <= '0;
    end else if (check_write_points != 3'd0) begin
      if ({1'b0, check_write_pass} != check_written_pass) begin
        assert (check_written_pass == 4'd15 || check_written_count == 9'd256);
        check_written_pass <= {1'b0, check_write_pass};
        check_written_count <= 9'(check_write_points);
      end else begin
        check_written_count <= check_written_count + 9'(check_write_points);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && (bank_rd_en[0] || bank_rd_en[1] || bank_rd_en[2] || bank_rd_en[3])) begin
      assert (check_written_pass == check_read_pass
              || (check_written_pass == check_read_pass - 4'd1 && check_written_count == 9'd256));
    end
  end

endmodule
