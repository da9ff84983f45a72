// Simulation model of the ASAP7 integrated clock gate ICGx1_ASAP7_75t_L.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // Latch open while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  // An unknown enable passes no clock. Verilog takes 0 -> x as a rising
  // edge, which would clear the gated flops and hide a missing reset path.
  assign GCLK = CLK & (enable_latch === 1'b1);

endmodule
