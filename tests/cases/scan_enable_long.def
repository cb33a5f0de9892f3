VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bsm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1500000 ) ;
ROW ROW_0 CoreSite 10080 151200 N DO 4000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 302400 N DO 4000 BY 1 STEP 480 0 ;
# Two scan flops on one short chain, a clock gate and one enable buffer. The scan enable port drives
# the gate's test enable and the buffer, whose long net reaches the two SE pins alone.
COMPONENTS 4 ;
    - u_unit/first_stage\[0\]$_SDFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 201600 151200 ) N ;
    - u_unit/second_stage\[0\]$_SDFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 600000 151200 ) N ;
    - u_unit/u_gate/u_cell sg13g2_slgcp_1 + PLACED ( 1000000 151200 ) N ;
    - scan_enable_buffer sg13g2_buf_1 + PLACED ( 799520 302400 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1200000 360 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 100000 360 ) N ;
    - gate_en + NET gate_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1400000 360 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1600000 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 800000 360 ) N ;
    - scan_in\[0\] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 204465 360 ) N ;
    - scan_out\[0\] + NET scan_out\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 616410 360 ) N ;
END PINS
# The logic's nets cross the die, so the chain stays under 4% of the signal wire and the enable
# wire takes the sum over it. Of the port's net only the branch from the fork up to the buffer is
# scan enable wire, since the rest also serves the clock gate.
NETS 9 ;
    - clk ( PIN clk ) ( u_unit/first_stage\[0\]$_SDFF_PP0_ CLK ) ( u_unit/second_stage\[0\]$_SDFF_PP0_ CLK )
      ( u_unit/u_gate/u_cell CLK ) + USE CLOCK
      + ROUTED Metal2 ( 1200000 360 ) ( * 1400000 )
      NEW Metal3 ( 100000 1400000 ) ( 1200000 * )
      NEW Metal2 ( 100000 1400000 ) ( * 120000 )
      NEW Metal3 ( 100000 120000 ) ( 1900000 * )
      NEW Metal2 ( 1900000 120000 ) ( * 1400000 ) ;
    - d_in ( PIN d_in ) ( u_unit/first_stage\[0\]$_SDFF_PP0_ D ) ( u_unit/second_stage\[0\]$_SDFF_PP0_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 100000 360 ) ( * 1450000 )
      NEW Metal3 ( 100000 1450000 ) ( 1950000 * )
      NEW Metal2 ( 1950000 1450000 ) ( * 50000 )
      NEW Metal3 ( 150000 50000 ) ( 1950000 * ) ;
    - gate_en ( PIN gate_en ) ( u_unit/u_gate/u_cell GATE ) + USE SIGNAL
      + ROUTED Metal2 ( 1400000 360 ) ( * 1300000 )
      NEW Metal3 ( 200000 1300000 ) ( 1400000 * )
      NEW Metal2 ( 200000 1300000 ) ( * 400000 )
      NEW Metal3 ( 200000 400000 ) ( 1800000 * )
      NEW Metal2 ( 1800000 400000 ) ( * 1350000 )
      NEW Metal3 ( 300000 1350000 ) ( 1800000 * )
      NEW Metal2 ( 300000 1350000 ) ( * 450000 )
      NEW Metal3 ( 300000 450000 ) ( 1700000 * ) ;
    - rst_n ( PIN rst_n ) ( u_unit/first_stage\[0\]$_SDFF_PP0_ RESET_B ) ( u_unit/second_stage\[0\]$_SDFF_PP0_ RESET_B )
      + USE SIGNAL
      + ROUTED Metal2 ( 1600000 360 ) ( * 1250000 )
      NEW Metal3 ( 400000 1250000 ) ( 1600000 * )
      NEW Metal2 ( 400000 1250000 ) ( * 500000 )
      NEW Metal3 ( 400000 500000 ) ( 1500000 * ) ;
    - scan_en ( PIN scan_en ) ( u_unit/u_gate/u_cell SCE ) ( scan_enable_buffer A ) + USE SIGNAL
      + ROUTED Metal2 ( 800000 360 ) ( * 304480 ) Via1_XX
      NEW Metal2 ( 800000 100000 ) Via2_XX
      NEW Metal3 ( 800000 100000 ) ( 1000485 * ) Via2_XX
      NEW Metal2 ( 1000485 100000 ) ( * 152800 ) Via1_XX ;
    - scan_enable ( scan_enable_buffer X ) ( u_unit/first_stage\[0\]$_SDFF_PP0_ SCE )
      ( u_unit/second_stage\[0\]$_SDFF_PP0_ SCE ) + USE SIGNAL
      + ROUTED Metal1 ( 801020 303980 ) Via1_XX
      NEW Metal2 ( 801020 303980 ) ( * 250000 ) Via2_XX
      NEW Metal3 ( 202470 250000 ) ( 801020 * )
      NEW Metal2 ( 202470 250000 ) ( * 152800 ) Via1_XX
      NEW Metal2 ( 600870 250000 ) ( * 152800 ) Via1_XX ;
    - scan_in\[0\] ( PIN scan_in\[0\] ) ( u_unit/first_stage\[0\]$_SDFF_PP0_ SCD ) + USE SIGNAL
      + ROUTED Metal2 ( 204465 360 ) ( * 152620 ) Via1_XX ;
    - chain ( u_unit/first_stage\[0\]$_SDFF_PP0_ Q ) ( u_unit/second_stage\[0\]$_SDFF_PP0_ SCD ) + USE SIGNAL
      + ROUTED Metal1 ( 218010 153120 ) Via1_XX
      NEW Metal2 ( 218010 153120 ) ( * 180000 ) Via2_XX
      NEW Metal3 ( 218010 180000 ) ( 602865 * ) Via2_XX
      NEW Metal2 ( 602865 180000 ) ( * 152620 ) Via1_XX ;
    - scan_out\[0\] ( u_unit/second_stage\[0\]$_SDFF_PP0_ Q ) ( PIN scan_out\[0\] ) + USE SIGNAL
      + ROUTED Metal1 ( 616410 153120 ) Via1_XX
      NEW Metal2 ( 616410 153120 ) ( * 360 ) ;
END NETS
END DESIGN
