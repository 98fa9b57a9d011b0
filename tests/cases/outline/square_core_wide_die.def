# ----------------------------------------------------------------------
# square_core_wide_die.def
# Square core with a die one site too wide
# ----------------------------------------------------------------------
# Failure case of the outline check: the same block as square_core.def,
# with the die 0.054 um wider on the east than the outline it is given
# (die 0 0 5.400 5.400 um).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zcr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5454 5400 ) ;
ROW ROW_0 asap7sc7p5t 1350 1350 N DO 50 BY 10 STEP 54 270 ;
COMPONENTS 10 ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1350 1350 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 1350 1620 ) N ;
    - u_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 1350 1890 ) N ;
    - u_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 1350 2160 ) N ;
    - u_flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 1350 2430 ) N ;
    - u_flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 1350 2700 ) N ;
    - u_flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 1350 2970 ) N ;
    - u_flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 1350 3240 ) N ;
    - u_flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 1350 3510 ) N ;
    - u_flop_9 SDFHx1_ASAP7_75t_R + PLACED ( 1350 3780 ) N ;
END COMPONENTS
END DESIGN
