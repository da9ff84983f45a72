// Eight-entry burst descriptor queue with validity check and age order.
module acq_desc_queue (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_early,
  input  logic             enable,
  input  logic [143:0]     layouts,

  input  logic [63:0]      desc_data,
  input  logic             desc_valid,
  output logic             desc_ready,

  input  logic [7:0]       entry_free,
  output logic             desc_pending,
  output logic [7:0]       entry_alloc,
  output logic [7:0]       entry_valid,
  output logic [7:0][5:0]  entry_carrier,
  output logic [7:0][3:0]  entry_tag,
  output logic [7:0][9:0]  entry_length,
  output logic [7:0][2:0]  entry_layout,
  output logic [7:0][31:0] entry_time,
  output logic [7:0][7:0]  entry_older        // [i][j] set when entry i was accepted before entry j
);

  logic [22:0] pin_fields;
  logic [31:0] pin_time;
  logic [9:0]  length;
  logic [2:0]  layout_index;
  logic [17:0] layout;
  logic [6:0]  p1;
  logic [6:0]  p2;
  logic [6:0]  p3;
  logic        length_ok;
  logic        layout_legal;
  logic        layout_fits;
  logic [7:0]  free_after;
  logic        one_free;
  logic        two_free;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_pending <= 1'b0;
    end else begin
      desc_pending <= desc_valid & desc_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_fields <= desc_data[22:0];
    pin_time <= desc_data[63:32];
  end

  // DESCRIPTOR CHECK
  assign length = pin_fields[19:10];
  assign layout_index = pin_fields[22:20];
  assign layout = layouts[18 * layout_index +: 18];
  assign p1 = {1'b0, layout[5:0]};
  assign p2 = {1'b0, layout[11:6]};
  assign p3 = {1'b0, layout[17:12]};

  assign length_ok = (length >= 10'd112) & (length <= 10'd512) & (length[2:0] == 3'd0);
  assign layout_legal = (p1 >= 7'd4) & (p1 + 7'd2 <= p2) & (p2 + 7'd2 <= p3) & (p3 <= 7'd58);
  assign layout_fits = {p3, 3'b000} + 10'd48 <= length;

  // ALLOCATION
  always_comb begin
    entry_alloc = '0;
    for (int e = 7; e >= 0; e--) begin
      if (entry_free[e]) begin
        entry_alloc = 8'b1 << e;
      end
    end
    entry_alloc = {8{desc_pending}} & entry_alloc;
  end

  for (genvar e = 0; e < 8; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (entry_alloc[e]) begin
        entry_valid[e] <= length_ok & layout_legal & layout_fits;
        entry_carrier[e] <= pin_fields[5:0];
        entry_tag[e] <= pin_fields[9:6];
        entry_length[e] <= length;
        entry_layout[e] <= layout_index;
        entry_time[e] <= pin_time;
      end
    end
  end

  // AGE MATRIX
  // A new entry is younger than every entry in use. Rows of free entries are
  // never read unmasked, so the matrix needs no reset.
  for (genvar i = 0; i < 8; i++) begin : g_age_row
    for (genvar j = 0; j < 8; j++) begin : g_age_column
      if (i == j) begin : g_diagonal
        assign entry_older[i][j] = 1'b0;
      end else begin : g_flag
        logic older;

        always_ff @(posedge clk) begin
          if (entry_alloc[i]) begin
            older <= 1'b0;
          end else if (entry_alloc[j]) begin
            older <= 1'b1;
          end
        end

        assign entry_older[i][j] = older;
      end
    end
  end

  // READY
  // desc_ready is a register, so it is computed as if a descriptor were
  // accepted in every cycle in which it is high. It stays high only while a
  // second entry is free beyond the one that transfer may take. Entries freed
  // in this cycle count from the next one.
  assign free_after = entry_free & ~entry_alloc;
  assign one_free = |free_after;
  assign two_free = one_free & ((free_after & (free_after - 8'd1)) != 8'd0);

  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= enable & (desc_ready ? two_free : one_free);
    end
  end

endmodule
