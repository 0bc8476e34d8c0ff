VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kurtatsch_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104000 98000 ) ;
COMPONENTS 2 ;
    - u_first SDFHx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u_second SDFHx1_ASAP7_75t_R + PLACED ( 2000
