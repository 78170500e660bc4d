VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_tap TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u_inv0 INVx2_ASAP7_75t_SL + PLACED ( 270 0 ) N ;
- u_inv1 INVx2_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
- u_nand NAND2x1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
- u_fill FILLER_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
END COMPONENTS
END DESIGN
