// Proof for the surviving control mutant of aq_regs.sv:169 (release 1.2): the mutant loads
// ktab_address and ftab_address in every cycle that does not commit a table access, and keeps
// them while one commits. A shadow of that behaviour must equal the design's registers in
// every cycle where the kernel or facet tables take the address, for every sequence of the
// register port's four-phase handshake from a reset of both sides.
module regs_address_shadow #(
  // 1: the register port holds its request words from the rise of the request to the next
  // request, as the design's port does. 0: the words follow the free inputs in every cycle,
  // which breaks the handshake's rule, so the proof must fail (the check's own bad case).
  parameter bit HOLD_WORDS = 1'b1
) (
  input logic clk,
  input logic rst, test_enable,
  input logic cfg_reset,                  // the register port's side in reset
  input logic go,                         // the register port starts a request when idle
  input logic next_we,
  input logic [11:0] next_addr,
  input logic [31:0] next_wdata,
  input logic sched_running, sched_queued, error_record, error_fill,
  input logic [255:0] ftab_read_data,
  input logic [95:0] ktab_taps_u, ktab_taps_v
);
  // The register port at core_clk speed, its fastest: request words are loaded when the request
  // level rises and held until the next request; the level falls once the acknowledge is seen
  // through two flops, and the next request waits until the acknowledge is seen low.
  logic ack_level, ack_err, start_write, ftab_write, ftab_read, ktab_write_u, ktab_write_v, ktab_read, ktab_capture;
  logic [31:0] ack_rdata;
  logic [8:0] start_length_m1;
  logic [5:0] start_facets_m1, ftab_address;
  logic [255:0] ftab_data;
  logic [7:0] ktab_address;
  logic [95:0] ktab_data;
  logic req_level, req_we, ack_stage, ack_seen, port_stage, port_rst;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  always_ff @(posedge clk) begin
    // as in aq_cfg_port: the acknowledge's two flops have no reset
    ack_stage <= ack_level;
    ack_seen <= ack_stage;
    if (cfg_reset) begin
      req_level <= 1'b0;
    end else begin
      if (!HOLD_WORDS) begin
        req_we <= next_we;
        req_addr <= next_addr;
        req_wdata <= next_wdata;
      end
      if (!req_level && !ack_seen && go) begin
        req_level <= 1'b1;
        req_we <= next_we;
        req_addr <= next_addr;
        req_wdata <= next_wdata;
      end else if (req_level && ack_seen) begin
        req_level <= 1'b0;
      end
    end
    // the port's reset reaches the core through two flops, as in the design
    port_stage <= cfg_reset;
    port_rst <= port_stage;
  end

  aq_regs dut (.*);

  // the mutant's address registers
  logic loads;
  assign loads = dut.commit && (dut.table_write_ok || dut.table_read_ok);
  logic [7:0] shadow_k;
  logic [5:0] shadow_f;
  always_ff @(posedge clk) begin
    if (!loads) begin
      shadow_k <= req_addr[9:2];
      shadow_f <= req_addr[8:3];
    end
  end

  // Both sides start in reset, held long enough to flush the synchronizers.
  logic [2:0] reset_cycles = 3'd0;
  always_ff @(posedge clk) begin
    reset_cycles <= !cfg_reset ? 3'd0 : reset_cycles == 3'd6 ? 3'd6 : reset_cycles + 3'd1;
  end
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (cfg_reset && port_stage && port_rst && shadow_k == ktab_address && shadow_f == ftab_address);
    if (!cfg_reset && reset_cycles != 3'd0) assume (reset_cycles == 3'd6);
    // The handshake between requests: with the request low and its acknowledge seen low, no
    // acknowledge or request is still on its way (an invariant, proved with the rest).
    if (started && !cfg_reset && !port_stage && !port_rst && !req_level && !ack_seen)
      assert (!ack_stage && !ack_level && !dut.req_sync.first_stage && !dut.req_seen);
    if (ktab_write_u || ktab_write_v || ktab_read) assert (shadow_k == ktab_address);
    if (ftab_write || ftab_read) assert (shadow_f == ftab_address);
  end
endmodule
