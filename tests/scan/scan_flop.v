// Model of the ASAP7 mux-scan flop SDFH for every drive strength and threshold.
module scan_flop (
  input      CLK,
  input      D,
  input      SE,
  input      SI,
  output reg QN
);

  always @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end

endmodule
