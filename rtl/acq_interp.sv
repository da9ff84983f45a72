// Parabolic interpolation of the peak bin into a frequency with one restoring division.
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

  // Phase 0 forms the dividend and divisor, phases 1 to 5 each give one
  // quotient bit (16, 8, 4, 2, 1) and phase 6 writes the frequency.
  localparam logic [2:0] FIRST_STEP = 3'd1;
  localparam logic [2:0] LAST_PHASE = 3'd6;

  logic [2:0] phase;

  // CONTROL

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      phase <= '0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy <= 1'b1;
        phase <= '0;
      end else if (busy) begin
        phase <= phase + 3'd1;
        if (phase == LAST_PHASE) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // DIFFERENCES TO THE PEAK

  // With P the largest power, num = high - low = below - above and
  // den = below + above, where below = P - low and above = P - high.
  logic [31:0] below;
  logic [31:0] above;
  logic [7:0]  bin;

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      below <= peak_power - low_power;
      above <= peak_power - high_power;
      bin <= peak_bin;
    end
  end

  // DIVIDEND AND DIVISOR

  logic [32:0] rising;
  logic [32:0] falling;
  logic [32:0] divisor;
  logic [33:0] remainder;
  logic        negative;
  logic        flat;
  logic [4:0]  quotient;

  assign rising = {1'b0, below} - {1'b0, above};
  assign falling = {1'b0, above} - {1'b0, below};

  // RESTORING DIVISION

  // |num| <= den, so the first step gives the integer bit and four
  // doublings give the rest of 16 |num| / den, truncated.
  logic [34:0] trial;
  logic        fits;

  assign trial = {1'b0, remainder} - {2'b00, divisor};
  assign fits = !trial[34];

  always_ff @(posedge clk) begin
    if (busy && phase == 3'd0) begin
      divisor <= {1'b0, below} + {1'b0, above};
      negative <= rising[32];
      remainder <= rising[32] ? {1'b0, falling} : {1'b0, rising};
    end else if (busy && phase >= FIRST_STEP && phase < LAST_PHASE) begin
      remainder <= (fits ? trial[33:0] : remainder) << 1;
      quotient <= {quotient[3:0], fits};
    end
    flat <= divisor == '0;
  end

  // FREQUENCY

  // freq = 32 b + off, with b the bin as a signed 8-bit number and a zero
  // divisor giving off = 0.
  logic [5:0] offset;

  assign offset = flat ? 6'd0 : (negative ? -{1'b0, quotient} : {1'b0, quotient});

  always_ff @(posedge clk) begin
    if (busy && phase == LAST_PHASE) begin
      freq <= {{3{bin[7]}}, bin, 5'b00000} + {{10{offset[5]}}, offset};
    end
  end

endmodule
