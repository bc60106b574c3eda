VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chain_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 91200 15120 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 170 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 170 BY 1 STEP 480 0 ;
COMPONENTS 31 ;
    - f0 sg13g2_sdfrbpq_1 + PLACED ( 4800 3780 ) N ;
    - i0 sg13g2_inv_1 + PLACED ( 21600 3780 ) N ;
    - i1 sg13g2_inv_1 + PLACED ( 23040 3780 ) N ;
    - f1 sg13g2_sdfrbpq_1 + PLACED ( 24480 3780 ) N ;
    - f2 sg13g2_sdfrbpq_1 + PLACED ( 41280 3780 ) N ;
    - i2 sg13g2_inv_1 + PLACED ( 58080 3780 ) N ;
    - spare_0_tie sg13g2_tielo + PLACED ( 59520 3780 ) N ;
    - fill_0_0 sg13g2_fill_8 + PLACED ( 61440 3780 ) N ;
    - fill_0_1 sg13g2_fill_8 + PLACED ( 65280 3780 ) N ;
    - fill_0_2 sg13g2_fill_8 + PLACED ( 69120 3780 ) N ;
    - fill_0_3 sg13g2_fill_8 + PLACED ( 72960 3780 ) N ;
    - fill_0_4 sg13g2_fill_8 + PLACED ( 76800 3780 ) N ;
    - fill_0_5 sg13g2_fill_8 + PLACED ( 80640 3780 ) N ;
    - fill_0_6 sg13g2_fill_2 + PLACED ( 84480 3780 ) N ;
    - fill_0_7 sg13g2_fill_2 + PLACED ( 85440 3780 ) N ;
    - f3 sg13g2_sdfrbpq_1 + PLACED ( 4800 7560 ) FS ;
    - spare_0_flop sg13g2_sdfrbpq_1 + PLACED ( 21600 7560 ) FS ;
    - fill_1_0 sg13g2_fill_8 + PLACED ( 38400 7560 ) FS ;
    - fill_1_1 sg13g2_fill_8 + PLACED ( 42240 7560 ) FS ;
    - fill_1_2 sg13g2_fill_8 + PLACED ( 46080 7560 ) FS ;
    - fill_1_3 sg13g2_fill_8 + PLACED ( 49920 7560 ) FS ;
    - fill_1_4 sg13g2_fill_8 + PLACED ( 53760 7560 ) FS ;
    - fill_1_5 sg13g2_fill_8 + PLACED ( 57600 7560 ) FS ;
    - fill_1_6 sg13g2_fill_8 + PLACED ( 61440 7560 ) FS ;
    - fill_1_7 sg13g2_fill_8 + PLACED ( 65280 7560 ) FS ;
    - fill_1_8 sg13g2_fill_8 + PLACED ( 69120 7560 ) FS ;
    - fill_1_9 sg13g2_fill_8 + PLACED ( 72960 7560 ) FS ;
    - fill_1_10 sg13g2_fill_8 + PLACED ( 76800 7560 ) FS ;
    - fill_1_11 sg13g2_fill_8 + PLACED ( 80640 7560 ) FS ;
    - fill_1_12 sg13g2_fill_2 + PLACED ( 84480 7560 ) FS ;
    - fill_1_13 sg13g2_fill_2 + PLACED ( 85440 7560 ) FS ;
END COMPONENTS
PINS 5 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -140 0 ) ( 140 280 ) + PLACED ( 10000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -140 0 ) ( 140 280 ) + PLACED ( 20000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -140 0 ) ( 140 280 ) + PLACED ( 30000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -140 0 ) ( 140 280 ) + PLACED ( 40000 0 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -140 0 ) ( 140 280 ) + PLACED ( 91200 12000 ) N ;
END PINS
NETS 11 ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SCD ) + USE SIGNAL
      + ROUTED Metal3 ( 10000 0 ) ( * 4500 ) M2_M1_via
      NEW Metal2 ( 10000 4500 ) ( 12000 * ) ;
    - chain0_a ( f0 Q ) ( i0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 20000 5000 ) ( 22000 5000 ) ;
    - chain0_b ( i0 Y ) ( i1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 22500 5000 ) ( 23500 5000 ) ;
    - chain0_c ( i1 Y ) ( f1 SCD ) + USE SIGNAL
      + ROUTED Metal2 ( 24000 5000 ) ( 26000 5000 ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( f1 Q ) + USE SIGNAL
      + ROUTED Metal3 ( 30000 0 ) ( 30000 5000 ) ( 40000 5000 ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( f2 SCD ) + USE SIGNAL
      + ROUTED Metal3 ( 20000 0 ) ( 20000 4500 ) ( 42000 4500 ) ;
    - chain1_a ( f2 Q ) ( i2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 57000 5000 ) ( 58500 5000 ) ;
    - chain1_b ( i2 Y ) ( f3 SCD ) + USE SIGNAL
      + ROUTED Metal3 ( 59000 5000 ) ( 59000 8000 ) ( 6000 8000 ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( f3 Q ) + USE SIGNAL
      + ROUTED Metal3 ( 40000 0 ) ( 40000 9000 ) ( 20000 9000 ) ;
    - spare_low ( spare_0_tie L_LO ) ( spare_0_flop D ) ( spare_0_flop SCD ) ( spare_0_flop SCE ) ( spare_0_flop CLK ) + USE SIGNAL
      + ROUTED Metal2 ( 60000 5000 ) ( 60000 9000 ) ( 25000 9000 ) ;
    - core_clk ( PIN core_clk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) + USE CLOCK
      + ROUTED Metal4 ( 91200 12000 ) ( 10000 12000 ) ;
END NETS
END DESIGN
