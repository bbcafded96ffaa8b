VERSION 5.8 ;
DESIGN cut ;
NETS 2 ;
- a ( u1 A ) ( u2 Y ) + USE SIGNAL
+ ROUTED M2 ( 1000 2000 ) ( 3000 * )
- b ( u3 A ) ( u4 Y ) + USE SIGNAL ;
END NETS
END DESIGN
