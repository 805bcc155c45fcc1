VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN totana_pa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 517644 112320 ) ;
COMPONENTS 35 ;
    - u_lane0 pa_lane + FIXED ( 9072 6480 ) N ;
    - u_lane1 pa_lane + FIXED ( 65880 6480 ) FN ;
    - u_lane2 pa_lane + FIXED ( 175716 6480 ) N ;
    - u_lane3 pa_lane + FIXED ( 232524 6480 ) FN ;
    - u_lane4 pa_lane + FIXED ( 289332 6480 ) N ;
    - u_lane5 pa_lane + FIXED ( 346140 6480 ) FN ;
    - u_lane6 pa_lane + FIXED ( 406948 6480 ) N ;
    - u_lane7 pa_lane + FIXED ( 463756 6480 ) FN ;
    - u_lane_gate0.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 20000 88020 ) N ;
    - u_lane_gate1.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 50000 88020 ) N ;
    - u_lane_gate2.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 80000 88020 ) N ;
    - u_lane_gate3.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 110000 88020 ) N ;
    - u_lane_gate4.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 140000 88020 ) N ;
    - u_lane_gate5.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 170000 88020 ) N ;
    - u_lane_gate6.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 200000 88020 ) N ;
    - u_lane_gate7.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 230000 88020 ) N ;
    - u_link_gate0.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 260000 88020 ) N ;
    - u_link_gate1.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 290000 88020 ) N ;
    - u_link_gate2.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 320000 88020 ) N ;
    - u_link_gate3.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 350000 88020 ) N ;
    - u_clock_divider.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 380000 88020 ) N ;
    - u_link0.gated0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 106920 ) N ;
    - u_link0.gated1 SDFHx1_ASAP7_75t_R + PLACED ( 22000 106920 ) N ;
    - u_link0.gated2 SDFHx1_ASAP7_75t_R + PLACED ( 24000 106920 ) N ;
    - u_link0.gated3 SDFHx1_ASAP7_75t_R + PLACED ( 26000 106920 ) N ;
    - u_free0 SDFHx1_ASAP7_75t_R + PLACED ( 28000 106920 ) N ;
    - u_free1 SDFHx1_ASAP7_75t_R + PLACED ( 30000 106920 ) N ;
    - u_free2 SDFHx1_ASAP7_75t_R + PLACED ( 32000 106920 ) N ;
    - u_free3 SDFHx1_ASAP7_75t_R + PLACED ( 34000 106920 ) N ;
    - u_free4 SDFHx1_ASAP7_75t_R + PLACED ( 36000 106920 ) N ;
    - u_free5 SDFHx1_ASAP7_75t_R + PLACED ( 38000 106920 ) N ;
    - u_free6 SDFHx1_ASAP7_75t_R + PLACED ( 40000 106920 ) N ;
    - u_free7 SDFHx1_ASAP7_75t_R + PLACED ( 42000 106920 ) N ;
    - u_free8 SDFHx1_ASAP7_75t_R + PLACED ( 44000 106920 ) N ;
    - u_free9 SDFHx1_ASAP7_75t_R + PLACED ( 46000 106920 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 258828 112236 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 122696 0 ) ( 167696 60000 ) ;
    - PLACEMENT + SOFT RECT ( 1080 6480 ) ( 9072 85860 ) ;
END BLOCKAGES
NETS 10 ;
    - clk_core ( PIN clk_core ) ( u_lane_gate0.u_gate.u_icg CLK ) ( u_lane_gate1.u_gate.u_icg CLK ) ( u_lane_gate2.u_gate.u_icg CLK ) ( u_lane_gate3.u_gate.u_icg CLK ) ( u_lane_gate4.u_gate.u_icg CLK ) ( u_lane_gate5.u_gate.u_icg CLK ) ( u_lane_gate6.u_gate.u_icg CLK ) ( u_lane_gate7.u_gate.u_icg CLK ) ( u_link_gate0.u_gate.u_icg CLK ) ( u_link_gate1.u_gate.u_icg CLK ) ( u_link_gate2.u_gate.u_icg CLK ) ( u_link_gate3.u_gate.u_icg CLK ) ( u_clock_divider.u_gate.u_icg CLK ) ( u_free0 CLK ) ( u_free1 CLK ) ( u_free2 CLK ) ( u_free3 CLK ) ( u_free4 CLK ) ( u_free5 CLK ) ( u_free6 CLK ) ( u_free7 CLK ) ( u_free8 CLK ) ( u_free9 CLK ) ( u_lane0 clk_core_free ) ( u_lane1 clk_core_free ) ( u_lane2 clk_core_free ) ( u_lane3 clk_core_free ) ( u_lane4 clk_core_free ) ( u_lane5 clk_core_free ) ( u_lane6 clk_core_free ) ( u_lane7 clk_core_free ) ;
    - lane_clock0 ( u_lane_gate0.u_gate.u_icg GCLK ) ( u_lane0 clk_core ) ;
    - lane_clock1 ( u_lane_gate1.u_gate.u_icg GCLK ) ( u_lane1 clk_core ) ;
    - lane_clock2 ( u_lane_gate2.u_gate.u_icg GCLK ) ( u_lane2 clk_core ) ;
    - lane_clock3 ( u_lane_gate3.u_gate.u_icg GCLK ) ( u_lane3 clk_core ) ;
    - lane_clock4 ( u_lane_gate4.u_gate.u_icg GCLK ) ( u_lane4 clk_core ) ;
    - lane_clock5 ( u_lane_gate5.u_gate.u_icg GCLK ) ( u_lane5 clk_core ) ;
    - lane_clock6 ( u_lane_gate6.u_gate.u_icg GCLK ) ( u_lane6 clk_core ) ;
    - lane_clock7 ( u_lane_gate7.u_gate.u_icg GCLK ) ( u_lane7 clk_core ) ;
    - link_clock0 ( u_link_gate0.u_gate.u_icg GCLK ) ( u_link0.gated0 CLK ) ( u_link0.gated1 CLK ) ( u_link0.gated2 CLK ) ( u_link0.gated3 CLK ) ;
END NETS
END DESIGN
