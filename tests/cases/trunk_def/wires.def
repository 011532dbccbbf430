# Case for spares/trunk_def.py write, written by hand from reference.def:
# the same net without the RECTs; write must give them as reference.def has them.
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
  + ROUTED M6 ( 50940 33360 48 ) ( 56700 * 48 )
  NEW M5 ( 56700 33360 ) ( * 33450 )
  NEW M7 ( 66064 33552 48 ) ( * 64784 48 )
  NEW M6 ( 56700 33360 ) VIA67 ;
END NETS
END DESIGN
