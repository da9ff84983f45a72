// One transposed-form correlator tap with its two chain registers.
module acq_corr_tap (
  input  logic        clk,
  input  logic [1:0]  code,
  input  logic [16:0] sample_s,
  input  logic [16:0] sample_d,
  input  logic [21:0] chain_in_re,
  input  logic [21:0] chain_in_im,
  output logic [21:0] sum_re,
  output logic [21:0] sum_im,
  output logic [21:0] chain_out_re,
  output logic [21:0] chain_out_im
);

  logic        swap;
  logic        negate_re;
  logic        negate_im;
  logic [21:0] operand_re;
  logic [21:0] operand_im;

  // WIPE BY CONJUGATE SYMBOL
  // Code 00 adds (S, -D), 01 (-D, -S), 10 (D, S) and 11 (-S, D).
  assign swap = code[0] ^ code[1];
  assign negate_re = code[0];
  assign negate_im = ~code[1];

  assign operand_re = swap ? {{5{sample_d[16]}}, sample_d} : {{5{sample_s[16]}}, sample_s};
  assign operand_im = swap ? {{5{sample_s[16]}}, sample_s} : {{5{sample_d[16]}}, sample_d};

  // ACCUMULATE AND PASS DOWN
  always_ff @(posedge clk) begin
    sum_re <= chain_in_re + (operand_re ^ {22{negate_re}}) + {21'd0, negate_re};
    sum_im <= chain_in_im + (operand_im ^ {22{negate_im}}) + {21'd0, negate_im};
    chain_out_re <= sum_re;
    chain_out_im <= sum_im;
  end

endmodule
