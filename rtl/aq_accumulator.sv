// Accumulation buffer and output register.
// Every visibility of a batch has a running sum {Q, I} in entry i, held in bank i[0] at address
// i[8:1]. A later facet reads the entry at E41 and adds its term with saturation at E43. The sum
// is written back at E44, or on the last facet loaded into the output register instead.
// The buffer word and the sum are on clock gates, open in the cycle in which the valid marker
// stands at their input: every use of them (bank write, output register) follows a valid one.
// valid_e40 and valid_e41 also open the rotator's last stages.
module aq_accumulator (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        valid_e39,
  input  logic        first_e39,
  input  logic        last_e39,
  input  logic [8:0]  index_e39,
  input  logic [31:0] term_i_e42,
  input  logic [31:0] term_q_e42,
  output logic        valid_e40,
  output logic        valid_e41,
  output logic        pred_valid,
  output logic [63:0] pred_data
);

  // sat(a + b, 32)
  function automatic logic [31:0] add_saturated(logic [31:0] a, logic [31:0] b);
    logic [32:0] sum;
    sum = {a[31], a} + {b[31], b};
    if (sum[32] != sum[31]) begin
      add_saturated = {sum[32], {31{!sum[32]}}};
    end else begin
      add_saturated = sum[31:0];
    end
  endfunction

  // markers
  logic       valid_e42;
  logic       first_e40;
  logic       last_e40;
  logic       last_e41;
  logic       last_e42;
  logic [8:0] index_e40;
  logic [8:0] index_e41;
  logic [8:0] index_e42;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_e40 <= 1'b0;
      valid_e41 <= 1'b0;
      valid_e42 <= 1'b0;
      first_e40 <= 1'b0;
      last_e40 <= 1'b0;
      last_e41 <= 1'b0;
      last_e42 <= 1'b0;
    end else begin
      valid_e40 <= valid_e39;
      valid_e41 <= valid_e40;
      valid_e42 <= valid_e41;
      first_e40 <= first_e39;
      last_e40 <= last_e39;
      last_e41 <= last_e40;
      last_e42 <= last_e41;
    end
  end

  always_ff @(posedge clk) begin
    index_e40 <= index_e39;
    index_e41 <= index_e40;
    index_e42 <= index_e41;
  end

  // bank ports
  // A read is set up at E40 and a write at E43. Entries alternate banks from one visibility to
  // the next, and a pass starts its reads only after the last write of the pass before, so a bank
  // never gets both in one cycle.
  logic [1:0] read_bank;
  logic [1:0] write_bank;
  logic [1:0] enable;
  logic [1:0] write;
  logic [7:0] address [2];

  assign read_bank[0] = valid_e39 && !first_e39 && !index_e39[0];
  assign read_bank[1] = valid_e39 && !first_e39 && index_e39[0];
  assign write_bank[0] = valid_e42 && !last_e42 && !index_e42[0];
  assign write_bank[1] = valid_e42 && !last_e42 && index_e42[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 2'b00;
      write <= 2'b00;
    end else begin
      enable <= read_bank | write_bank;
      write <= write_bank;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      address[bank] <= write_bank[bank] ? index_e42[8:1] : index_e39[8:1];
    end
  end

  // banks
  logic [63:0] total_e43;
  logic [63:0] read_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    aq_sram_256x64 memory (
      .clk        (clk),
      .test_enable(test_enable),
      .enable     (enable[bank]),
      .write      (write[bank]),
      .address    (address[bank]),
      .write_data (total_e43),
      .read_data  (read_data[bank])
    );
  end

  // Bank selects for the capture, one copy for each quarter of the word. Both are low on the first
  // facet, so the captured word is zero and the term passes unchanged.
  // Packed, so that each bit keeps one name from the RTL to the netlist.
  (* keep *) logic [1:0][3:0] take_e41;

  always_ff @(posedge clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (rst) begin
        take_e41[0][quarter] <= 1'b0;
        take_e41[1][quarter] <= 1'b0;
      end else begin
        take_e41[0][quarter] <= valid_e40 && !first_e40 && !index_e40[0];
        take_e41[1][quarter] <= valid_e40 && !first_e40 && index_e40[0];
      end
    end
  end

  // buffer word
  logic [63:0] buffer_e42;
  logic        buffer_clk;
  logic        total_clk;

  aq_clock_gate buffer_gate (
    .clk        (clk),
    .enable     (valid_e41),
    .test_enable(test_enable),
    .gated_clk  (buffer_clk)
  );

  aq_clock_gate total_gate (
    .clk        (clk),
    .enable     (valid_e42),
    .test_enable(test_enable),
    .gated_clk  (total_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      buffer_e42[16*quarter+:16] <= (read_data[0][16*quarter+:16] & {16{take_e41[0][quarter]}})
                                  | (read_data[1][16*quarter+:16] & {16{take_e41[1][quarter]}});
    end
  end

  // saturating add
  always_ff @(posedge total_clk) begin
    total_e43[31:0] <= add_saturated(buffer_e42[31:0], term_i_e42);
    total_e43[63:32] <= add_saturated(buffer_e42[63:32], term_q_e42);
  end

  // output register
  // The data word is cleared with the reset too, because it must be zero whenever pred_valid is low.
  logic            output_e43;
  (* keep *) logic output_copy_e43 [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      output_e43 <= 1'b0;
      output_copy_e43[0] <= 1'b0;
      output_copy_e43[1] <= 1'b0;
      pred_valid <= 1'b0;
    end else begin
      output_e43 <= valid_e42 && last_e42;
      output_copy_e43[0] <= valid_e42 && last_e42;
      output_copy_e43[1] <= valid_e42 && last_e42;
      pred_valid <= output_e43;
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (rst || !output_copy_e43[half]) begin
        pred_data[32*half+:32] <= 32'd0;
      end else begin
        pred_data[32*half+:32] <= total_e43[32*half+:32];
      end
    end
  end

endmodule
