VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19980 1620 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_R + PLACED ( 9990 0 ) N ;
    - cg0 ICGx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - se_buf BUFx2_ASAP7_75t_R + PLACED ( 9990 270 ) FS ;
    - reg0\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - reg1 SDFHx1_ASAP7_75t_R + PLACED ( 17280 1080 ) N ;
    - hold0 HB1xp67_ASAP7_75t_R + PLACED ( 8100 540 ) N ;
    - g_nand NAND2x1_ASAP7_75t_R + PLACED ( 10800 1350 ) FS ;
    - g_inv INVx2_ASAP7_75t_R + PLACED ( 18900 270 ) FS ;
    - out_buf BUFx2_ASAP7_75t_R + PLACED ( 19440 540 ) N ;
    - spare_00_00_buf0 BUFx2_ASAP7_75t_R + FIXED ( 3456 810 ) FS ;
    - spare_00_00_clock_gate0 ICGx1_ASAP7_75t_R + FIXED ( 2160 810 ) FS ;
    - spare_00_00_flop0 SDFHx1_ASAP7_75t_R + FIXED ( 2160 540 ) N ;
    - spare_00_00_inv0 INVx2_ASAP7_75t_R + FIXED ( 3942 540 ) N ;
    - spare_00_00_inv1 INVx2_ASAP7_75t_R + FIXED ( 3186 810 ) FS ;
    - spare_00_00_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 3564 540 ) N ;
    - spare_00_00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 3780 810 ) FS ;
    - spare_00_00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 4212 540 ) N ;
    - spare_01_00_buf0 BUFx2_ASAP7_75t_R + FIXED ( 14256 810 ) FS ;
    - spare_01_00_clock_gate0 ICGx1_ASAP7_75t_R + FIXED ( 12960 810 ) FS ;
    - spare_01_00_flop0 SDFHx1_ASAP7_75t_R + FIXED ( 12960 540 ) N ;
    - spare_01_00_inv0 INVx2_ASAP7_75t_R + FIXED ( 14742 540 ) N ;
    - spare_01_00_inv1 INVx2_ASAP7_75t_R + FIXED ( 13986 810 ) FS ;
    - spare_01_00_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 14364 540 ) N ;
    - spare_01_00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 14580 810 ) FS ;
    - spare_01_00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 15012 540 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -24 0 ) ( 24 48 ) + FIXED ( 4000 1620 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 0 ) ( 24 48 ) + FIXED ( 6000 1620 ) S ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 0 ) ( 24 48 ) + FIXED ( 8000 1620 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 0 ) ( 24 48 ) + FIXED ( 10000 1620 ) S ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 0 ) ( 24 48 ) + FIXED ( 12000 1620 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 0 ) ( 24 48 ) + FIXED ( 14000 1620 ) S ;
END PINS
NETS 20 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( se_buf A ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( cg0 ENA ) ( reg0\[0\] D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( reg0\[0\] SI ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( spare_00_00_inv1 Y ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( out_buf Y ) + USE SIGNAL ;
    - clknet_0 ( clkbuf_0_core_clk Y ) ( cg0 CLK ) ( reg1 CLK ) ( spare_00_00_flop0 CLK ) ( spare_01_00_flop0 CLK ) + USE CLOCK ;
    - se_net ( cg0 SE ) ( se_buf Y ) ( reg0\[0\] SE ) ( reg1 SE ) ( spare_00_00_flop0 SE ) ( spare_01_00_flop0 SE ) + USE SIGNAL ;
    - gclk_0 ( cg0 GCLK ) ( reg0\[0\] CLK ) + USE CLOCK ;
    - reg0_qn ( reg0\[0\] QN ) ( hold0 A ) ( g_nand A ) + USE SIGNAL ;
    - chain_0 ( hold0 Y ) ( spare_00_00_flop0 SI ) + USE SIGNAL ;
    - reg1_qn ( reg1 QN ) ( g_nand B ) ( spare_01_00_flop0 SI ) + USE SIGNAL ;
    - logic_n ( reg1 D ) ( g_nand Y ) ( g_inv A ) ( spare_00_00_inv0 A ) + USE SIGNAL ;
    - spare_00_00_flop0_scan ( reg1 SI ) ( spare_00_00_flop0 QN ) + USE SIGNAL ;
    - spare_01_00_flop0_scan ( out_buf A ) ( spare_01_00_flop0 QN ) + USE SIGNAL ;
    - spare_00_00_lo ( spare_00_00_flop0 D ) ( spare_00_00_clock_gate0 CLK ) ( spare_00_00_clock_gate0 ENA ) ( spare_00_00_clock_gate0 SE ) ( spare_00_00_nand0 A ) ( spare_00_00_nand0 B ) ( spare_00_00_buf0 A ) ( spare_00_00_tielo L ) + USE SIGNAL ;
    - eco_n0 ( spare_00_00_inv0 Y ) ( spare_00_00_inv1 A ) + USE SIGNAL ;
    - spare_00_00_hi ( spare_00_00_tiehi H ) + USE SIGNAL ;
    - spare_01_00_lo ( spare_01_00_flop0 D ) ( spare_01_00_clock_gate0 CLK ) ( spare_01_00_clock_gate0 ENA ) ( spare_01_00_clock_gate0 SE ) ( spare_01_00_nand0 A ) ( spare_01_00_nand0 B ) ( spare_01_00_inv0 A ) ( spare_01_00_inv1 A ) ( spare_01_00_buf0 A ) ( spare_01_00_tielo L ) + USE SIGNAL ;
    - spare_01_00_hi ( spare_01_00_tiehi H ) + USE SIGNAL ;
END NETS
END DESIGN
