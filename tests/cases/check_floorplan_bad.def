VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN csb_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - lanes\[0\].u_sram.u_macro fakeregfile_128x64 + PLACED ( 1000 2000 ) N ;
    - first_flop SDFHx1_ASAP7_75t_L + PLACED ( 20000 540 ) N ;
    - second_flop SDFHx1_ASAP7_75t_L + PLACED ( 25000 810 ) FS ;
    - near_macro INVx1_ASAP7_75t_L + PLACED ( 10000 2430 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 20000 0 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 24 12 )
        + PLACED ( 0 45000 ) N ;
    - in0_valid + NET in0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -24 ) ( 12 0 )
        + PLACED ( 30000 60000 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( 0 -12 ) ( 24 12 )
        + PLACED ( 0 30000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 24 12 )
        + PLACED ( 0 40000 ) N ;
    - scan_out[0] + NET chain_end + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 24 12 )
        + PLACED ( 0 41000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( first_flop CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( second_flop CLK ) + USE SIGNAL ;
    - in0_valid ( PIN in0_valid ) ( near_macro A ) + USE SIGNAL ;
    - ring_in_valid ( PIN ring_in_valid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SI ) + USE SIGNAL ;
    - chain_middle ( first_flop QN ) ( second_flop SI ) + USE SIGNAL ;
    - chain_end ( second_flop QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
