`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int REGISTER_CHAIN = 15;
  localparam int MARGIN = 100;            // bits compared beyond each chain
  localparam int MAX_BITS = 8192;

  logic               clk = 1'b0;
  logic               reg_clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  int                 length [CHAINS];
  logic               loaded = 1'b0;
  logic [CHAINS-1:0]  done = '0;
  logic [MAX_BITS-1:0] sent [CHAINS];
  logic [MAX_BITS-1:0] seen [CHAINS];

  // SHIFT MODE
  laudar_acq dut (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .rst_n         (1'b1),
    .reg_rst_n     (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .desc_valid    (1'b0),
    .desc_data     (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tdata  (128'd0),
    .s_axis_tuser  (10'd0),
    .s_axis_tlast  (1'b0),
    .m_axis_tready (1'b0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0)
  );

  // CLOCKS
  // The shift clock is 200 MHz. The register clock runs at its own
  // unrelated period.
  always #2.5 clk = !clk;
  always #3.3 reg_clk = !reg_clk;

  // CHAIN LENGTHS
  initial begin
    string path;
    int    file;
    int    chain;
    int    flops;

    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL: no +chains= file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot open %0s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d\n", chain, flops) == 2) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
      end
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 1 || length[k] + MARGIN > MAX_BITS) begin
        $display("SCAN SHIFT FAIL: chain %0d has no usable length (%0d)", k, length[k]);
        $finish;
      end
    end
    loaded = 1'b1;
  end

  // SHIFT
  // Bit m goes in before shift edge m, and the bit sampled before edge m
  // left the last flop at edge m-1. A chain of n flops therefore returns
  // bit m-n, inverted when n is odd.
  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    wire         shift_clock = (k == REGISTER_CHAIN) ? reg_clk : clk;
    int          bit_index = 0;
    logic [31:0] lfsr = 32'h1 + k * 32'h9e3779b9;

    always @(negedge shift_clock) begin
      if (loaded && !done[k]) begin
        seen[k][bit_index] = scan_out[k];
        sent[k][bit_index] = lfsr[0];
        scan_in[k] <= lfsr[0];
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h80200003 : 32'h0);
        if (bit_index == length[k] + MARGIN) begin
          done[k] = 1'b1;
        end
        bit_index++;
      end
    end
  end

  // CHECK
  function automatic bit returns_after(int chain, int delay, bit inverted);
    int last = length[chain] + MARGIN;
    for (int m = delay; m <= last; m++) begin
      if (seen[chain][m] !== (sent[chain][m - delay] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    int  failures;
    bit  inverted;
    bit  found;

    failures = 0;
    wait (done == '1);
    $display("chain  flops  result");
    for (int k = 0; k < CHAINS; k++) begin
      inverted = length[k] % 2;
      if (returns_after(k, length[k], inverted)) begin
        $display("%5d  %5d  PASS", k, length[k]);
      end else begin
        failures++;
        found = 0;
        for (int delay = 1; delay <= length[k] + MARGIN - 32 && !found; delay++) begin
          for (int polarity = 0; polarity < 2 && !found; polarity++) begin
            if (returns_after(k, delay, polarity)) begin
              $display("%5d  %5d  FAIL, data returns after %0d shifts, %0s", k, length[k], delay, polarity ? "inverted" : "true");
              found = 1;
            end
          end
        end
        if (!found) begin
          $display("%5d  %5d  FAIL, scan_out never matches the shifted pattern", k, length[k]);
        end
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("SCAN SHIFT FAIL: timed out");
    $finish;
  end

endmodule
