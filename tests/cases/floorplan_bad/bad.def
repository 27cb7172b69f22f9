VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN occlusion_pme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 45000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 660 BY 1 STEP 54 0 ;
REGIONS 0 ;
END REGIONS
COMPONENTS 6 ;
    - u_regfile fakeregfile_128x64 + FIXED ( 5000 6000 ) W ;
    - plain_q DFFHQNx1_ASAP7_75t_R + PLACED ( 20034 2160 ) N ;
    - scan_q SDFHx1_ASAP7_75t_R + PLACED ( 25002 2160 ) N ;
    - near_buf BUFx2_ASAP7_75t_R + PLACED ( 10022 5400 ) N ;
    - u_stack_west fakeregfile_128x64 + FIXED ( 50000 6000 ) FN ;
    - u_stack_east fakeregfile_128x64 + FIXED ( 61000 6000 ) N ;
END COMPONENTS
PINS 3 ;
    - src_arvalid + NET src_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 20000 44850 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 20016 44850 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 20016 150 ) N ;
END PINS
NETS 3 ;
    - src_arvalid ( PIN src_arvalid ) ( plain_q QN ) ;
    - clk_core ( PIN clk_core ) ( plain_q CLK ) ( scan_q CLK ) ;
    - scan_en ( PIN scan_en ) ( near_buf A )
      + ROUTED M8 ( 10100 20000 ) ( 20016 * ) ;
END NETS
END DESIGN
