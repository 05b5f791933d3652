VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 6 ;
    - root BUFx4_ASAP7_75t_R + PLACED ( 1000 5130 ) N ;
    - tap BUFx4_ASAP7_75t_R + PLACED ( 10000 5130 ) N ;
    - gate ICGx1_ASAP7_75t_R + PLACED ( 15000 2160 ) N ;
    - flop\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 13500 5940 ) N ;
    - flop\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 16200 5940 ) N ;
    - flop\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 15000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 5200 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK
      + ROUTED M6 ( 35 5200 ) ( 1150 * )
      NEW M6 ( 1150 5200 ) VIA56
      NEW M5 ( 1150 5200 ) VIA45
      NEW M4 ( 1150 5200 ) VIA34
      NEW M3 ( 1150 5200 ) VIA23
      NEW M2 ( 1150 5200 ) VIA12
      NEW M1 ( 1150 5200 ) ( * 5300 ) ;
    - clk_trunk ( root Y ) ( tap A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M1 ( 1300 5200 ) VIA12
      NEW M2 ( 1300 5200 ) VIA23
      NEW M3 ( 1300 5200 ) VIA34
      NEW M4 ( 1300 5200 ) VIA45
      NEW M5 ( 1300 5200 ) VIA56
      NEW M6 ( 1300 5200 ) ( 5000 * )
      NEW M6 ( 5000 5200 ) VIA67
      NEW M7 ( 5000 5200 ) ( * 5264 )
      NEW M7 ( 5000 5264 ) VIA67
      NEW M6 ( 5000 5264 ) ( 7000 * )
      NEW M6 ( 7000 5264 ) VIA56
      NEW M5 ( 7000 5264 ) VIA45
      NEW M4 ( 7000 5264 ) ( 10000 * )
      NEW M4 ( 10000 5264 ) VIA45
      NEW M5 ( 10000 5264 ) VIA56
      NEW M6 ( 10000 5264 ) ( 10150 * )
      NEW M6 ( 10150 5264 ) VIA56
      NEW M5 ( 10150 5264 ) VIA45
      NEW M4 ( 10150 5264 ) VIA34
      NEW M3 ( 10150 5264 ) VIA23
      NEW M2 ( 10150 5264 ) VIA12
      NEW M2 TAPER ( 10150 5264 ) RECT ( -23 -9 0 9 ) ;
    - clk_leaf ( tap Y ) ( flop\[0\] CLK ) ( flop\[1\] CLK ) ( gate CLK ) + USE CLOCK
      + ROUTED M2 ( 10300 5256 ) ( 13600 * )
      NEW M2 ( 13600 5256 ) VIA23
      NEW M3 ( 13600 5256 ) ( * 6000 )
      NEW M3 ( 13600 6000 ) ( 16300 * 0 )
      NEW M3 ( 13600 5256 ) ( * 2200 )
      NEW M3 ( 13600 2200 ) VIA23
      NEW M2 ( 13600 2200 ) ( 15100 * )
      NEW M1 ( 10300 5256 ) VIA12
      NEW M1 ( 15100 2200 ) VIA12 ;
    - clk_gated ( gate GCLK ) ( flop\[2\] CLK ) + USE CLOCK
      + ROUTED M2 ( 15900 2200 ) ( * 1150 )
      NEW M2 ( 15900 1150 ) ( 15100 * ) ;
END NETS
END DESIGN
