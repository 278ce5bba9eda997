# lost_wire: a wire on the Pad layer, which the layer map leaves out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcl_stream_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 2160 ) ;
COMPONENTS 2 ;
    - u_first INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_second INVx1_ASAP7_75t_L + PLACED ( 1674 1080 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 2160 1350 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 2160 1080 ) ;
END SPECIALNETS
NETS 2 ;
    - data\[0\] ( u_first Y ) ( u_second A ) + USE SIGNAL
      + ROUTED M1 ( 1215 1215 ) VIA12
      NEW M2 ( 1215 1215 ) ( 1701 * )
      NEW M2 ( 1701 1215 ) VIA12
      NEW M1 ( 1701 1206 ) RECT ( -9 -20 9 20 ) ;
    - data\[1\] ( u_first A ) + USE SIGNAL
      + ROUTED Pad ( 1107 1161 ) ( 1107 1400 ) ;
END NETS
END DESIGN
