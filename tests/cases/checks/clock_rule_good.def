VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_rule_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NONDEFAULTRULES 1 ;
    - clock_2w2s
      + LAYER Metal1 WIDTH 160
      + LAYER Metal2 WIDTH 200
      + LAYER Metal3 WIDTH 200
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
      + LAYER TopMetal1 WIDTH 1640
      + LAYER TopMetal2 WIDTH 2000
    ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - root sg13g2_buf_16 + PLACED ( 20160 18900 ) N ;
    - branch sg13g2_buf_16 + PLACED ( 60000 18900 ) N ;
    - ff0 sg13g2_sdfrbpq_1 + PLACED ( 60000 52920 ) N ;
    - ff1 sg13g2_sdfrbpq_1 + PLACED ( 60000 60480 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal4 ( -200 0 ) ( 200 400 )
        + PLACED ( 24960 0 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK + NONDEFAULTRULE clock_2w2s
      + ROUTED Metal4 ( 24960 0 ) ( * 20580 )
      NEW Metal3 TAPER ( 24960 20580 ) ( 22560 * )
      NEW Metal2 TAPER ( 22560 20580 ) ( * 21000 ) ;
    - clk_root ( root X ) ( branch A ) + USE CLOCK + NONDEFAULTRULE clock_2w2s
      + ROUTED Metal2 TAPER ( 33600 20580 ) ( * 22680 )
      NEW Metal5 ( 33600 22680 ) ( 62400 * )
      NEW Metal2 TAPER ( 62400 22680 ) ( * 20580 ) ;
    - clk_leaf ( branch X ) ( ff0 CLK ) ( ff1 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 73440 20580 ) ( * 62160 )
      NEW Metal3 ( 61920 54600 ) ( 73440 * )
      NEW Metal3 ( 61920 62160 ) ( 73440 * ) ;
    - far
      + ROUTED Metal5 ( 40000 23400 ) ( 50000 * ) ;
END NETS
END DESIGN
