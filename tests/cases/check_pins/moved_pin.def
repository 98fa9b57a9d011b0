# ----------------------------------------------------------------------
# moved_pin.def
# Pins with frame_start moved along the north edge
# ----------------------------------------------------------------------
# Failure case of the pin check: frame_start sits three M5 tracks (0.144
# um) west of its place in reference.def, still on the north edge and
# on M5. Every other pin is as in reference.def.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zcr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 451224 116370 ) ;
PINS 8 ;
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
        + PLACED ( 224700 116328 ) N ;
    - handoff + NET handoff + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 226188 116328 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 221772 42 ) N ;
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
