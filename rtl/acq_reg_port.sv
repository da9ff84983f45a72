// Register-clock side of the four-phase register port.
module acq_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,
  output logic        req_level,
  output logic        hold_we,
  output logic [7:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        ack_level_async,
  input  logic [31:0] rdata_hold,
  input  logic        err_hold
);

  logic request_in;
  logic ack_sync;
  logic take_request;
  logic complete;
  logic abandoned;                // master dropped reg_req before its acknowledge
  logic request_dropped;          // reg_req seen low since the last request taken

  // REQUEST PIN
  always_ff @(posedge reg_clk) begin
    request_in <= reg_req;
  end

  // ACKNOWLEDGE SYNCHRONIZER
  acq_sync u_ack_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (ack_level_async),
    .q   (ack_sync)
  );

  // A request is taken only once the compute side has dropped the previous
  // acknowledge. After a register reset this relies on the reset outlasting
  // the few compute cycles that ack_level needs to fall.
  assign take_request = !reg_rst & request_in & request_dropped & !req_level & !reg_ack & !ack_sync;
  assign complete = req_level & ack_sync;

  // HOLDING REGISTERS
  // These are the first flops after the pins. The master keeps the pins
  // stable while reg_req is high, so loading them one cycle after the
  // request is seen is safe.
  always_ff @(posedge reg_clk) begin
    if (take_request) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // REQUEST RELEASE
  // A register reset clears reg_ack, so a master that holds reg_req through
  // it would have its request taken and performed a second time. The reset
  // therefore clears this flop while reg_req is high, and the port takes a
  // request only once reg_req has been low since the last one taken and
  // since the reset. A low reg_req wins so that a master that lowers it
  // during the reset can raise it in the first cycle after.
  always_ff @(posedge reg_clk) begin
    if (!request_in) begin
      request_dropped <= 1'b1;
    end else if (reg_rst || take_request) begin
      request_dropped <= 1'b0;
    end
  end

  // HANDSHAKE
  // A master that drops reg_req before the acknowledge (its own reset, say)
  // has abandoned the transfer. The compute side still completes it, but its
  // acknowledge is swallowed here, so that a request raised meanwhile is
  // never answered with the abandoned transfer's data.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      if (complete) begin
        abandoned <= 1'b0;
      end else if (req_level && !request_in) begin
        abandoned <= 1'b1;
      end

      if (take_request) begin
        req_level <= 1'b1;
      end else if (complete) begin
        req_level <= 1'b0;
      end

      if (complete && !abandoned && request_in) begin
        reg_ack <= 1'b1;
      end else if (!request_in) begin
        reg_ack <= 1'b0;
      end

      if (complete) begin
        reg_err <= err_hold;
      end
    end
  end

  // READ DATA
  always_ff @(posedge reg_clk) begin
    if (complete) begin
      reg_rdata <= rdata_hold;
    end
  end

endmodule
