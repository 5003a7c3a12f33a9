# Outline of carmanah_mas, written by flow/scripts/views_layout.tcl (make views)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN carmanah_mas ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 125550 ) ( 120528 125550 ) ( 120528 62640 ) ( 200880 62640 ) ( 200880 0 ) ;
END DESIGN
