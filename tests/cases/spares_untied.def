VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bsm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 150000 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 N DO 375 BY 1 STEP 480 0 ;
# One spare group: the NAND and the flop are tied as planned, the flop's reset high and its clock low, and the NOR
# takes one input from logic, as an ECO that used a spare half-way would leave it, and drives nothing.
COMPONENTS 6 ;
    - spare_100_20_tielo_0 sg13g2_tielo + PLACED ( 100320 15120 ) N ;
    - spare_100_20_tiehi_0 sg13g2_tiehi + PLACED ( 98400 15120 ) N ;
    - spare_100_20_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 100320 11340 ) FS ;
    - spare_100_20_nand2_1_0 sg13g2_nand2_1 + PLACED ( 102240 15120 ) N ;
    - spare_100_20_nor2_1_0 sg13g2_nor2_1 + PLACED ( 104160 15120 ) N ;
    - u_unit/driver sg13g2_buf_1 + PLACED ( 60000 11340 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 100000 360 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 20000 360 ) N ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 190000 360 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) + USE CLOCK ;
    - d_in ( PIN d_in ) ( u_unit/driver A ) + USE SIGNAL ;
    - q_out ( u_unit/driver X ) ( PIN q_out ) ( spare_100_20_nor2_1_0 B ) + USE SIGNAL ;
    - spare_100_20_low_0 ( spare_100_20_tielo_0 L_LO ) ( spare_100_20_nand2_1_0 A ) ( spare_100_20_nand2_1_0 B )
      ( spare_100_20_nor2_1_0 A ) ( spare_100_20_sdfrbpq_1_0 D ) ( spare_100_20_sdfrbpq_1_0 SCD )
      ( spare_100_20_sdfrbpq_1_0 SCE ) ( spare_100_20_sdfrbpq_1_0 CLK ) + USE SIGNAL ;
    - spare_100_20_high_0 ( spare_100_20_tiehi_0 L_HI ) ( spare_100_20_sdfrbpq_1_0 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
