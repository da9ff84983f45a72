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
  localparam logic [2:0] DEPTH = 3'd7;

  // Sign-extension constant of the 16 Booth rows of Xr^2 + Xi^2.
  localparam logic [31:0] POWER_CONSTANT = 32'(-(64'd21845 << 17));

  // INDEX FUNCTIONS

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

  // POWER FUNCTIONS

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

  logic [3:0]      bank_rd_en;
  logic [3:0][6:0] bank_rd_addr;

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

  logic       control_addr_valid;
  logic       control_addr_neighbour;
  logic       control_addr_high;
  logic       control_addr_last;
  logic [2:0] control_addr_pass;
  logic [7:0] control_addr_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      control_addr_valid <= 1'b0;
      control_addr_last <= 1'b0;
    end else begin
      control_addr_valid <= issue_valid;
      control_addr_last <= issue_last;
    end
    control_addr_neighbour <= issue_neighbour;
    control_addr_high <= issue_high;
    control_addr_pass <= issue_pass;
    control_addr_base <= issue_base;
  end

  logic [5:0]             twiddle_addr_index;
  logic [BUTTERFLIES-1:0] twiddle_addr_rotate;

  // The second butterfly needs W^(e+64) = -j W^e when its pair bit is below bit s.
  always_ff @(posedge gclk) begin
    twiddle_addr_index <= issue_exponent[5:0];
    twiddle_addr_rotate[0] <= issue_exponent[6];
    if (BUTTERFLIES == 2) begin
      twiddle_addr_rotate[BUTTERFLIES-1] <= issue_exponent[6] | issue_pass[0];
    end
  end

  // STAGE 0: TWIDDLE, READ CROSSBAR SELECTS AND FRAME HITS

  logic [31:0] twiddle_rom_word;

  acq_twiddle_rom u_twiddle_rom (
    .index   (twiddle_addr_index),
    .twiddle (twiddle_rom_word)
  );

  logic [31:0]            twiddle_st0_word;
  logic [BUTTERFLIES-1:0] twiddle_st0_rotate;

  always_ff @(posedge gclk) begin
    twiddle_st0_word <= twiddle_rom_word;
    twiddle_st0_rotate <= twiddle_addr_rotate;
  end

  logic [7:0]  frame_index;
  logic [17:0] frame_positions;
  logic [5:0]  frame_position [10];
  logic        frame_read;
  logic        addr_reads;

  assign frame_index = bit_reverse(control_addr_base);
  assign frame_positions = slot_select ? slot1_p : slot0_p;
  assign frame_read = control_addr_valid & !control_addr_neighbour & (control_addr_pass == 3'd0)
                      & (frame_index[7:6] == 2'b00);
  assign addr_reads = control_addr_valid & (control_addr_neighbour | (control_addr_pass != 3'd0));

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

  logic [7:0] addr_index [SLOTS];
  logic [SLOTS-1:0][3:0] crossbar_st0_select;
  logic [1:0][9:0]       frame_st0_hit;

  always_comb begin
    for (int p = 0; p < SLOTS; p++) begin
      addr_index[p] = control_addr_neighbour ? control_addr_base
                                             : slot_index(control_addr_pass, control_addr_base, p);
    end
  end

  always_ff @(posedge gclk) begin
    for (int p = 0; p < SLOTS; p++) begin
      logic [3:0] select;
      for (int q = 0; q < 4; q++) begin
        select[q] = addr_reads && (p == 0 || !control_addr_neighbour) && bank_of(addr_index[p]) == 2'(q);
      end
      crossbar_st0_select[p] <= select;
    end
    for (int i = 0; i < 10; i++) begin
      frame_st0_hit[0][i] <= frame_read && !slot_select && frame_index[5:0] == frame_position[i];
      frame_st0_hit[1][i] <= frame_read && slot_select && frame_index[5:0] == frame_position[i];
    end
  end

  logic       control_st0_valid;
  logic       control_st0_neighbour;
  logic       control_st0_high;
  logic       control_st0_last;
  logic [2:0] control_st0_pass;
  logic [7:0] control_st0_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      control_st0_valid <= 1'b0;
      control_st0_last <= 1'b0;
    end else begin
      control_st0_valid <= control_addr_valid;
      control_st0_last <= control_addr_last;
    end
    control_st0_neighbour <= control_addr_neighbour;
    control_st0_high <= control_addr_high;
    control_st0_pass <= control_addr_pass;
    control_st0_base <= control_addr_base;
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
      logic [3:0] select;
      select = crossbar_st0_select[p];
      slot_data[p] = (p == 0) ? frame_point : 40'd0;
      for (int q = 0; q < 4; q++) begin
        slot_data[p] = slot_data[p] | ({40{select[q]}} & bank_rdata[q][39:0]);
      end
    end
  end

  // Neighbour reads borrow slot 0 of the crossbar and park the point in
  // the idle write register of bank 0, which feeds power unit 0.
  logic neighbour_capture;
  logic neighbour_valid;
  logic neighbour_high;

  assign neighbour_capture = control_st0_valid & control_st0_neighbour;

  always_ff @(posedge gclk) begin
    neighbour_valid <= neighbour_capture;
    neighbour_high <= control_st0_high;
  end

  // The control of a group follows its butterfly stages down to stage 4.
  logic [4:1]      control_st_last;
  logic [4:1][2:0] control_st_pass;
  logic [4:1][7:0] control_st_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      control_st_last[1] <= 1'b0;
    end else begin
      control_st_last[1] <= control_st0_last;
    end
    control_st_pass[1] <= control_st0_pass;
    control_st_base[1] <= control_st0_base;

    for (int k = 2; k <= 4; k++) begin
      if (rst) begin
        control_st_last[k] <= 1'b0;
      end else begin
        control_st_last[k] <= control_st_last[k-1];
      end
      control_st_pass[k] <= control_st_pass[k-1];
      control_st_base[k] <= control_st_base[k-1];
    end
  end

  // STAGES 1 TO 6: BUTTERFLIES

  logic                   bf_valid [BUTTERFLIES];
  logic [39:0]            bf_result [SLOTS];

  for (genvar f = 0; f < BUTTERFLIES; f++) begin : g_butterfly
    acq_butterfly u_butterfly (
      .clk       (gclk),
      .valid_in  (control_st0_valid & !control_st0_neighbour),
      .a         (slot_data[2*f]),
      .b         (slot_data[2*f+1]),
      .twiddle   (twiddle_st0_word),
      .rotate    (twiddle_st0_rotate[f]),
      .valid_out (bf_valid[f]),
      .A         (bf_result[2*f]),
      .B         (bf_result[2*f+1])
    );
  end

  // STAGE 5: WRITE CROSSBAR SELECTS AND ADDRESSES

  logic [3:0][SLOTS-1:0] crossbar_st5_select;
  logic [3:0][6:0]       control_st5_waddr;
  logic                  control_st5_scan;
  logic                  control_st5_last;
  logic [2:0]            control_st5_pass;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      logic [SLOTS-1:0] select;
      logic [6:0]       address;
      address = '0;
      for (int p = 0; p < SLOTS; p++) begin
        logic [7:0] index;
        index = slot_index(control_st_pass[4], control_st_base[4], p);
        select[p] = bank_of(index) == 2'(q);
        if (bank_of(index) == 2'(q)) begin
          address = address | {control_st_pass[4][0], index[7:2]};
        end
      end
      crossbar_st5_select[q] <= select;
      control_st5_waddr[q] <= address;
    end
    if (rst) begin
      control_st5_last <= 1'b0;
    end else begin
      control_st5_last <= control_st_last[4];
    end
    control_st5_scan <= control_st_pass[4] == LAST_PASS;
    control_st5_pass <= control_st_pass[4];
  end

  // STAGE 6: ROUNDED RESULTS THROUGH THE WRITE CROSSBAR

  logic [3:0][39:0] bf_st6_wdata;
  logic [3:0][6:0]  bf_st6_waddr;
  logic [3:0]       bf_st6_wen;
  logic             bf_st6_scan;
  logic             bf_st6_last;

  always_ff @(posedge gclk) begin
    for (int q = 0; q < 4; q++) begin
      logic [SLOTS-1:0] select;
      logic [39:0]      data;
      logic             enable;
      select = crossbar_st5_select[q];
      data = '0;
      enable = 1'b0;
      for (int p = 0; p < SLOTS; p++) begin
        data = data | ({40{select[p]}} & bf_result[p]);
        enable = enable | (select[p] & bf_valid[p/2]);
      end
      bf_st6_wdata[q] <= (q == 0 && neighbour_capture) ? slot_data[0] : data;
      bf_st6_wen[q] <= enable;
      bf_st6_waddr[q] <= control_st5_waddr[q];
    end
    bf_st6_scan <= control_st5_scan;
    bf_st6_last <= control_st5_last;
  end

  // BANKS

  for (genvar q = 0; q < 4; q++) begin : g_bank
    acq_fft_bank u_bank (
      .clk   (clk),
      .ren   (bank_rd_en[q]),
      .raddr (bank_rd_addr[q]),
      .rdata (bank_rdata[q]),
      .wen   (bf_st6_wen[q]),
      .waddr (bf_st6_waddr[q]),
      .wdata ({24'h000000, bf_st6_wdata[q]})
    );
  end

  // POWER CANDIDATES OF THE LAST PASS

  logic [39:0] candidate_data [SLOTS];
  logic [7:0]  candidate_index [SLOTS];
  logic        candidate_valid [SLOTS];

  if (BUTTERFLIES == 2) begin : g_candidate_bank
    always_comb begin
      for (int c = 0; c < SLOTS; c++) begin
        candidate_data[c] = bf_st6_wdata[c];
        candidate_index[c] = index_of(2'(c), 6'(bf_st6_waddr[c]));
        candidate_valid[c] = bf_st6_wen[c] & bf_st6_scan;
      end
    end
  end else begin : g_candidate_slot
    // One butterfly writes two of the four banks, so each candidate picks its bank.
    logic [SLOTS-1:0][3:0] bf_st6_candidate_select;

    always_ff @(posedge gclk) begin
      for (int c = 0; c < SLOTS; c++) begin
        logic [3:0] select;
        for (int q = 0; q < 4; q++) begin
          logic [SLOTS-1:0] bank_select;
          bank_select = crossbar_st5_select[q];
          select[q] = neighbour_capture ? (c == 0 && q == 0) : bank_select[c];
        end
        bf_st6_candidate_select[c] <= select;
      end
    end

    always_comb begin
      for (int c = 0; c < SLOTS; c++) begin
        logic [3:0] select;
        select = bf_st6_candidate_select[c];
        candidate_data[c] = '0;
        candidate_index[c] = '0;
        candidate_valid[c] = 1'b0;
        for (int q = 0; q < 4; q++) begin
          candidate_data[c] = candidate_data[c] | ({40{select[q]}} & bf_st6_wdata[q]);
          candidate_index[c] = candidate_index[c] | ({8{select[q]}} & index_of(2'(q), 6'(bf_st6_waddr[q])));
          candidate_valid[c] = candidate_valid[c] | (select[q] & bf_st6_wen[q] & bf_st6_scan);
        end
      end
    end
  end

  // POWER STAGE 1: BOOTH ROWS OF Xr^2 + Xi^2 AND FIVE CARRY-SAVE LEVELS

  // Every output lies within +-2^15, so the low 16 bits of each component
  // give the power exactly.
  logic [31:0] power_rows [SLOTS][19];
  logic [31:0] power_level1 [SLOTS][13];
  logic [31:0] power_level2 [SLOTS][9];
  logic [31:0] power_level3 [SLOTS][6];
  logic [31:0] power_level4 [SLOTS][4];
  logic [31:0] power_level5 [SLOTS][3];

  always_comb begin
    for (int c = 0; c < SLOTS; c++) begin
      logic [15:0] point_re;
      logic [15:0] point_im;
      point_re = candidate_data[c][15:0];
      point_im = candidate_data[c][35:20];
      for (int k = 0; k < 8; k++) begin
        power_rows[c][k] = square_row(point_re, k);
        power_rows[c][8+k] = square_row(point_im, k);
      end
      power_rows[c][16] = square_negations(point_re);
      power_rows[c][17] = square_negations(point_im);
      power_rows[c][18] = POWER_CONSTANT;

      for (int g = 0; g < 6; g++) begin
        {power_level1[c][2*g+1], power_level1[c][2*g]} =
          compress(power_rows[c][3*g], power_rows[c][3*g+1], power_rows[c][3*g+2]);
      end
      power_level1[c][12] = power_rows[c][18];
      for (int g = 0; g < 4; g++) begin
        {power_level2[c][2*g+1], power_level2[c][2*g]} =
          compress(power_level1[c][3*g], power_level1[c][3*g+1], power_level1[c][3*g+2]);
      end
      power_level2[c][8] = power_level1[c][12];
      for (int g = 0; g < 3; g++) begin
        {power_level3[c][2*g+1], power_level3[c][2*g]} =
          compress(power_level2[c][3*g], power_level2[c][3*g+1], power_level2[c][3*g+2]);
      end
      for (int g = 0; g < 2; g++) begin
        {power_level4[c][2*g+1], power_level4[c][2*g]} =
          compress(power_level3[c][3*g], power_level3[c][3*g+1], power_level3[c][3*g+2]);
      end
      {power_level5[c][1], power_level5[c][0]} =
        compress(power_level4[c][0], power_level4[c][1], power_level4[c][2]);
      power_level5[c][2] = power_level4[c][3];
    end
  end

  logic [SLOTS-1:0][2:0][31:0] power_st1_rows;
  logic [SLOTS-1:0][7:0]       power_st1_index;
  logic [SLOTS-1:0]            power_st1_valid;
  logic                        power_st1_last;
  logic                        power_st1_neighbour;
  logic                        power_st1_neighbour_high;

  always_ff @(posedge gclk) begin
    for (int c = 0; c < SLOTS; c++) begin
      power_st1_rows[c] <= {power_level5[c][2], power_level5[c][1], power_level5[c][0]};
      power_st1_index[c] <= candidate_index[c];
      power_st1_valid[c] <= candidate_valid[c];
    end
    power_st1_last <= bf_st6_last;
    power_st1_neighbour <= neighbour_valid;
    power_st1_neighbour_high <= neighbour_high;
  end

  // POWER STAGE 2: LAST CARRY-SAVE LEVEL AND LOW HALF

  logic [31:0] power_level6 [SLOTS][2];
  logic [17:0] power_low_total [SLOTS];

  always_comb begin
    for (int c = 0; c < SLOTS; c++) begin
      logic [2:0][31:0] rows;
      rows = power_st1_rows[c];
      {power_level6[c][1], power_level6[c][0]} = compress(rows[0], rows[1], rows[2]);
      power_low_total[c] = prefix_sum({1'b0, power_level6[c][0][15:0], 1'b0},
                                      {1'b0, power_level6[c][1][15:0], 1'b0});
    end
  end

  logic [SLOTS-1:0][15:0] power_st2_low;
  logic [SLOTS-1:0]       power_st2_carry;
  logic [SLOTS-1:0][15:0] power_st2_high_s;
  logic [SLOTS-1:0][15:0] power_st2_high_c;
  logic [SLOTS-1:0][7:0]  power_st2_index;
  logic [SLOTS-1:0]       power_st2_valid;
  logic                   power_st2_last;
  logic                   power_st2_neighbour;
  logic                   power_st2_neighbour_high;

  always_ff @(posedge gclk) begin
    for (int c = 0; c < SLOTS; c++) begin
      power_st2_low[c] <= power_low_total[c][16:1];
      power_st2_carry[c] <= power_low_total[c][17];
      power_st2_high_s[c] <= power_level6[c][0][31:16];
      power_st2_high_c[c] <= power_level6[c][1][31:16];
      power_st2_index[c] <= power_st1_index[c];
      power_st2_valid[c] <= power_st1_valid[c];
    end
    power_st2_last <= power_st1_last;
    power_st2_neighbour <= power_st1_neighbour;
    power_st2_neighbour_high <= power_st1_neighbour_high;
  end

  // POWER STAGE 3: HIGH HALF

  logic [17:0] power_high_total [SLOTS];

  always_comb begin
    for (int c = 0; c < SLOTS; c++) begin
      power_high_total[c] = prefix_sum({1'b0, power_st2_high_s[c], power_st2_carry[c]},
                                       {1'b0, power_st2_high_c[c], power_st2_carry[c]});
    end
  end

  logic [SLOTS-1:0][31:0] power_st3_power;
  logic [SLOTS-1:0][7:0]  power_st3_index;
  logic [SLOTS-1:0]       power_st3_valid;
  logic                   power_st3_last;
  logic                   power_st3_neighbour;
  logic                   power_st3_neighbour_high;

  always_ff @(posedge gclk) begin
    for (int c = 0; c < SLOTS; c++) begin
      power_st3_power[c] <= {power_high_total[c][16:1], power_st2_low[c]};
      power_st3_index[c] <= power_st2_index[c];
      power_st3_valid[c] <= power_st2_valid[c];
    end
    power_st3_last <= power_st2_last;
    power_st3_neighbour <= power_st2_neighbour;
    power_st3_neighbour_high <= power_st2_neighbour_high;
  end

  // PEAK STAGE 1: PAIRS OF ONE BUTTERFLY

  // Keys are {valid, power, ~bin}, so the larger key is the larger power
  // and, between equal powers, the lower bin.
  logic [40:0]                  power_key [SLOTS];
  logic [BUTTERFLIES-1:0][40:0] peak_st1_key;
  logic                         peak_st1_last;

  always_comb begin
    for (int c = 0; c < SLOTS; c++) begin
      power_key[c] = power_st3_valid[c] ? {1'b1, power_st3_power[c], ~power_st3_index[c]} : 41'd0;
    end
  end

  always_ff @(posedge gclk) begin
    for (int f = 0; f < BUTTERFLIES; f++) begin
      peak_st1_key[f] <= larger(power_key[2*f], power_key[2*f+1]);
    end
    peak_st1_last <= power_st3_last;
  end

  // PEAK STAGE 2: BOTH BUTTERFLIES

  logic [40:0] peak_st2_key;
  logic        peak_st2_last;

  always_ff @(posedge gclk) begin
    peak_st2_key <= larger(peak_st1_key[0], peak_st1_key[BUTTERFLIES-1]);
    peak_st2_last <= peak_st1_last;
  end

  assign peak_final = peak_st2_last;

  // PEAK STAGE 3: RUNNING MAXIMUM

  always_ff @(posedge gclk) begin
    if (start_accept) begin
      peak_key <= '0;
    end else begin
      peak_key <= larger(peak_key, peak_st2_key);
    end
  end

  assign peak_bin = peak_index;
  assign peak_power = peak_key[39:8];

  // NEIGHBOUR POWERS

  assign result_final = power_st3_neighbour & power_st3_neighbour_high;

  always_ff @(posedge gclk) begin
    if (power_st3_neighbour && !power_st3_neighbour_high) begin
      low_power <= power_st3_power[0];
    end
    if (power_st3_neighbour && power_st3_neighbour_high) begin
      high_power <= power_st3_power[0];
    end
  end

  // BANK SCHEME CHECKS

  // The registers below feed only the assertions, and synthesis drops them.
  logic [3:0] check_read_pass;
  logic [2:0] check_write_pass;
  logic [3:0] check_written_pass;
  logic [8:0] check_written_count;
  logic [2:0] check_write_points;
  logic       check_enable = 1'b0;  // set by the first reset

  always_ff @(posedge clk) begin
    check_read_pass <= issue_neighbour ? 4'd8 : {1'b0, issue_pass};
  end

  always_ff @(posedge gclk) begin
    check_write_pass <= control_st5_pass;
  end

  always_comb begin
    check_write_points = '0;
    for (int q = 0; q < 4; q++) begin
      check_write_points = check_write_points + 3'(bf_st6_wen[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start_accept) begin
      check_written_pass <= 4'd15;
      check_written_count <= '0;
    end else if (check_write_points != 3'd0) begin
      if ({1'b0, check_write_pass} != check_written_pass) begin
        check_written_pass <= {1'b0, check_write_pass};
        check_written_count <= 9'(check_write_points);
      end else begin
        check_written_count <= check_written_count + 9'(check_write_points);
      end
    end
  end

  // The checks stay off until reset has been seen, and off while it is
  // asserted, because the flops hold arbitrary values before the first reset.
  always @(posedge clk) begin
    if (rst) begin
      check_enable <= 1'b1;
    end
  end

  // Every cycle's points lie in different banks, on the read and on the
  // write side. No bank read of pass s + 1 (the neighbours count as pass 8)
  // is captured before, or at the same edge as, the last write of pass s.
  always @(posedge clk) begin
    if (check_enable && !rst && issue_valid && !issue_neighbour) begin
      for (int p = 0; p < SLOTS; p++) begin
        for (int other = 0; other < SLOTS; other++) begin
          assert (other <= p || bank_of(issue_index[p]) != bank_of(issue_index[other]));
        end
      end
    end

    if (check_enable && !rst && bf_valid[0]) begin
      for (int q = 0; q < 4; q++) begin
        logic [SLOTS-1:0] select;
        select = crossbar_st5_select[q];
        for (int p = 0; p < SLOTS; p++) begin
          for (int other = 0; other < SLOTS; other++) begin
            assert (other <= p || !(select[p] && select[other]));
          end
        end
      end
    end

    if (check_enable && !rst && !start_accept && check_write_points != 3'd0 && {1'b0, check_write_pass} != check_written_pass) begin
      assert (check_written_pass == 4'd15 || check_written_count == 9'd256);
    end

    if (check_enable && !rst && (bank_rd_en[0] || bank_rd_en[1] || bank_rd_en[2] || bank_rd_en[3])) begin
      assert (check_written_pass == check_read_pass
              || (check_written_pass == check_read_pass - 4'd1 && check_written_count == 9'd256));
    end
  end

endmodule
