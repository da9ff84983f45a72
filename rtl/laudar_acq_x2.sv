// Derivative laudar_acq_x2: the burst acquisition engine with two FFT
// butterflies a cycle. Its ports, clocks, modes and function are those of
// laudar_acq; only the FFT width differs.
module laudar_acq_x2 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [9:0]   s_axis_tuser,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,

  input  logic [63:0]  desc_data,
  input  logic         desc_valid,
  output logic         desc_ready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  laudar_acq #(
    .FFT_BUTTERFLIES (2)
  ) u_acq (
    .*
  );

endmodule
