// Sample buffer macros with their request and per-consumer read-data registers.
module acq_buffer_port (
  input  logic         clk,
  input  logic         ing_wr_en,
  input  logic [1:0]   ing_wr_buf,
  input  logic [7:0]   ing_wr_addr,
  input  logic [127:0] ing_wr_data,
  input  logic         cor_rd_en,
  input  logic [1:0]   cor_rd_buf,
  input  logic [7:0]   cor_rd_addr,
  output logic [127:0] cor_rd_data,
  input  logic         pil_rd_en,
  input  logic [1:0]   pil_rd_buf,
  input  logic [7:0]   pil_rd_addr,
  output logic [127:0] pil_rd_data,
  input  logic         egr_rd_en,
  input  logic [1:0]   egr_rd_buf,
  input  logic [7:0]   egr_rd_addr,
  output logic [127:0] egr_rd_data
);

  logic [3:0][127:0] buffer_rdata;
  logic [1:0]        cor_select_q1;
  logic [1:0]        cor_select_q2;
  logic [1:0]        pil_select_q1;
  logic [1:0]        pil_select_q2;
  logic [1:0]        egr_select_q1;
  logic [1:0]        egr_select_q2;

  // BUFFERS AND REQUEST REGISTERS
  // The scheduler gives each buffer at most one user a cycle, so the address
  // multiplexer is a plain AND-OR of the requests aimed at this buffer.
  for (genvar b = 0; b < 4; b++) begin : g_buffer
    logic         write_hit;
    logic         cor_hit;
    logic         pil_hit;
    logic         egr_hit;
    logic         request_ce;
    logic         request_we;
    logic [7:0]   request_addr;
    logic [127:0] request_wdata;

    assign write_hit = ing_wr_en & (ing_wr_buf == 2'(b));
    assign cor_hit = cor_rd_en & (cor_rd_buf == 2'(b));
    assign pil_hit = pil_rd_en & (pil_rd_buf == 2'(b));
    assign egr_hit = egr_rd_en & (egr_rd_buf == 2'(b));

    always_ff @(posedge clk) begin
      request_ce <= write_hit | cor_hit | pil_hit | egr_hit;
      request_we <= write_hit;
      request_addr <= ({8{write_hit}} & ing_wr_addr) | ({8{cor_hit}} & cor_rd_addr) | ({8{pil_hit}} & pil_rd_addr) | ({8{egr_hit}} & egr_rd_addr);
    end

    always_ff @(posedge clk) begin
      if (write_hit) begin
        request_wdata <= ing_wr_data;
      end
    end

    acq_buffer_ram u_ram (
      .clk   (clk),
      .ce    (request_ce),
      .we    (request_we),
      .addr  (request_addr),
      .wdata (request_wdata),
      .rdata (buffer_rdata[b])
    );
  end

  // READ SELECT PIPELINE
  always_ff @(posedge clk) begin
    cor_select_q1 <= cor_rd_buf;
    cor_select_q2 <= cor_select_q1;
    pil_select_q1 <= pil_rd_buf;
    pil_select_q2 <= pil_select_q1;
    egr_select_q1 <= egr_rd_buf;
    egr_select_q2 <= egr_select_q1;
  end

  // READ DATA REGISTERS
  always_ff @(posedge clk) begin
    cor_rd_data <= buffer_rdata[cor_select_q2];
    pil_rd_data <= buffer_rdata[pil_select_q2];
    egr_rd_data <= buffer_rdata[egr_select_q2];
  end

endmodule
