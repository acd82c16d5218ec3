// Kernel tables U and V with their register-port access and read capture.
// The kernel phases of a visibility are registered at E2 and become the table addresses at E3,
// so both tables are read at E4. Their words are captured at E5 on a gated clock and then hold
// until the next visibility, at least 4 cycles later, while the weights are formed from them.
module aq_kernel_tables (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        ktab_write_u,
  input  logic        ktab_write_v,
  input  logic [7:0]  ktab_address,
  input  logic [95:0] ktab_data,
  input  logic        ktab_read,
  input  logic        ktab_capture,
  input  logic        valid_e1,
  input  logic [7:0]  phase_u_e1,
  input  logic [7:0]  phase_v_e1,
  input  logic        row_odd_e1,
  output logic        valid_e4,
  output logic        row_odd_e4,
  output logic [95:0] taps_u_e5,
  output logic [95:0] taps_v_e5
);

  logic       valid_e2;
  logic       valid_e3;
  logic [7:0] phase_u_e2;
  logic [7:0] phase_v_e2;
  logic       row_odd_e2;
  logic       row_odd_e3;

  // visibility stages
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_e2 <= 1'b0;
      valid_e3 <= 1'b0;
      valid_e4 <= 1'b0;
    end else begin
      valid_e2 <= valid_e1;
      valid_e3 <= valid_e2;
      valid_e4 <= valid_e3;
    end
  end

  always_ff @(posedge clk) begin
    phase_u_e2 <= phase_u_e1;
    phase_v_e2 <= phase_v_e1;
    row_odd_e2 <= row_odd_e1;
    row_odd_e3 <= row_odd_e2;
    row_odd_e4 <= row_odd_e3;
  end

  // table ports
  // Register-port accesses are refused while a batch runs, so they never meet a
  // visibility. A register-port read reads both tables and captures both words.
  logic       enable_u;
  logic       enable_v;
  logic       write_u;
  logic       write_v;
  logic [7:0] address_u;
  logic [7:0] address_v;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_u <= 1'b0;
      enable_v <= 1'b0;
      write_u <= 1'b0;
      write_v <= 1'b0;
    end else begin
      enable_u <= valid_e2 || ktab_write_u || ktab_read;
      enable_v <= valid_e2 || ktab_write_v || ktab_read;
      write_u <= ktab_write_u;
      write_v <= ktab_write_v;
    end
  end

  always_ff @(posedge clk) begin
    address_u <= ktab_write_u || ktab_read ? ktab_address : phase_u_e2;
    address_v <= ktab_write_v || ktab_read ? ktab_address : phase_v_e2;
  end

  // write word
  logic        write_clk;
  logic [95:0] write_word;

  aq_clock_gate write_gate (
    .clk        (clk),
    .enable     (ktab_write_u || ktab_write_v),
    .test_enable(test_enable),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= ktab_data;
  end

  // tables
  logic [127:0] read_u;
  logic [127:0] read_v;

  aq_sram_256x128 table_u (
    .clk        (clk),
    .test_enable(test_enable),
    .enable     (enable_u),
    .write      (write_u),
    .address    (address_u),
    .write_data ({32'd0, write_word}),
    .read_data  (read_u)
  );

  aq_sram_256x128 table_v (
    .clk        (clk),
    .test_enable(test_enable),
    .enable     (enable_v),
    .write      (write_v),
    .address    (address_v),
    .write_data ({32'd0, write_word}),
    .read_data  (read_v)
  );

  // capture
  logic capture_clk;

  aq_clock_gate capture_gate (
    .clk        (clk),
    .enable     (valid_e4 || ktab_capture),
    .test_enable(test_enable),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    taps_u_e5 <= read_u[95:0];
    taps_v_e5 <= read_v[95:0];
  end

endmodule
