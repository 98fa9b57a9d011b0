# ----------------------------------------------------------------------
# missing_pin.def
# Pins without m_axis_tvalid
# ----------------------------------------------------------------------
# Failure case of the pin check: the south edge's m_axis_tvalid is left
# out, and PINS counts the seven that remain. Every other pin is as in
# reference.def.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zcr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 451224 116370 ) ;
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -16 ) ( 272 16 )
        + LAYER M7 ( -272 -116354 ) ( 272 -116322 )
        + LAYER M7 ( -272 -116354 ) ( 272 16 )
        + LAYER M6 ( -443792 -111170 ) ( 7432 -110882 )
        + FIXED ( 443792 116354 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 225708 116250 ) N ;
    - frame_start + NET frame_start + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 224844 116328 ) N ;
    - handoff + NET handoff + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 226188 116328 ) N ;
    - pready + NET pready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 114348 ) N ;
    - pslverr + NET pslverr + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 114444 ) N ;
    - s0_axis_tvalid + NET s0_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 164268 116328 ) N ;
END PINS
END DESIGN
