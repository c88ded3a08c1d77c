VERSION 5.8 ;
DESIGN eco_case ;
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 1000 0 ) ;
END SPECIALNETS
NETS 3 ;
- kept ( u1 Y ) ( u2 A )
  + ROUTED M2 ( 100 200 ) ( 300 * ) ;
- touched ( u3 Y ) ( u4 A )
  + ROUTED M2 ( 100 400 ) ( 500 * ) ;
- also_kept ( u5 Y ) ( u6 A ) + ROUTED M3 ( 50 50 ) ( * 250 ) ;
END NETS
END DESIGN
