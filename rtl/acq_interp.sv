// Parabolic interpolation of the periodogram peak with one restoring division.
module acq_interp (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [7:0]  peak_bin,
  input  logic [31:0] peak_power,
  input  logic [31:0] low_power,
  input  logic [31:0] high_power,
  output logic        busy,
  output logic        done,
  output logic [15:0] freq
);

  // CONTROL
  logic [2:0]  step;              // 0 idle, 1 operands, 2 division, 3 result
  logic [2:0]  bit_count;

  // OPERANDS
  logic [7:0]  bin;
  logic [32:0] peak_twice;
  logic [32:0] side_sum;
  logic [32:0] numerator;         // high - low, two's complement
  logic [33:0] denominator;
  logic        negative;
  logic [33:0] remainder;
  logic [4:0]  quotient;

  logic [33:0] trial;
  logic        fits;

  assign trial = remainder - denominator;
  assign fits = (remainder >= denominator);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= 3'd0;
      bit_count <= 3'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (step)
        3'd0: begin
          if (start) begin
            step <= 3'd1;
          end
        end
        3'd1: begin
          step <= 3'd2;
          bit_count <= 3'd4;
        end
        3'd2: begin
          if (bit_count == 3'd0) begin
            step <= 3'd3;
          end else begin
            bit_count <= bit_count - 3'd1;
          end
        end
        default: begin
          step <= 3'd0;
          done <= 1'b1;
        end
      endcase
    end
  end

  assign busy = (step != 3'd0);

  // DATAPATH
  always_ff @(posedge clk) begin
    if (step == 3'd0 && start) begin
      bin <= peak_bin;
      peak_twice <= {peak_power, 1'b0};
      side_sum <= {1'b0, low_power} + {1'b0, high_power};
      numerator <= {1'b0, high_power} - {1'b0, low_power};
    end

    if (step == 3'd1) begin
      denominator <= {1'b0, peak_twice} - {1'b0, side_sum};
      negative <= numerator[32];
      remainder <= numerator[32] ? {1'b0, -numerator} : {1'b0, numerator};
      quotient <= 5'd0;
    end

    // Restoring division: the first step yields the integer bit, the
    // remaining four the fraction, so the quotient is floor(16 |num| / den).
    if (step == 3'd2) begin
      if (fits) begin
        quotient <= {quotient[3:0], 1'b1};
        remainder <= {trial[32:0], 1'b0};
      end else begin
        quotient <= {quotient[3:0], 1'b0};
        remainder <= {remainder[32:0], 1'b0};
      end
    end

    if (step == 3'd3) begin
      if (denominator == 34'd0) begin
        freq <= {{3{bin[7]}}, bin, 5'd0};
      end else if (negative) begin
        freq <= {{3{bin[7]}}, bin, 5'd0} - {11'd0, quotient};
      end else begin
        freq <= {{3{bin[7]}}, bin, 5'd0} + {11'd0, quotient};
      end
    end
  end

endmodule
