# the planned outline with its memories and one pin of each side; the level-0
# store is mirrored north to south (MX), which the plan does not allow
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vgc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 270432 169020 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4968 BY 1 STEP 54 0 ;
ROW ROW_617 asap7sc7p5t 1080 167670 FS DO 4968 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_column_accumulators fakeram7_128x64 + FIXED ( 18576 73728 ) N ;
    - u_kernel0 fakeram_256x128 + FIXED ( 75600 1104 ) N ;
    - u_kernel1 fakeram_256x128 + FIXED ( 92320 1104 ) FN ;
    - u_kernel2 fakeram_256x128 + FIXED ( 127008 1104 ) N ;
    - u_kernel3 fakeram_256x128 + FIXED ( 143728 1104 ) FN ;
    - u_level0_store fakeram7_2048x39 + FIXED ( 37314 1104 ) FS ;
    - u_pyramid_store fakeram7_2048x39 + FIXED ( 178416 1104 ) N ;
    - u_glare_map fakeram7_2048x39 + FIXED ( 198746 1104 ) FN ;
    - u_row_cache fakeram7_128x64 + FIXED ( 235872 73728 ) N ;
END COMPONENTS
PINS 5 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 84300 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 270390 86892 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 117084 168978 ) N ;
    - s_axil_awvalid + NET s_axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 131628 168978 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 230796 42 ) N ;
END PINS
NETS 5 ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) + USE SIGNAL ;
    - m_axis_tvalid ( PIN m_axis_tvalid ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) + USE SIGNAL ;
    - s_axil_awvalid ( PIN s_axil_awvalid ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
