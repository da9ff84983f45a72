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

  logic        magnitude_valid;
  logic [6:0]  magnitude_tau;
  logic [20:0] magnitude_re;
  logic [20:0] magnitude_im;

  logic        product_valid;
  logic [6:0]  product_tau;
  logic [19:0] product_re_high;
  logic [20:0] product_re_cross;
  logic [21:0] product_re_low;
  logic [19:0] product_im_high;
  logic [20:0] product_im_cross;
  logic [21:0] product_im_low;

  logic        square_valid;
  logic [6:0]  square_tau;
  logic [41:0] square_re;
  logic [41:0] square_im;

  logic [43:0] power_sum;

  // VALID AND LAG PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      magnitude_valid <= 1'b0;
      product_valid <= 1'b0;
      square_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      magnitude_valid <= in_valid;
      product_valid <= magnitude_valid;
      square_valid <= product_valid;
      out_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_tau <= in_tau;
    product_tau <= magnitude_tau;
    square_tau <= product_tau;
    out_tau <= square_tau;
  end

  // MAGNITUDE
  // The sums never reach -2^21, so the magnitude fits 21 bits.
  always_ff @(posedge clk) begin
    magnitude_re <= in_re[21] ? 21'(-in_re) : in_re[20:0];
    magnitude_im <= in_im[21] ? 21'(-in_im) : in_im[20:0];
  end

  // PARTIAL PRODUCTS
  // Each magnitude is split into a 10-bit high and an 11-bit low part.
  always_ff @(posedge clk) begin
    product_re_high <= magnitude_re[20:11] * magnitude_re[20:11];
    product_re_cross <= magnitude_re[20:11] * magnitude_re[10:0];
    product_re_low <= magnitude_re[10:0] * magnitude_re[10:0];
    product_im_high <= magnitude_im[20:11] * magnitude_im[20:11];
    product_im_cross <= magnitude_im[20:11] * magnitude_im[10:0];
    product_im_low <= magnitude_im[10:0] * magnitude_im[10:0];
  end

  // SQUARES
  always_ff @(posedge clk) begin
    square_re <= {product_re_high, product_re_low} + {9'd0, product_re_cross, 12'd0};
    square_im <= {product_im_high, product_im_low} + {9'd0, product_im_cross, 12'd0};
  end

  // POWER
  assign power_sum = {2'd0, square_re} + {2'd0, square_im};

  always_ff @(posedge clk) begin
    out_power <= power_sum[43:12];
  end

endmodule
