VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN memory_slew_far_driver ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 320000 200000 ) ;
COMPONENTS 18 ;
- level0_memory fakeram7_2048x39 + PLACED ( 30000 10000 ) N ;
- pyramid_memory fakeram7_2048x39 + PLACED ( 60000 10000 ) N ;
- map_memory fakeram7_2048x39 + PLACED ( 90000 10000 ) N ;
- kernel_memory0 fakeram_256x128 + PLACED ( 120000 91000 ) N ;
- kernel_memory1 fakeram_256x128 + PLACED ( 150000 91000 ) N ;
- kernel_memory2 fakeram_256x128 + PLACED ( 180000 91000 ) N ;
- kernel_memory3 fakeram_256x128 + PLACED ( 210000 91000 ) N ;
- column_memory fakeram7_128x64 + PLACED ( 240000 153000 ) N ;
- row_memory fakeram7_128x64 + PLACED ( 270000 153000 ) N ;
- level0_memory_clock_buffer BUFx4_ASAP7_75t_L + PLACED ( 27030 175050 ) N ;
- pyramid_memory_clock_buffer BUFx4_ASAP7_75t_L + PLACED ( 57030 175050 ) N ;
- map_memory_clock_buffer BUFx4_ASAP7_75t_L + PLACED ( 87030 175050 ) N ;
- kernel_memory0_clock_buffer BUFx4_ASAP7_75t_L + PLACED ( 117030 175050 ) N ;
- kernel_memory1_clock_buffer BUFx4_ASAP7_75t_L + PLACED ( 147030 175050 ) N ;
- kernel_memory2_clock_buffer BUFx4_ASAP7_75t_L + PLACED ( 177030 175050 ) N ;
- kernel_memory3_clock_buffer BUFx4_ASAP7_75t_L + PLACED ( 207030 175050 ) N ;
- column_memory_clock_buffer BUFx4_ASAP7_75t_L + PLACED ( 237030 175050 ) N ;
- row_memory_clock_buffer BUFx4_ASAP7_75t_L + PLACED ( 119988 175050 ) N ;
END COMPONENTS
PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 0 ) ( 36 72 ) + PLACED ( 36 195000 ) N ;
END PINS
NETS 10 ;
- core_clk ( PIN core_clk ) ( level0_memory_clock_buffer A ) ( pyramid_memory_clock_buffer A ) ( map_memory_clock_buffer A ) ( kernel_memory0_clock_buffer A ) ( kernel_memory1_clock_buffer A ) ( kernel_memory2_clock_buffer A ) ( kernel_memory3_clock_buffer A ) ( column_memory_clock_buffer A ) ( row_memory_clock_buffer A ) + USE SIGNAL ;
- level0_memory_clk ( level0_memory_clock_buffer Y ) ( level0_memory clk ) + USE SIGNAL ;
- pyramid_memory_clk ( pyramid_memory_clock_buffer Y ) ( pyramid_memory clk ) + USE SIGNAL ;
- map_memory_clk ( map_memory_clock_buffer Y ) ( map_memory clk ) + USE SIGNAL ;
- kernel_memory0_clk ( kernel_memory0_clock_buffer Y ) ( kernel_memory0 clk ) + USE SIGNAL ;
- kernel_memory1_clk ( kernel_memory1_clock_buffer Y ) ( kernel_memory1 clk ) + USE SIGNAL ;
- kernel_memory2_clk ( kernel_memory2_clock_buffer Y ) ( kernel_memory2 clk ) + USE SIGNAL ;
- kernel_memory3_clk ( kernel_memory3_clock_buffer Y ) ( kernel_memory3 clk ) + USE SIGNAL ;
- column_memory_clk ( column_memory_clock_buffer Y ) ( column_memory clk ) + USE SIGNAL ;
- row_memory_clk ( row_memory_clock_buffer Y ) ( row_memory clk ) + USE SIGNAL ;
END NETS
END DESIGN
