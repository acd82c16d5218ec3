// Batch monitor for the testbench top: core edges and times of each batch, from the ports alone
module batch_window (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        vis_valid,
  input logic        vis_ready,
  input logic        pred_valid,
  input logic        cfg_clk,
  input logic        cfg_req,
  input logic        cfg_we,
  input logic [11:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic        cfg_ack,
  input logic        cfg_err
);

  timeunit 1ns;
  timeprecision 1ps;

  import aq_tb_model::ADDR_START;

  // Edges are counted as the bench counts them, from the first rising edge on, and the ports are
  // read before the edge takes effect, as the bench's own monitor reads them.
  longint core_edge = 0;
  longint record_edges [$];
  realtime record_times [$];
  longint output_edges [$];
  realtime output_times [$];

  always @(posedge core_clk) begin
    core_edge++;
    if (core_rst_n === 1'b1 && vis_valid === 1'b1 && vis_ready === 1'b1) begin
      record_edges.push_back(core_edge);
      record_times.push_back($realtime);
    end
    if (core_rst_n === 1'b1 && pred_valid === 1'b1) begin
      output_edges.push_back(core_edge);
      output_times.push_back($realtime);
    end
  end

  // performed START writes: batch length and facet count
  int lengths [$];
  int facets [$];

  always @(posedge cfg_clk) begin
    if (cfg_ack === 1'b1 && cfg_req === 1'b1 && cfg_we === 1'b1 && cfg_addr === ADDR_START && cfg_err === 1'b0) begin
      lengths.push_back(int'(cfg_wdata[8:0]) + 1);
      facets.push_back(int'(cfg_wdata[21:16]) + 1);
    end
  end

  final begin
    int first;
    int last;
    int missing;
    first = 0;
    missing = 0;
    $display("BATCH core edges %0d, records taken %0d, outputs %0d, batches started %0d, run ends at %.3f ns",
             core_edge, record_edges.size(), output_edges.size(), lengths.size(), $realtime);
    foreach (lengths[b]) begin
      last = first + lengths[b] - 1;
      if (last >= record_edges.size() || last >= output_edges.size()) begin
        $display("BATCH %0d: %0d records from record %0d, not all taken or not all output", b + 1, lengths[b], first);
        missing++;
      end else begin
        $display("BATCH %0d: %0d records, %0d facets; records at edges %0d to %0d (%.3f to %.3f ns), outputs at edges %0d to %0d (%.3f to %.3f ns)",
                 b + 1, lengths[b], facets[b], record_edges[first], record_edges[last], record_times[first],
                 record_times[last], output_edges[first], output_edges[last], output_times[first], output_times[last]);
      end
      first = last + 1;
    end

    // The window of the first two batches runs from the edge that takes the first record of the
    // first batch to the edge that takes the last output of the second.
    if (lengths.size() >= 2 && missing == 0) begin
      last = lengths[0] + lengths[1] - 1;
      $display("BATCH window from_ns %.3f to_ns %.3f, core edges %0d to %0d, %0d cycles", record_times[0],
               output_times[last], record_edges[0], output_edges[last], output_edges[last] - record_edges[0]);
      $display("BATCH cycles_per_visibility_facet %.4f",
               real'(output_edges[lengths[0]] - output_edges[0]) / real'(lengths[0] * facets[0]));
    end else begin
      $display("BATCH window not found");
    end
  end

endmodule

bind aquifer_dgr_tb batch_window batch_window (
  .core_clk  (core_clk),
  .core_rst_n(core_rst_n),
  .vis_valid (vis_valid),
  .vis_ready (vis_ready),
  .pred_valid(pred_valid),
  .cfg_clk   (cfg_clk),
  .cfg_req   (cfg_req),
  .cfg_we    (cfg_we),
  .cfg_addr  (cfg_addr),
  .cfg_wdata (cfg_wdata),
  .cfg_ack   (cfg_ack),
  .cfg_err   (cfg_err)
);
