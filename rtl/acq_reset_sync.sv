// Reset synchronizer that stretches every caught pulse to a minimum length.
module acq_reset_sync #(
  parameter int STRETCH = 8
) (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst,
  output logic rst_early          // rst one cycle ahead, for the port readies
);

  localparam int COUNT_WIDTH = $clog2(STRETCH);

  logic                   pin_sync;
  logic [COUNT_WIDTH-1:0] stretch_count;
  logic                   rst_stretched;

  // PIN SYNCHRONIZER
  acq_sync u_pin_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n_pin),
    .q   (pin_sync)
  );

  // STRETCH COUNTER
  always_ff @(posedge clk) begin
    if (!pin_sync) begin
      stretch_count <= COUNT_WIDTH'(STRETCH - 1);
      rst_stretched <= 1'b1;
    end else if (stretch_count != '0) begin
      stretch_count <= stretch_count - 1'b1;
      rst_stretched <= 1'b1;
    end else begin
      rst_stretched <= 1'b0;
    end
  end

  // In scan mode the pin drives reset directly, so the tester controls it
  // without waiting on the synchronizer and the stretch.
  assign rst = scan_mode ? !rst_n_pin : rst_stretched;

  // The readies are flops themselves, so they are computed from the next
  // value of rst. They then fall in the first cycle of reset and rise in the
  // first cycle after it.
  assign rst_early = scan_mode ? !rst_n_pin : (!pin_sync || stretch_count != '0);

endmodule
