# the 4K derivative's outline with its memories and one pin of each side; the
# row cache stands 7 um west of the east core edge, not against it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vgc_4k_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 239760 149850 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_546 asap7sc7p5t 1080 148500 N DO 4400 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_core.g_kernel\[0\].u_kernel_memory.u_macro fakeram_256x128 + FIXED ( 61722 1104 ) N ;
    - u_core.g_kernel\[1\].u_kernel_memory.u_macro fakeram_256x128 + FIXED ( 78442 1104 ) FN ;
    - u_core.g_kernel\[2\].u_kernel_memory.u_macro fakeram_256x128 + FIXED ( 120582 1104 ) N ;
    - u_core.g_kernel\[3\].u_kernel_memory.u_macro fakeram_256x128 + FIXED ( 137302 1104 ) FN ;
    - u_core.u_column_memory.u_macro fakeram7_128x64 + FIXED ( 1080 89664 ) FN ;
    - u_core.u_level0_memory.u_bank0 fakeram_256x64 + FIXED ( 27594 1104 ) N ;
    - u_core.u_level0_memory.u_bank1 fakeram_256x64 + FIXED ( 27594 43632 ) N ;
    - u_core.u_map_memory.u_bank0 fakeram_256x64 + FIXED ( 196162 1104 ) FN ;
    - u_core.u_map_memory.u_bank1 fakeram_256x64 + FIXED ( 196162 43632 ) FN ;
    - u_core.u_pyramid_memory.u_bank0 fakeram_256x64 + FIXED ( 179442 1104 ) N ;
    - u_core.u_pyramid_memory.u_bank1 fakeram_256x64 + FIXED ( 179442 43632 ) N ;
    - u_core.u_row_memory.u_macro fakeram7_128x64 + FIXED ( 214920 89664 ) N ;
END COMPONENTS
PINS 5 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 120828 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 239718 120540 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 144540 149808 ) N ;
    - s_axil_awvalid + NET s_axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 128364 149808 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 232668 42 ) N ;
END PINS
NETS 5 ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) + USE SIGNAL ;
    - m_axis_tvalid ( PIN m_axis_tvalid ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) + USE SIGNAL ;
    - s_axil_awvalid ( PIN s_axil_awvalid ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
