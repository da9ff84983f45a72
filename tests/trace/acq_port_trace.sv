// Output monitor that prints every change at the block's output ports, by clock edge.
module acq_port_trace (
  input logic         clk,
  input logic         reg_clk,
  input logic         s_axis_tready,
  input logic [127:0] m_axis_tdata,
  input logic         m_axis_tvalid,
  input logic         m_axis_tlast,
  input logic         m_axis_tuser,
  input logic         desc_ready,
  input logic         reg_ack,
  input logic [31:0]  reg_rdata,
  input logic         reg_err,
  input logic [15:0]  scan_out
);

  longint clk_edges = 0;
  longint reg_clk_edges = 0;
  logic [131:0] compute_outputs = 'x;
  logic [49:0] register_outputs = 'x;

  always @(posedge clk) begin
    clk_edges++;
    if ({s_axis_tready, desc_ready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata} !== compute_outputs) begin
      compute_outputs = {s_axis_tready, desc_ready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata};
      $display("PORT clk %0d s_axis_tready %b desc_ready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b m_axis_tdata %h",
               clk_edges, s_axis_tready, desc_ready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata);
    end
  end

  always @(posedge reg_clk) begin
    reg_clk_edges++;
    if ({reg_ack, reg_err, reg_rdata, scan_out} !== register_outputs) begin
      register_outputs = {reg_ack, reg_err, reg_rdata, scan_out};
      $display("PORT reg_clk %0d reg_ack %b reg_err %b reg_rdata %h scan_out %h", reg_clk_edges, reg_ack, reg_err,
               reg_rdata, scan_out);
    end
  end

endmodule

bind laudar_acq acq_port_trace u_port_trace (
  .clk           (clk),
  .reg_clk       (reg_clk),
  .s_axis_tready (s_axis_tready),
  .m_axis_tdata  (m_axis_tdata),
  .m_axis_tvalid (m_axis_tvalid),
  .m_axis_tlast  (m_axis_tlast),
  .m_axis_tuser  (m_axis_tuser),
  .desc_ready    (desc_ready),
  .reg_ack       (reg_ack),
  .reg_rdata     (reg_rdata),
  .reg_err       (reg_err),
  .scan_out      (scan_out)
);
