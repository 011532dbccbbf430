# Case for spares/trunk_def.py compare, written by hand from reference.def:
# the long M6 wire of clock_h2_0_out and its RECT stand 0.064 um higher.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eufaula_doa ;
UNITS DISTANCE MICRONS 1000 ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER M6 WIDTH 96 SPACING 64
      + LAYER M7 WIDTH 96 SPACING 64
    ;
END NONDEFAULTRULES
NETS 1 ;
- clock_h2_0_out + USE CLOCK + NONDEFAULTRULE clock_trunk
  + ROUTED M6 ( 50940 33424 48 ) ( 56700 * 48 )
  NEW M5 ( 56700 33360 ) ( * 33450 )
  NEW M7 ( 66064 33552 48 ) ( * 64784 48 )
  NEW M6 ( 56700 33360 ) VIA67
  NEW M6 ( 50940 33424 ) RECT ( -48 -48 5808 48 )
  NEW M7 ( 66064 33552 ) RECT ( -48 -48 48 31280 ) ;
END NETS
END DESIGN
