# ============================================================================
# scan_enable_bad.def  Scan flops with one SCE gated by another signal
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_enable_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 66240 32640 ) ;
ROW ROW_0 unithd 10120 10880 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 16320 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 10120 19040 FS DO 100 BY 1 STEP 460 0 ;
COMPONENTS 9 ;
    - direct_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 10120 10880 ) N ;
    - buffered_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 19780 10880 ) N ;
    - inverted_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 29440 10880 ) N ;
    - gated_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 10120 13600 ) FS ;
    - clock_gate sky130_fd_sc_hd__sdlclkp_1 + PLACED ( 19780 13600 ) FS ;
    - enable_buffer sky130_fd_sc_hd__buf_2 + PLACED ( 10120 16320 ) N ;
    - enable_invert_0 sky130_fd_sc_hd__inv_2 + PLACED ( 12880 16320 ) N ;
    - enable_invert_1 sky130_fd_sc_hd__inv_2 + PLACED ( 14720 16320 ) N ;
    - enable_and sky130_fd_sc_hd__and2_1 + PLACED ( 16560 16320 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - load + NET load + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 13 ;
    - core_clk ( PIN core_clk ) ( direct_flop CLK ) ( buffered_flop CLK ) ( inverted_flop CLK ) ( clock_gate CLK ) + USE SIGNAL ;
    - gated_clock ( clock_gate GCLK ) ( gated_flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( direct_flop SCE ) ( clock_gate SCE ) ( enable_buffer A ) ( enable_invert_0 A ) ( enable_and A ) + USE SIGNAL ;
    - scan_en_buffered ( enable_buffer X ) ( buffered_flop SCE ) + USE SIGNAL ;
    - scan_en_low ( enable_invert_0 Y ) ( enable_invert_1 A ) + USE SIGNAL ;
    - scan_en_high ( enable_invert_1 Y ) ( inverted_flop SCE ) + USE SIGNAL ;
    - load ( PIN load ) ( enable_and B ) ( clock_gate GATE ) ( direct_flop D ) ( buffered_flop D ) ( inverted_flop D ) ( gated_flop D ) + USE SIGNAL ;
    - scan_en_gated ( enable_and X ) ( gated_flop SCE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( direct_flop SCD ) + USE SIGNAL ;
    - link_0 ( direct_flop Q ) ( buffered_flop SCD ) + USE SIGNAL ;
    - link_1 ( buffered_flop Q ) ( inverted_flop SCD ) + USE SIGNAL ;
    - link_2 ( inverted_flop Q ) ( gated_flop SCD ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( gated_flop Q ) + USE SIGNAL ;
END NETS
END DESIGN
