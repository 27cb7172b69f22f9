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
COMPONENTS 10 ;
    - u_regfile fakeregfile_128x64 + FIXED ( 5000 6000 ) W ;
    - plain_q DFFHQNx1_ASAP7_75t_R + PLACED ( 20034 2160 ) N ;
    - scan_q SDFHx1_ASAP7_75t_R + PLACED ( 25002 2160 ) N ;
    - near_buf BUFx2_ASAP7_75t_R + PLACED ( 10022 5400 ) N ;
    - u_stack_west fakeregfile_128x64 + FIXED ( 50000 6000 ) FN ;
    - u_stack_east fakeregfile_128x64 + FIXED ( 61000 6000 ) N ;
    - core_first SDFHx1_ASAP7_75t_R + PLACED ( 21006 2700 ) N ;
    - apb_last SDFHx1_ASAP7_75t_R + PLACED ( 23004 2700 ) N ;
    - core_tail SDFHx1_ASAP7_75t_R + PLACED ( 27000 2700 ) N ;
    - u_request_sync.stage_first DFFHQNx1_ASAP7_75t_R + PLACED ( 30024 2700 ) N ;
END COMPONENTS
PINS 8 ;
    - src_arvalid + NET src_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 20000 44850 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 20016 44850 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 20016 150 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 21000 150 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 22008 150 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 23016 150 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 24024 150 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 25032 150 ) N ;
END PINS
NETS 10 ;
    - src_arvalid ( PIN src_arvalid ) ( plain_q QN ) ;
    - clk_core ( PIN clk_core ) ( plain_q CLK ) ( scan_q CLK ) ( core_first CLK ) ( core_tail CLK )
      ( u_request_sync.stage_first CLK ) ;
    - scan_en ( PIN scan_en ) ( near_buf A ) ( core_first SE ) ( apb_last SE ) ( core_tail SE )
      + ROUTED M8 ( 10100 20000 ) ( 20016 * ) ;
    - pclk ( PIN pclk ) ( apb_last CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_first SI ) ;
    - chain0_link ( core_first QN ) ( apb_last SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( apb_last QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( core_tail SI ) ;
    - chain1_link ( core_tail QN ) ( u_request_sync.stage_first D ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_request_sync.stage_first QN ) ;
END NETS
END DESIGN
