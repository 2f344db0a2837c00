VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 17496 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 284 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 284 BY 1 STEP 54 0 ;
COMPONENTS 23 ;
    - g0 NAND2x1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - g1 NAND2x1_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
    - g2 NAND2x1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - g3 NAND2x1_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - r0 SDFHx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - r1 SDFHx1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - r2 SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - r3 SDFHx1_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - i0 INVx1_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
    - i1 INVx1_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
    - i2 INVx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - i3 INVx1_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
    - i4 INVx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - i5 INVx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - repair_buffer BUFx2_ASAP7_75t_L + PLACED ( 1620 1350 ) FS ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - tap1 TAPCELL_ASAP7_75t_R + PLACED ( 2700 1350 ) FS ;
    - fill0 FILLER_ASAP7_75t_SL + PLACED ( 3240 1350 ) FS ;
    - fill1 FILLER_ASAP7_75t_SL + PLACED ( 3780 1350 ) FS ;
    - fill2 FILLER_ASAP7_75t_SL + PLACED ( 4320 1350 ) FS ;
    - fill3 FILLER_ASAP7_75t_SL + PLACED ( 4860 1350 ) FS ;
    - fill4 FILLER_ASAP7_75t_SL + PLACED ( 5400 1350 ) FS ;
    - fill5 FILLER_ASAP7_75t_SL + PLACED ( 5940 1350 ) FS ;
END COMPONENTS
END DESIGN
