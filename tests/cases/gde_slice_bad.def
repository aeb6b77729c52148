VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gde_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 66690 139320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1195 BY 1 STEP 54 0 ;
ROW ROW_507 asap7sc7p5t 1080 137970 N DO 1195 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_fd.u_sine_table.u_macro fakeram7_256x32 + FIXED ( 1080 96192 ) N ;
    - u_td.u_delay_line.u_macro fakeregfile_128x64 + FIXED ( 57250 1104 ) N ;
    - u_fd.s1_valid\$_SDFF_PN0_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 100000 ) N ;
    - u_fd.s2_valid\$_SDFF_PN0_ SDFHx1_ASAP7_75t_L + PLACED ( 30000 60000 ) N ;
    - u_td.s1_valid\$_SDFF_PN0_ SDFHx1_ASAP7_75t_L + PLACED ( 40000 60000 ) N ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 30000 1350 ) N ;
END COMPONENTS
PINS 6 ;
    - fh_valid + NET fh_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 30012 139236 ) S ;
    - dfe_clk + NET dfe_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 32012 84 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 34012 84 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 36012 84 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 38012 84 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -60 0 ) ( 60 139320 )
        + FIXED ( 10000 0 ) N ;
END PINS
NETS 5 ;
    - dfe_clk ( PIN dfe_clk ) ( u_fd.s1_valid\$_SDFF_PN0_ CLK ) ( u_fd.s2_valid\$_SDFF_PN0_ CLK ) ( u_td.s1_valid\$_SDFF_PN0_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_fd.s1_valid\$_SDFF_PN0_ SE ) ( u_fd.s2_valid\$_SDFF_PN0_ SE ) ( u_td.s1_valid\$_SDFF_PN0_ SE ) ( input1 A ) ( u_fd.u_sine_table.u_macro ce_in ) ( u_td.u_delay_line.u_macro ren_in ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_fd.s1_valid\$_SDFF_PN0_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_fd.s1_valid\$_SDFF_PN0_ QN ) + USE SIGNAL ;
    - fh_valid ( PIN fh_valid ) ( input1 Y ) + USE SIGNAL ;
END NETS
END DESIGN
