# the derivative's outline with its memories and one pin of each side, and
# no cells; scripts/checks.mk adds the cells of the case it grows from this
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vgc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 247968 173070 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4552 BY 1 STEP 54 0 ;
ROW ROW_632 asap7sc7p5t 1080 171720 N DO 4552 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_column_accumulators fakeram7_128x64 + FIXED ( 12366 75888 ) N ;
    - u_kernel0 fakeram_256x128 + FIXED ( 61452 1104 ) N ;
    - u_kernel1 fakeram_256x128 + FIXED ( 78172 1104 ) FN ;
    - u_kernel2 fakeram_256x128 + FIXED ( 124794 1104 ) N ;
    - u_kernel3 fakeram_256x128 + FIXED ( 141514 1104 ) FN ;
    - u_level0_store fakeram7_2048x39 + FIXED ( 31104 1104 ) FN ;
    - u_pyramid_store fakeram7_2048x39 + FIXED ( 168210 1104 ) N ;
    - u_glare_map fakeram7_2048x39 + FIXED ( 188540 1104 ) FN ;
    - u_row_cache fakeram7_128x64 + FIXED ( 219510 75888 ) N ;
END COMPONENTS
PINS 5 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 126828 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 247926 144876 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 112716 173028 ) N ;
    - s_axil_awvalid + NET s_axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 96540 173028 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 236556 42 ) N ;
END PINS
NETS 5 ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) + USE SIGNAL ;
    - m_axis_tvalid ( PIN m_axis_tvalid ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) + USE SIGNAL ;
    - s_axil_awvalid ( PIN s_axil_awvalid ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
