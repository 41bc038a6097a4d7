VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_rule_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NONDEFAULTRULES 2 ;
    - clock_2w2s
      + LAYER Metal1 WIDTH 160
      + LAYER Metal2 WIDTH 200
      + LAYER Metal3 WIDTH 200
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
      + LAYER TopMetal1 WIDTH 1640
      + LAYER TopMetal2 WIDTH 2000
    ;
    - clock_1w2s
      + LAYER Metal1 WIDTH 160
      + LAYER Metal2 WIDTH 200
      + LAYER Metal3 WIDTH 200
      + LAYER Metal4 WIDTH 200 SPACING 420
      + LAYER Metal5 WIDTH 200 SPACING 420
      + LAYER TopMetal1 WIDTH 1640
      + LAYER TopMetal2 WIDTH 2000
    ;
END NONDEFAULTRULES
COMPONENTS 10 ;
    - root sg13g2_buf_16 + PLACED ( 20160 18900 ) N ;
    - branch sg13g2_buf_16 + PLACED ( 60000 18900 ) N ;
    - side sg13g2_buf_16 + PLACED ( 20160 37800 ) N ;
    - b1 sg13g2_buf_16 + PLACED ( 60000 30240 ) N ;
    - b2 sg13g2_buf_16 + PLACED ( 60000 41580 ) N ;
    - b3 sg13g2_buf_16 + PLACED ( 20160 68040 ) N ;
    - ff0 sg13g2_sdfrbpq_1 + PLACED ( 60000 52920 ) N ;
    - ff1 sg13g2_sdfrbpq_1 + PLACED ( 60000 60480 ) N ;
    - ff2 sg13g2_sdfrbpq_1 + PLACED ( 20160 52920 ) N ;
    - ff3 sg13g2_sdfrbpq_1 + PLACED ( 20160 83160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal4 ( -200 0 ) ( 200 400 )
        + PLACED ( 24960 0 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK + NONDEFAULTRULE clock_2w2s
      + ROUTED Metal4 ( 24960 0 ) ( * 20580 )
      NEW Metal3 TAPER ( 24960 20580 ) ( 12960 * )
      NEW Metal2 TAPER ( 12960 20580 ) ( * 21000 ) ;
    - clk_root ( root X ) ( branch A ) ( side A ) ( ff2 CLK ) + USE CLOCK + NONDEFAULTRULE clock_2w2s
      + ROUTED Metal2 TAPER ( 33600 20580 ) ( * 22680 )
      NEW Metal5 ( 33600 22680 ) ( 62400 * )
      NEW Metal4 TAPER ( 33600 22680 ) ( * 27680 ) ;
    - clk_branch ( branch X ) ( b1 A ) + USE CLOCK
      + ROUTED Metal5 ( 73440 22680 ) ( 62400 * ) ;
    - clk_b1 ( b1 X ) ( b2 A ) + USE CLOCK + NONDEFAULTRULE clock_1w2s
      + ROUTED Metal4 ( 73440 31920 ) ( * 43260 ) ;
    - clk_b2 ( b2 X ) ( ff0 CLK ) ( ff1 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 73440 43260 ) ( * 62160 ) ;
    - clk_side ( side X ) ( b3 A ) + USE CLOCK + NONDEFAULTRULE clock_2w2s ;
    - clk_b3 ( b3 X ) ( ff3 CLK ) ( ff3 D ) + USE CLOCK
      + ROUTED Metal2 ( 33600 69720 ) ( * 84840 ) ;
    - near
      + ROUTED Metal5 ( 40000 23280 ) ( 50000 * ) ;
END NETS
END DESIGN
