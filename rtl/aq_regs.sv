// Register file on the core side of the register port. The request level is
// synchronized, and the access is performed or refused at the edge where we
// first see it high. A table read is answered four cycles later, once the word
// has been read. The acknowledge, error and read data then hold until the
// request is seen low. These handshake registers ignore the core reset, so an
// answer given before a reset is never lost, and a request seen during reset
// is refused. A request seen while the cfg_clk side is in reset (cfg_rst_n
// synchronized into core_clk) is refused as well: until that side's reset has
// cleared it, the request level is undefined, as at power-up.
module aq_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         test_enable,
  input  logic         req_level,
  input  logic         req_we,
  input  logic [11:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         ack_level,
  output logic [31:0]  ack_rdata,
  output logic         ack_err,
  output logic         start_write,
  output logic [8:0]   start_length_m1,
  output logic [5:0]   start_facets_m1,
  input  logic         sched_running,
  input  logic         sched_queued,
  input  logic         error_record,
  input  logic         error_fill,
  output logic         ftab_write,
  output logic [5:0]   ftab_address,
  output logic [255:0] ftab_data,
  output logic         ftab_read,
  input  logic [255:0] ftab_read_data,
  output logic         ktab_write_u,
  output logic         ktab_write_v,
  output logic [7:0]   ktab_address,
  output logic [95:0]  ktab_data,
  output logic         ktab_read,
  output logic         ktab_capture,
  input  logic [95:0]  ktab_taps_u,
  input  logic [95:0]  ktab_taps_v
);

  logic req_seen;
  logic access;
  logic [2:0] fetch_step;

  // The address and data are not synchronized. They are stable for at least
  // two cycles before the synchronized request rises and are only used with it.
  aq_sync2 req_sync (
    .clk     (clk),
    .async_in(req_level),
    .sync_out(req_seen)
  );

  assign access = req_seen && !ack_level;

  // address decode
  logic is_id;
  logic is_start;
  logic is_status;
  logic is_kernel_u;
  logic is_kernel_v;
  logic is_facet;
  logic is_table;
  logic [2:0] table_part;
  logic last_part;

  assign is_id = req_addr == 12'h000;
  assign is_start = req_addr == 12'h001;
  assign is_status = req_addr == 12'h002;
  assign is_kernel_u = req_addr[11:10] == 2'b01;
  assign is_kernel_v = req_addr[11:10] == 2'b10;
  assign is_facet = req_addr[11:9] == 3'b110;
  assign is_table = is_facet || ((is_kernel_u || is_kernel_v) && req_addr[1:0] != 2'd3);
  assign table_part = is_facet ? req_addr[2:0] : {1'b0, req_addr[1:0]};
  assign last_part = is_facet ? req_addr[2:0] == 3'd7 : req_addr[1:0] == 2'd2;

  // accept or refuse
  logic tables_busy;
  logic table_write_ok;
  logic table_read_ok;
  logic start_write_ok;
  logic status_write_ok;
  logic read_ok;
  logic performed;
  logic commit;

  assign tables_busy = sched_running || sched_queued;
  assign table_write_ok = req_we && is_table && !tables_busy;
  assign table_read_ok = !req_we && is_table && !tables_busy;
  assign start_write_ok = req_we && is_start && !sched_queued;
  assign status_write_ok = req_we && is_status;
  assign read_ok = !req_we && (is_id || is_start || is_status);
  assign performed = !rst && !port_rst
                     && (read_ok || start_write_ok || status_write_ok || table_write_ok || table_read_ok);
  assign commit = access && performed;

  // status
  logic [1:0] marker_errors;
  logic [1:0] marker_clear;
  logic [31:0] status_word;
  logic [31:0] read_value;

  assign marker_clear = commit && status_write_ok ? req_wdata[9:8] : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_errors <= 2'b00;
    end else begin
      marker_errors <= (marker_errors & ~marker_clear) | {error_fill, error_record};
    end
  end

  assign status_word = {22'd0, marker_errors, 6'd0, sched_queued, sched_running};
  assign read_value = is_id ? aq_pkg::ID_VALUE : is_status ? status_word : 32'd0;

  // table read
  // A table read stays accepted while the acknowledge is held back for four
  // cycles. The kernel tables are addressed in the first, read in the second
  // and captured in the third, when the facet table is read, and the fourth
  // loads the answer. A reset in these cycles refuses the read like any access
  // seen in reset, so the answer is still given.
  logic fetch_active;
  logic fetch_hold;
  logic table_answer;
  logic [95:0] kernel_taps;
  logic [31:0] kernel_word;
  logic [31:0] table_word;

  assign fetch_active = commit && table_read_ok;
  assign fetch_hold = fetch_active && fetch_step != 3'd4;
  assign table_answer = fetch_active && fetch_step == 3'd4;

  always_ff @(posedge clk) begin
    fetch_step <= fetch_hold ? fetch_step + 3'd1 : 3'd0;
  end

  assign ktab_read = fetch_step == 3'd1;
  assign ktab_capture = fetch_step == 3'd3;
  assign ftab_read = fetch_step == 3'd3;

  assign kernel_taps = is_kernel_v ? ktab_taps_v : ktab_taps_u;
  assign kernel_word = req_addr[1] ? kernel_taps[95:64] : req_addr[0] ? kernel_taps[63:32] : kernel_taps[31:0];
  assign table_word = is_facet ? ftab_read_data[32*req_addr[2:0]+:32] : kernel_word;

  // answer, held until the request falls
  always_ff @(posedge clk) begin
    ack_level <= req_seen && !fetch_hold;
    if (access) begin
      ack_err <= !performed;
      ack_rdata <= commit && read_ok ? read_value : table_answer ? table_word : 32'd0;
    end
  end

  // start and table strobes
  always_ff @(posedge clk) begin
    start_write <= commit && start_write_ok;
    ktab_write_u <= commit && table_write_ok && is_kernel_u && last_part;
    ktab_write_v <= commit && table_write_ok && is_kernel_v && last_part;
    ftab_write <= commit && table_write_ok && is_facet && last_part;
  end

  always_ff @(posedge clk) begin
    if (commit && start_write_ok) begin
      start_length_m1 <= req_wdata[8:0];
      start_facets_m1 <= req_wdata[21:16];
    end
    if (commit && (table_write_ok || table_read_ok)) begin
      ktab_address <= req_addr[9:2];
      ftab_address <= req_addr[8:3];
    end
  end

  // staging register, one gated word a part
  logic [7:0] staging_load;

  assign staging_load = commit && table_write_ok ? 8'd1 << table_part : 8'd0;

  for (genvar part = 0; part < 8; part++) begin : gen_staging
    logic word_clk;
    logic [31:0] word_value;

    aq_clock_gate clock_gate (
      .clk        (clk),
      .enable     (staging_load[part]),
      .test_enable(test_enable),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_value <= req_wdata;
    end

    assign ftab_data[32*part+:32] = word_value;
  end

  // The last part lands in the staging register at the same edge as its
  // strobe, so both tables take their word straight from it.
  assign ktab_data = ftab_data[95:0];

endmodule
