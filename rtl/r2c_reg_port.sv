module r2c_reg_port (
  input  logic        clk,
  input  logic        rst,

  // register port pins
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic        reg_irq,

  // four-phase crossing to core_clk: flag and held request out
  output logic        request_flag,
  output logic        request_write,
  output logic [7:0]  request_addr,
  output logic [31:0] request_wdata,

  // acknowledge flag and held response in, from core_clk flops
  input  logic        acknowledge_flag,
  input  logic [31:0] response_rdata,
  input  logic        response_err,
  input  logic        irq_level
);

  // synchronisers
  logic acknowledge_seen;
  logic irq_seen;

  r2c_sync u_acknowledge_sync (
    .clk (clk),
    .rst (rst),
    .d   (acknowledge_flag),
    .q   (acknowledge_seen)
  );

  r2c_sync u_irq_sync (
    .clk (clk),
    .rst (rst),
    .d   (irq_level),
    .q   (irq_seen)
  );

  // handshake
  logic transfer_start;
  logic transfer_end;

  // keep the port busy during reg_ack, because a core reset can cut the
  // acknowledge short and leave the synchronised flag low while the requester
  // still holds reg_req
  assign transfer_start = reg_req & ~request_flag & ~acknowledge_seen & ~reg_ack;
  assign transfer_end = request_flag & acknowledge_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_flag <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_err <= 1'b0;
      reg_irq <= 1'b0;
    end else begin
      request_flag <= transfer_start | request_flag & ~acknowledge_seen;
      reg_ack <= transfer_end;
      reg_irq <= irq_seen;
      if (transfer_end) begin
        reg_rdata <= response_rdata;
        reg_err <= response_err;
      end
    end
  end

  // held request, no reset so that a reset here cannot change what core_clk samples
  always_ff @(posedge clk) begin
    if (transfer_start) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

endmodule
