VERSION 5.8 ;
DESIGN cut ;
COMPONENTS 3 ;
 - u1 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
