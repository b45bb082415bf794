VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN isar_demod ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 1000000 ) ;
ROW ROW_1 unithd 5060 5440 FS DO 6500 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 5060 500000 N DO 6500 BY 1 STEP 460 0 ;
COMPONENTS 4 ;
    - g_lane\[0\].u_lane.u_buffer.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 100000 580000 ) N ;
    - g_lane\[1\].u_lane.u_select.u_sram.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + PLACED ( 900000 5440 ) N ;
    - g_lane\[0\].u_lane.u_interp.s\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 790000 600000 ) N + REGION band ;
    - g_lane\[0\].u_lane.u_interp._001_ sky130_fd_sc_hd__buf_2 + PLACED ( 1500000 500000 ) N + REGION band ;
END COMPONENTS
PINS 4 ;
    - s_axis_smp_tvalid + NET s_axis_smp_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + PLACED ( 1500000 999500 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + PLACED ( 500 500000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2999600 500000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2999600 520000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 800000 400000 ) ( 900000 430000 ) ;
END BLOCKAGES
REGIONS 1 ;
    - band ( 5060 450000 ) ( 1000000 550000 ) ;
END REGIONS
NETS 3 ;
    - clk ( PIN clk ) ( g_lane\[0\].u_lane.u_interp.s\[0\]$_DFF_PN0_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( g_lane\[0\].u_lane.u_interp.s\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - q0 ( g_lane\[0\].u_lane.u_interp.s\[0\]$_DFF_PN0_ Q ) ( g_lane\[0\].u_lane.u_interp._001_ A ) + USE SIGNAL
      + ROUTED met5 0 ( 790000 600000 ) ( 1500000 * ) ;
END NETS
END DESIGN
