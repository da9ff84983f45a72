// Double-buffered frame register with the ten non-zero pilot points of a burst per slot.
module acq_frame (
  input  logic         clk,
  input  logic         fr_we,
  input  logic         fr_slot,
  input  logic [3:0]   fr_index,
  input  logic [39:0]  fr_data,
  input  logic         fr_pos_we,
  input  logic [5:0]   fr_p1,
  input  logic [5:0]   fr_p2,
  input  logic [5:0]   fr_p3,
  output logic [399:0] slot0_points,
  output logic [17:0]  slot0_p,
  output logic [399:0] slot1_points,
  output logic [17:0]  slot1_p
);

  // POINTS
  always_ff @(posedge clk) begin
    for (int i = 0; i < 10; i++) begin
      if (fr_we && !fr_slot && fr_index == 4'(i)) begin
        slot0_points[40*i +: 40] <= fr_data;
      end
      if (fr_we && fr_slot && fr_index == 4'(i)) begin
        slot1_points[40*i +: 40] <= fr_data;
      end
    end
  end

  // PILOT POSITIONS
  always_ff @(posedge clk) begin
    if (fr_pos_we && !fr_slot) begin
      slot0_p <= {fr_p3, fr_p2, fr_p1};
    end
    if (fr_pos_we && fr_slot) begin
      slot1_p <= {fr_p3, fr_p2, fr_p1};
    end
  end

endmodule
