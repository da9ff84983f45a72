// Pipelined radix-2 butterfly that returns (a * 2^15 +/- W * b) / 2^16 rounded half to even.
module acq_butterfly (
  input  logic        clk,
  input  logic        valid_in,
  input  logic [39:0] a,          // {Q, I}
  input  logic [39:0] b,          // {Q, I}
  input  logic [31:0] twiddle,    // {wi, wr}
  input  logic        rotate,     // use -j W
  output logic        valid_out,
  output logic [39:0] A,          // {Q, I}
  output logic [39:0] B           // {Q, I}
);

  // Every sum is kept modulo 2^36, which holds a * 2^15 + W * b exactly
  // in the bits that reach the 20-bit result.
  localparam int W = 36;
  localparam int ROWS = 19;

  // Sign-extension constants of the 16 partial-product rows of one
  // tree, less one so that A and B take the same rounding constant.
  localparam logic [W-1:0] TREE_CONSTANT = W'(-(64'd21845 << 21) - 64'd1);

  // Low bits of the a * 2^15 operand, the rest of the rounding constant.
  localparam logic [14:0] HALF_LESS_ONE = 15'h7fff;

  // BOOTH FUNCTIONS

  function automatic logic [2:0] booth_digit(input logic [2:0] bits);  // {neg, two, one}
    logic [2:0] digit;
    digit[0] = bits[1] ^ bits[0];
    digit[1] = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
    digit[2] = bits[2];
    return digit;
  endfunction

  function automatic logic [W-1:0] booth_row(input logic [2:0] digit, input logic [19:0] multiplicand,
                                             input int position);
    logic [20:0] multiple;
    logic [20:0] row;
    multiple = ({21{digit[0]}} & {multiplicand[19], multiplicand}) | ({21{digit[1]}} & {multiplicand, 1'b0});
    row = multiple ^ {21{digit[2]}};
    return W'({!row[20], row[19:0]}) << position;
  endfunction

  function automatic logic [2*W-1:0] compress(input logic [W-1:0] x, input logic [W-1:0] y,
                                              input logic [W-1:0] z);  // {carry, sum}
    logic [W-1:0] sum;
    logic [W-1:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // Kogge-Stone carries. The add is cut by bit count (4 bits in stage 3, 14
  // in stage 4, 12 in stage 5 and 6 in stage 6), because flat synthesis turns
  // these carries into ripple chains wherever a stage has slack.
  function automatic logic [20:0] prefix_sum(input logic [20:0] x, input logic [20:0] y);
    logic [20:0] carry_generate;
    logic [20:0] carry_propagate;
    carry_generate = x & y;
    carry_propagate = x ^ y;
    for (int span = 1; span < 21; span = span * 2) begin
      for (int i = 20; i >= span; i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i-span]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i-span];
      end
    end
    return (x ^ y) ^ {carry_generate[19:0], 1'b0};
  endfunction

  // STAGE 1: TWIDDLE DIGITS

  // The operands come straight from the bank read crossbar, so this stage
  // only registers them and Booth-encodes the twiddle in the meantime.
  logic [2:0] digit_wr [8];
  logic [2:0] digit_wi [8];
  logic [2:0] digit_rot_wr [8];
  logic [2:0] digit_rot_wi [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (k == 0) begin
        digit_wr[k] = booth_digit({twiddle[1:0], 1'b0});
        digit_wi[k] = booth_digit({twiddle[17:16], 1'b0});
      end else begin
        digit_wr[k] = booth_digit(twiddle[2*k+1 -: 3]);
        digit_wi[k] = booth_digit(twiddle[16+2*k+1 -: 3]);
      end

      // -j W = wi - j wr, and a negated digit is the same digit with neg flipped.
      digit_rot_wr[k] = rotate ? digit_wi[k] : digit_wr[k];
      digit_rot_wi[k] = rotate ? (digit_wr[k] ^ 3'b100) : digit_wi[k];
    end
  end

  logic        bf_st1_valid;
  logic [39:0] bf_st1_a;
  logic [39:0] bf_st1_b;
  logic [7:0][2:0]  bf_st1_digit_wr;
  logic [7:0][2:0]  bf_st1_digit_wi;

  always_ff @(posedge clk) begin
    bf_st1_valid <= valid_in;
    bf_st1_a <= a;
    bf_st1_b <= b;
    for (int k = 0; k < 8; k++) begin
      bf_st1_digit_wr[k] <= digit_rot_wr[k];
      bf_st1_digit_wi[k] <= digit_rot_wi[k];
    end
  end

  // STAGE 2: PARTIAL PRODUCTS

  logic [W-1:0] real_rows [ROWS];
  logic [W-1:0] imag_rows [ROWS];
  logic [W-1:0] real_neg_first;
  logic [W-1:0] real_neg_second;
  logic [W-1:0] imag_neg_first;
  logic [W-1:0] imag_neg_second;
  logic [2:0]   digit_wr_word;
  logic [2:0]   digit_wi_word;

  always_comb begin
    real_neg_first = '0;
    real_neg_second = '0;
    imag_neg_first = '0;
    imag_neg_second = '0;
    for (int k = 0; k < 8; k++) begin
      digit_wr_word = bf_st1_digit_wr[k];
      digit_wi_word = bf_st1_digit_wi[k];

      // tr = br wr - bi wi
      real_rows[k] = booth_row(digit_wr_word, bf_st1_b[19:0], 2*k);
      real_rows[8+k] = booth_row(digit_wi_word ^ 3'b100, bf_st1_b[39:20], 2*k);
      real_neg_first[2*k] = digit_wr_word[2];
      real_neg_second[2*k] = !digit_wi_word[2];

      // ti = br wi + bi wr
      imag_rows[k] = booth_row(digit_wi_word, bf_st1_b[19:0], 2*k);
      imag_rows[8+k] = booth_row(digit_wr_word, bf_st1_b[39:20], 2*k);
      imag_neg_first[2*k] = digit_wi_word[2];
      imag_neg_second[2*k] = digit_wr_word[2];
    end
    real_rows[16] = real_neg_first;
    real_rows[17] = real_neg_second;
    real_rows[18] = TREE_CONSTANT;
    imag_rows[16] = imag_neg_first;
    imag_rows[17] = imag_neg_second;
    imag_rows[18] = TREE_CONSTANT;
  end

  // STAGE 2: CARRY-SAVE LEVELS 1 TO 3

  logic [W-1:0] real_level1 [13];
  logic [W-1:0] imag_level1 [13];
  logic [W-1:0] real_level2 [9];
  logic [W-1:0] imag_level2 [9];
  logic [W-1:0] real_level3 [6];
  logic [W-1:0] imag_level3 [6];

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      {real_level1[2*g+1], real_level1[2*g]} = compress(real_rows[3*g], real_rows[3*g+1], real_rows[3*g+2]);
      {imag_level1[2*g+1], imag_level1[2*g]} = compress(imag_rows[3*g], imag_rows[3*g+1], imag_rows[3*g+2]);
    end
    real_level1[12] = real_rows[18];
    imag_level1[12] = imag_rows[18];

    for (int g = 0; g < 4; g++) begin
      {real_level2[2*g+1], real_level2[2*g]} = compress(real_level1[3*g], real_level1[3*g+1], real_level1[3*g+2]);
      {imag_level2[2*g+1], imag_level2[2*g]} = compress(imag_level1[3*g], imag_level1[3*g+1], imag_level1[3*g+2]);
    end
    real_level2[8] = real_level1[12];
    imag_level2[8] = imag_level1[12];

    for (int g = 0; g < 3; g++) begin
      {real_level3[2*g+1], real_level3[2*g]} = compress(real_level2[3*g], real_level2[3*g+1], real_level2[3*g+2]);
      {imag_level3[2*g+1], imag_level3[2*g]} = compress(imag_level2[3*g], imag_level2[3*g+1], imag_level2[3*g+2]);
    end
  end

  logic         bf_st2_valid;
  logic [39:0]  bf_st2_a;
  logic [5:0][W-1:0] bf_st2_real;
  logic [5:0][W-1:0] bf_st2_imag;

  always_ff @(posedge clk) begin
    bf_st2_valid <= bf_st1_valid;
    bf_st2_a <= bf_st1_a;
    for (int r = 0; r < 6; r++) begin
      bf_st2_real[r] <= real_level3[r];
      bf_st2_imag[r] <= imag_level3[r];
    end
  end

  // STAGE 3: CARRY-SAVE LEVELS 4 TO 6

  logic [W-1:0] real_level4 [4];
  logic [W-1:0] imag_level4 [4];
  logic [W-1:0] real_level5 [3];
  logic [W-1:0] imag_level5 [3];
  logic [W-1:0] real_level6 [2];
  logic [W-1:0] imag_level6 [2];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      {real_level4[2*g+1], real_level4[2*g]} = compress(bf_st2_real[3*g], bf_st2_real[3*g+1], bf_st2_real[3*g+2]);
      {imag_level4[2*g+1], imag_level4[2*g]} = compress(bf_st2_imag[3*g], bf_st2_imag[3*g+1], bf_st2_imag[3*g+2]);
    end

    {real_level5[1], real_level5[0]} = compress(real_level4[0], real_level4[1], real_level4[2]);
    {imag_level5[1], imag_level5[0]} = compress(imag_level4[0], imag_level4[1], imag_level4[2]);
    real_level5[2] = real_level4[3];
    imag_level5[2] = imag_level4[3];

    {real_level6[1], real_level6[0]} = compress(real_level5[0], real_level5[1], real_level5[2]);
    {imag_level6[1], imag_level6[0]} = compress(imag_level5[0], imag_level5[1], imag_level5[2]);
  end

  // STAGE 3: ADD AND SUBTRACT a * 2^15

  logic [W-1:0] real_term;
  logic [W-1:0] imag_term;
  logic [W-1:0] pair_s [4];    // sum real, sum imag, difference real, difference imag
  logic [W-1:0] pair_c [4];

  assign real_term = {bf_st2_a[19], bf_st2_a[19:0], HALF_LESS_ONE};
  assign imag_term = {bf_st2_a[39], bf_st2_a[39:20], HALF_LESS_ONE};

  // The free carry bit 0 and the carry-in of the low half bring the constant to 2^15 + 1.
  always_comb begin
    {pair_c[0], pair_s[0]} = compress(real_term, real_level6[0], real_level6[1]);
    {pair_c[1], pair_s[1]} = compress(imag_term, imag_level6[0], imag_level6[1]);
    {pair_c[2], pair_s[2]} = compress(real_term, ~real_level6[0], ~real_level6[1]);
    {pair_c[3], pair_s[3]} = compress(imag_term, ~imag_level6[0], ~imag_level6[1]);
    for (int n = 0; n < 4; n++) begin
      pair_c[n][0] = 1'b1;
    end
  end

  // STAGE 3: CARRY INTO BIT 4 AND LOW TIE

  // The tie (sum bits 15:0 all zero) needs no carry propagation, since the
  // sum bits i are all zero exactly when s_i ^ c_i equals the carry into bit i
  // assuming zeros below, s_(i-1) | c_(i-1). Bits 6:0 leave the tree early
  // and are checked here, the rest in stage 4.
  logic [6:0]  low_zero [4];
  logic [20:0] start_total [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      low_zero[n] = ~(pair_s[n][6:0] ^ pair_c[n][6:0] ^ {pair_s[n][5:0] | pair_c[n][5:0], 1'b1});
      start_total[n] = prefix_sum({16'h0000, pair_s[n][3:0], 1'b1}, {16'h0000, pair_c[n][3:0], 1'b1});
    end
  end

  logic         bf_st3_valid;
  logic [3:0][W-5:0] bf_st3_pair_s;  // bits 35:4
  logic [3:0][W-5:0] bf_st3_pair_c;
  logic [3:0]        bf_st3_carry;
  logic [3:0]        bf_st3_tie;

  always_ff @(posedge clk) begin
    bf_st3_valid <= bf_st2_valid;
    for (int n = 0; n < 4; n++) begin
      bf_st3_pair_s[n] <= pair_s[n][35:4];
      bf_st3_pair_c[n] <= pair_c[n][35:4];
      bf_st3_carry[n] <= start_total[n][5];
      bf_st3_tie[n] <= &low_zero[n];
    end
  end

  // STAGE 4: BITS 17 TO 4 OF THE CARRY-PROPAGATE ADD

  logic [20:0] low_total [4];
  logic [15:7] high_zero [4];
  logic [17:0] high_s [4];
  logic [17:0] high_c [4];
  logic [W-5:0] pair_s_word;
  logic [W-5:0] pair_c_word;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      pair_s_word = bf_st3_pair_s[n];
      pair_c_word = bf_st3_pair_c[n];
      low_total[n] = prefix_sum({6'h00, pair_s_word[13:0], bf_st3_carry[n]},
                                {6'h00, pair_c_word[13:0], bf_st3_carry[n]});
      high_zero[n] = ~(pair_s_word[11:3] ^ pair_c_word[11:3] ^ (pair_s_word[10:2] | pair_c_word[10:2]));
      high_s[n] = pair_s_word[31:14];
      high_c[n] = pair_c_word[31:14];
    end
  end

  logic        bf_st4_valid;
  logic [3:0][17:0] bf_st4_high_s;  // bits 35:18
  logic [3:0][17:0] bf_st4_high_c;
  logic [3:0][1:0]  bf_st4_low;     // bits 17:16
  logic [3:0]       bf_st4_carry;
  logic [3:0]       bf_st4_tie;

  always_ff @(posedge clk) begin
    bf_st4_valid <= bf_st3_valid;
    for (int n = 0; n < 4; n++) begin
      bf_st4_high_s[n] <= high_s[n];
      bf_st4_high_c[n] <= high_c[n];
      bf_st4_low[n] <= low_total[n][14:13];
      bf_st4_carry[n] <= low_total[n][15];
      bf_st4_tie[n] <= bf_st3_tie[n] & (&high_zero[n]);
    end
  end

  // STAGE 5: BITS 29 TO 18

  logic [20:0] middle_total [4];
  logic [5:0]  top_s [4];
  logic [5:0]  top_c [4];
  logic [17:0] high_s_word;
  logic [17:0] high_c_word;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      high_s_word = bf_st4_high_s[n];
      high_c_word = bf_st4_high_c[n];
      middle_total[n] = prefix_sum({8'h00, high_s_word[11:0], bf_st4_carry[n]},
                                   {8'h00, high_c_word[11:0], bf_st4_carry[n]});
      top_s[n] = high_s_word[17:12];
      top_c[n] = high_c_word[17:12];
    end
  end

  logic        bf_st5_valid;
  logic [3:0][13:0] bf_st5_middle;
  logic [3:0][5:0]  bf_st5_top_s;
  logic [3:0][5:0]  bf_st5_top_c;
  logic [3:0]       bf_st5_carry;
  logic [3:0]       bf_st5_tie;

  always_ff @(posedge clk) begin
    bf_st5_valid <= bf_st4_valid;
    for (int n = 0; n < 4; n++) begin
      bf_st5_middle[n] <= {middle_total[n][12:1], bf_st4_low[n]};
      bf_st5_carry[n] <= middle_total[n][13];
      bf_st5_top_s[n] <= top_s[n];
      bf_st5_top_c[n] <= top_c[n];
      bf_st5_tie[n] <= bf_st4_tie[n];
    end
  end

  // STAGE 6: BITS 35 TO 30 AND ROUNDING

  // Adding 2^15 rounds half up, so a tie only has to clear the result's
  // bit 0 to round half to even instead.
  logic [20:0] top_total [4];
  logic [19:0] rounded [4];
  logic [13:0] middle_word;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      middle_word = bf_st5_middle[n];
      top_total[n] = prefix_sum({14'h0000, bf_st5_top_s[n], bf_st5_carry[n]},
                                {14'h0000, bf_st5_top_c[n], bf_st5_carry[n]});
      rounded[n] = {top_total[n][6:1], middle_word[13:1], middle_word[0] & !bf_st5_tie[n]};
    end
  end

  // The caller's write register closes stage 6, after its write crossbar.
  assign valid_out = bf_st5_valid;
  assign A = {rounded[1], rounded[0]};
  assign B = {rounded[3], rounded[2]};

endmodule
