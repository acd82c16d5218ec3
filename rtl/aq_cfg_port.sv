// Register port, cfg_clk side. When the port is idle and cfg_req is high we
// take the request, hold its direction, address and data in registers and raise
// the request level towards the core. The core's answer is captured when the
// synchronized acknowledge rises and shown for one cycle on cfg_ack, the request
// level falls, and the port is idle again once it sees the acknowledge low.
module aq_cfg_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_err,
  output logic        req_level,
  output logic        req_we,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_level,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  logic ack_seen;
  logic take;
  logic answer;

  aq_sync2 ack_sync (
    .clk     (clk),
    .async_in(ack_level),
    .sync_out(ack_seen)
  );

  // A reset leaves the request level low, and the port then waits here for the
  // acknowledge to be seen low, so a stale answer is never taken.
  assign take = !rst && !req_level && !ack_seen && cfg_req;
  assign answer = req_level && ack_seen;

  // request level
  always_ff @(posedge clk) begin
    if (rst) begin
      req_level <= 1'b0;
    end else if (take) begin
      req_level <= 1'b1;
    end else if (answer) begin
      req_level <= 1'b0;
    end
  end

  // request held for the core
  always_ff @(posedge clk) begin
    if (take) begin
      req_we <= cfg_we;
      req_addr <= cfg_addr;
      req_wdata <= cfg_wdata;
    end
  end

  // answer to the host
  always_ff @(posedge clk) begin
    if (rst || !answer) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      cfg_err <= 1'b0;
    end else begin
      cfg_ack <= 1'b1;
      cfg_rdata <= ack_rdata;
      cfg_err <= ack_err;
    end
  end

endmodule
