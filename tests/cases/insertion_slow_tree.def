VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN insertion_slow_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
- core_delay0 HB4xp67_ASAP7_75t_L + PLACED ( 540 0 ) N ;
- core_delay1 HB4xp67_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
- core_delay2 HB4xp67_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
- core_delay3 HB4xp67_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
- core_delay4 HB4xp67_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
- core_delay5 HB4xp67_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
- core_delay6 HB4xp67_ASAP7_75t_L + PLACED ( 3780 0 ) N ;
- core_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
- core_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 4320 270 ) FS ;
- axil_buffer BUFx4_ASAP7_75t_L + PLACED ( 540 540 ) N ;
- axil_flop SDFHx1_ASAP7_75t_L + PLACED ( 1620 540 ) N ;
END COMPONENTS
PINS 2 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 0 ) ( 36 72 ) + PLACED ( 36 100 ) N ;
- axil_clk + NET axil_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 0 ) ( 36 72 ) + PLACED ( 36 600 ) N ;
END PINS
NETS 10 ;
- core_clk ( PIN core_clk ) ( core_delay0 A ) + USE SIGNAL ;
- core_clk_1 ( core_delay0 Y ) ( core_delay1 A ) + USE SIGNAL ;
- core_clk_2 ( core_delay1 Y ) ( core_delay2 A ) + USE SIGNAL ;
- core_clk_3 ( core_delay2 Y ) ( core_delay3 A ) + USE SIGNAL ;
- core_clk_4 ( core_delay3 Y ) ( core_delay4 A ) + USE SIGNAL ;
- core_clk_5 ( core_delay4 Y ) ( core_delay5 A ) + USE SIGNAL ;
- core_clk_6 ( core_delay5 Y ) ( core_delay6 A ) + USE SIGNAL ;
- core_clk_leaf ( core_delay6 Y ) ( core_flop0 CLK ) ( core_flop1 CLK ) + USE SIGNAL ;
- axil_clk ( PIN axil_clk ) ( axil_buffer A ) + USE SIGNAL ;
- axil_clk_leaf ( axil_buffer Y ) ( axil_flop CLK ) + USE SIGNAL ;
END NETS
END DESIGN
