# ------------------------------------------------------------------
#  layout.def   A layout of the same die without cells
# ------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 348840 174420 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
