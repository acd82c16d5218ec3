module spare_case (core_clk,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input data_in;
 output data_out;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire clknet_0;
 wire gclk_0;
 wire se_net;
 wire reg0_qn;
 wire chain_0;
 wire reg1_qn;
 wire logic_n;
 wire spare_00_00_flop0_scan;
 wire spare_01_00_flop0_scan;
 wire spare_00_00_lo;
 wire spare_00_00_hi;
 wire spare_01_00_lo;
 wire spare_01_00_hi;
 wire eco_n0;

 BUFx4_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0));
 ICGx1_ASAP7_75t_R cg0 (.CLK(clknet_0),
    .ENA(data_in),
    .SE(se_net),
    .GCLK(gclk_0));
 BUFx2_ASAP7_75t_R se_buf (.A(scan_en),
    .Y(se_net));
 SDFHx1_ASAP7_75t_R \reg0[0]  (.CLK(gclk_0),
    .QN(reg0_qn),
    .D(data_in),
    .SE(se_net),
    .SI(scan_in[0]));
 HB1xp67_ASAP7_75t_R hold0 (.A(reg0_qn),
    .Y(chain_0));
 SDFHx1_ASAP7_75t_R reg1 (.CLK(clknet_0),
    .QN(reg1_qn),
    .D(logic_n),
    .SE(se_net),
    .SI(spare_00_00_flop0_scan));
 NAND2x1_ASAP7_75t_R g_nand (.A(reg0_qn),
    .B(reg1_qn),
    .Y(logic_n));
 INVx2_ASAP7_75t_R g_inv (.A(logic_n));
 BUFx2_ASAP7_75t_R out_buf (.A(spare_01_00_flop0_scan),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R spare_00_00_flop0 (.CLK(clknet_0),
    .QN(spare_00_00_flop0_scan),
    .D(spare_00_00_lo),
    .SE(se_net),
    .SI(chain_0));
 ICGx1_ASAP7_75t_R spare_00_00_clock_gate0 (.CLK(spare_00_00_lo),
    .ENA(spare_00_00_lo),
    .SE(spare_00_00_lo));
 NAND2x1_ASAP7_75t_R spare_00_00_nand0 (.A(spare_00_00_lo),
    .B(spare_00_00_lo));
 INVx2_ASAP7_75t_R spare_00_00_inv0 (.A(logic_n),
    .Y(eco_n0));
 INVx2_ASAP7_75t_R spare_00_00_inv1 (.A(eco_n0),
    .Y(data_out));
 BUFx2_ASAP7_75t_R spare_00_00_buf0 (.A(spare_00_00_lo));
 TIELOx1_ASAP7_75t_R spare_00_00_tielo (.L(spare_00_00_lo));
 TIEHIx1_ASAP7_75t_R spare_00_00_tiehi (.H(spare_00_00_hi));
 SDFHx1_ASAP7_75t_R spare_01_00_flop0 (.CLK(clknet_0),
    .QN(spare_01_00_flop0_scan),
    .D(spare_01_00_lo),
    .SE(se_net),
    .SI(reg1_qn));
 ICGx1_ASAP7_75t_R spare_01_00_clock_gate0 (.CLK(spare_01_00_lo),
    .ENA(spare_01_00_lo),
    .SE(spare_01_00_lo));
 NAND2x1_ASAP7_75t_R spare_01_00_nand0 (.A(spare_01_00_lo),
    .B(spare_01_00_lo));
 INVx2_ASAP7_75t_R spare_01_00_inv0 (.A(spare_01_00_lo));
 INVx2_ASAP7_75t_R \spare_01_00_inv1  (.A(spare_01_00_lo));
 BUFx2_ASAP7_75t_R spare_01_00_buf0 (.A(spare_01_00_lo));
 TIELOx1_ASAP7_75t_R spare_01_00_tielo (.L(spare_01_00_lo));
 TIEHIx1_ASAP7_75t_R spare_01_00_tiehi (.H(spare_01_00_hi));
endmodule
