// Pipelined correlation power, bits 43:12 of re^2 + im^2.
module acq_corr_power (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [6:0]  in_tau,
  input  logic [21:0] in_re,
  input  logic [21:0] in_im,
  output logic        out_valid,
  output logic [6:0]  out_tau,
  output logic [31:0] out_power
);

  localparam int STAGES = 5;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0][6:0] stage_tau;

  logic [20:0] magnitude_re;
  logic [20:0] magnitude_im;
  logic [6:0]  digit_re [3];
  logic [6:0]  digit_im [3];

  logic [13:0] re_aa;
  logic [13:0] re_ab;
  logic [13:0] re_ac;
  logic [13:0] re_bb;
  logic [13:0] re_bc;
  logic [13:0] re_cc;
  logic [13:0] im_aa;
  logic [13:0] im_ab;
  logic [13:0] im_ac;
  logic [13:0] im_bb;
  logic [13:0] im_bc;
  logic [13:0] im_cc;

  logic [14:0] weight_28;
  logic [14:0] weight_22;
  logic [16:0] weight_14;
  logic [14:0] weight_8;
  logic [14:0] weight_0;

  logic [22:0] sum_low;
  logic [28:0] sum_high;
  logic [28:0] total_high;

  // VALID AND LAG PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_tau[0] <= in_tau;
    for (int i = 1; i < STAGES; i++) begin
      stage_tau[i] <= stage_tau[i - 1];
    end
  end

  assign out_valid = stage_valid[STAGES-1];
  assign out_tau = stage_tau[STAGES-1];

  // MAGNITUDE
  // The sums never reach -2^21, so the magnitude fits 21 bits.
  always_ff @(posedge clk) begin
    magnitude_re <= in_re[21] ? 21'(-in_re) : in_re[20:0];
    magnitude_im <= in_im[21] ? 21'(-in_im) : in_im[20:0];
  end

  // DIGIT PRODUCTS
  // With m = a 2^14 + b 2^7 + c in 7-bit digits,
  // m^2 = aa 2^28 + ab 2^22 + ac 2^15 + bb 2^14 + bc 2^8 + cc.
  // Small products keep every stage within one short carry chain.
  assign digit_re[0] = magnitude_re[20:14];
  assign digit_re[1] = magnitude_re[13:7];
  assign digit_re[2] = magnitude_re[6:0];
  assign digit_im[0] = magnitude_im[20:14];
  assign digit_im[1] = magnitude_im[13:7];
  assign digit_im[2] = magnitude_im[6:0];

  always_ff @(posedge clk) begin
    re_aa <= digit_re[0] * digit_re[0];
    re_ab <= digit_re[0] * digit_re[1];
    re_ac <= digit_re[0] * digit_re[2];
    re_bb <= digit_re[1] * digit_re[1];
    re_bc <= digit_re[1] * digit_re[2];
    re_cc <= digit_re[2] * digit_re[2];
    im_aa <= digit_im[0] * digit_im[0];
    im_ab <= digit_im[0] * digit_im[1];
    im_ac <= digit_im[0] * digit_im[2];
    im_bb <= digit_im[1] * digit_im[1];
    im_bc <= digit_im[1] * digit_im[2];
    im_cc <= digit_im[2] * digit_im[2];
  end

  // SUMS BY WEIGHT
  always_ff @(posedge clk) begin
    weight_28 <= {1'b0, re_aa} + {1'b0, im_aa};
    weight_22 <= {1'b0, re_ab} + {1'b0, im_ab};
    weight_14 <= {2'd0, re_bb} + {2'd0, im_bb} + {2'd0, re_ac, 1'b0} + {2'd0, im_ac, 1'b0};
    weight_8 <= {1'b0, re_bc} + {1'b0, im_bc};
    weight_0 <= {1'b0, re_cc} + {1'b0, im_cc};
  end

  // LOW AND HIGH PARTS
  // sum_low carries weight 2^0 and sum_high weight 2^14.
  always_ff @(posedge clk) begin
    sum_low <= {8'd0, weight_0} + {weight_8, 8'd0};
    sum_high <= {12'd0, weight_14} + {6'd0, weight_22, 8'd0} + {weight_28, 14'd0};
  end

  // POWER
  // Bit 43 of the full sum is always 0.
  assign total_high = sum_high + {20'd0, sum_low[22:14]};

  always_ff @(posedge clk) begin
    out_power <= {1'b0, total_high, sum_low[13:12]};
  end

endmodule
