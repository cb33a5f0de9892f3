VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bsm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 150000 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 FS DO 375 BY 1 STEP 480 0 ;
# Two scan flops, two hold cells, one buffer and one inverter fill a small part of the rows, and the
# hold cells take a fifth of the cell area. The inverter drives a net with no load, as a repair
# buffer does once the scan stitching has taken its load away.
COMPONENTS 6 ;
    - u_unit/first_stage\[0\]$_SDFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 20160 11340 ) FS ;
    - u_unit/second_stage\[0\]$_SDFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 150240 15120 ) N ;
    - u_unit/hold1 sg13g2_dlygate4sd3_1 + PLACED ( 60000 18900 ) FS ;
    - u_unit/hold2 sg13g2_dlygate4sd3_1 + PLACED ( 70080 18900 ) FS ;
    - output1 sg13g2_buf_1 + PLACED ( 180000 15120 ) N ;
    - rebuffer1 sg13g2_inv_1 + PLACED ( 90240 11340 ) FS ;
END COMPONENTS
# VDD has four taps, one of them on Metal5.
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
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
    - scan_in\[0\] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 120000 360 ) N ;
    - scan_out\[0\] + NET scan_out\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 140000 360 ) N ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 33330 145000 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 100000 145000 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 66670 5000 ) N
      + PORT
        + LAYER Metal5 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 133330 5000 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 33330 5000 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 100000 5000 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 166670 5000 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 66670 145000 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 133330 145000 ) N ;
END PINS
# The chain's nets are long against the logic's.
NETS 6 ;
    - d_in ( PIN d_in ) ( u_unit/first_stage\[0\]$_SDFF_PP0_ D ) ( rebuffer1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 20000 360 ) ( * 12000 )
      NEW Metal3 ( 20000 12000 ) ( 25000 * ) ;
    - scan_in\[0\] ( PIN scan_in\[0\] ) ( u_unit/first_stage\[0\]$_SDFF_PP0_ SCD ) + USE SIGNAL
      + ROUTED Metal2 ( 120000 360 ) ( * 12000 )
      NEW Metal3 ( 22000 12000 ) ( 120000 * ) ;
    - chain ( u_unit/first_stage\[0\]$_SDFF_PP0_ Q ) ( u_unit/second_stage\[0\]$_SDFF_PP0_ SCD ) + USE SIGNAL
      + ROUTED Metal3 ( 36500 13000 ) ( 152000 * )
      NEW Metal2 ( 152000 13000 ) ( * 16500 ) ;
    - q_int ( u_unit/second_stage\[0\]$_SDFF_PP0_ Q ) ( output1 A ) ( PIN scan_out\[0\] ) + USE SIGNAL
      + ROUTED Metal3 ( 166500 16500 ) ( 180500 * )
      NEW Metal2 ( 166500 16500 ) ( * 8000 )
      NEW Metal3 ( 140000 8000 ) ( 166500 * )
      NEW Metal2 ( 140000 8000 ) ( * 360 ) ;
    - q_out ( output1 X ) ( PIN q_out ) + USE SIGNAL
      + ROUTED Metal2 ( 181500 16500 ) ( * 360 )
      NEW Metal3 ( 181500 360 ) ( 190000 * ) ;
    - net1 ( rebuffer1 Y ) + USE SIGNAL ;
END NETS
END DESIGN
