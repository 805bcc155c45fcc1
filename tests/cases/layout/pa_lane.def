VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pa_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48816 79380 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 864 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 864 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 864 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 864 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - f0 SDFHx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) FS ;
    - f1 SDFHx1_ASAP7_75t_SL + PLACED ( 4000 1080 ) FS ;
    - f2 SDFHx1_ASAP7_75t_SL + PLACED ( 6000 1080 ) FS ;
    - b0 BUFx2_ASAP7_75t_R + PLACED ( 8000 1080 ) FS ;
    - t0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 20000 79296 ) N ;
    - clk_core_free + NET clk_core_free + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 21000 79296 ) N ;
    - phy_rx_data[0] + NET phy_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 27804 79296 ) N ;
    - phy_tx_data[0] + NET phy_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 2508 0 ) N ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 45672 39690 ) N ;
END PINS
NETS 3 ;
    - clk_core ( PIN clk_core ) ( b0 A ) ;
    - clk_buffered ( b0 Y ) ( f0 CLK ) ( f1 CLK ) ;
    - clk_core_free ( PIN clk_core_free ) ( f2 CLK ) ;
END NETS
END DESIGN
