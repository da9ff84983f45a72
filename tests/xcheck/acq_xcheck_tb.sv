`timescale 1ps/100fs

module acq_xcheck_tb #(
  parameter int FFT_BUTTERFLIES = 2
);

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;

  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [9:0]   s_axis_tuser = '0;

  wire  [127:0] m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  wire          m_axis_tlast;
  wire          m_axis_tuser;

  logic [63:0]  desc_data = '0;
  logic         desc_valid = 1'b0;
  wire          desc_ready;

  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          reg_err;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  laudar_acq #(
    .FFT_BUTTERFLIES (FFT_BUTTERFLIES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .desc_data     (desc_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // The register clock starts at an unrelated phase.
  always #444.5 clk = !clk;

  initial begin
    #1300;
    forever #2000 reg_clk = !reg_clk;
  end

  // CHECKS
  integer failures = 0;
  integer samples = 0;

  task automatic expect_known(input string name, input logic [31:0] value);
    if (^value === 1'bx) begin
      failures++;
      if (failures <= 20) $display("xcheck: %s is %b at %0t ps", name, value, $time);
    end
  endtask

  task automatic check_compute_outputs();
    expect_known("s_axis_tready", s_axis_tready);
    expect_known("desc_ready", desc_ready);
    expect_known("m_axis_tvalid", m_axis_tvalid);
    expect_known("m_axis_tlast", m_axis_tlast);
    expect_known("m_axis_tuser", m_axis_tuser);
    expect_known("scan_out", scan_out);
    samples++;
  endtask

  task automatic check_register_outputs();
    expect_known("reg_ack", reg_ack);
    expect_known("reg_err", reg_err);
  endtask

  task automatic finish_run(input string reason);
    if (reason != "") begin
      $display("XCHECK FAIL: %s", reason);
    end else if (failures != 0) begin
      $display("XCHECK FAIL: %0d unknown control outputs after reset", failures);
    end else begin
      $display("XCHECK PASS: no unknown control output in %0d cycles after reset (FFT_BUTTERFLIES=%0d)", samples, FFT_BUTTERFLIES);
    end
    $finish;
  endtask

  // RESET AND RUN
  integer waited;
  logic   running = 1'b0;

  always @(posedge clk) begin
    #100;
    if (running) begin
      check_compute_outputs();
    end
  end

  always @(posedge reg_clk) begin
    #100;
    if (running) begin
      check_register_outputs();
    end
  end

  initial begin
    // Both resets are held long enough for every pipeline to flush its
    // unknown state, then released apart so that neither hides the other.
    repeat (200) @(posedge clk);
    #150;
    rst_n = 1'b1;
    repeat (5) @(posedge reg_clk);
    #700;
    reg_rst_n = 1'b1;

    waited = 0;
    while (s_axis_tready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        finish_run("s_axis_tready never rose after reset");
      end
    end

    repeat (64) @(posedge clk);
    running = 1'b1;
    repeat (400) @(posedge clk);

    // CONTROL read through the register port
    @(posedge reg_clk);
    #1000;
    reg_we = 1'b0;
    reg_addr = 8'h00;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge reg_clk);
      #100;
      waited++;
      if (waited > 200) begin
        finish_run("no reg_ack for a CONTROL read");
      end
    end
    if (reg_rdata !== 32'h0 || reg_err !== 1'b0) begin
      failures++;
      $display("xcheck: CONTROL read gave reg_rdata %h reg_err %b", reg_rdata, reg_err);
    end
    @(posedge reg_clk);
    #1000;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      #100;
      waited++;
      if (waited > 200) begin
        finish_run("reg_ack stayed high after the request fell");
      end
    end
    repeat (100) @(posedge clk);

    finish_run("");
  end

endmodule
