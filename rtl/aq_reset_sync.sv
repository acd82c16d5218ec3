// Reset synchronizer, active-low pin to active-high synchronous reset
module aq_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic rst_n_sync;

  aq_sync2 pin_sync (
    .clk     (clk),
    .async_in(rst_n_async),
    .sync_out(rst_n_sync)
  );

  assign rst = !rst_n_sync;

endmodule
