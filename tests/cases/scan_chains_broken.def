# Two chains. The SI pin of chain 1's third flop was left on the tie-low net
# instead of the second flop's output, so that chain is cut in two.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cc_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 8 ;
    - tie TIELOx1_ASAP7_75t_L + PLACED ( 2000 2160 ) N ;
    - chain0_first SDFHx1_ASAP7_75t_L + PLACED ( 4000 2160 ) N ;
    - chain0_second SDFHx1_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;
    - chain0_out BUFx2_ASAP7_75t_L + PLACED ( 16000 2160 ) N ;
    - chain1_first SDFHx1_ASAP7_75t_L + PLACED ( 4000 4320 ) FS ;
    - chain1_second SDFHx1_ASAP7_75t_L + PLACED ( 10000 4320 ) FS ;
    - chain1_third SDFHx1_ASAP7_75t_L + PLACED ( 16000 4320 ) FS ;
    - chain1_out BUFx2_ASAP7_75t_L + PLACED ( 22000 4320 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -12 -48 ) ( 12 0 ) + PLACED ( 20000 20000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -12 -48 ) ( 12 0 ) + PLACED ( 21000 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -12 -48 ) ( 12 0 ) + PLACED ( 22000 20000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -12 -48 ) ( 12 0 ) + PLACED ( 23000 20000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -12 -48 ) ( 12 0 ) + PLACED ( 24000 20000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -12 -48 ) ( 12 0 ) + PLACED ( 25000 20000 ) N ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( chain0_first CLK ) ( chain0_second CLK ) ( chain1_first CLK ) ( chain1_second CLK ) ( chain1_third CLK ) ;
    - scan_en ( PIN scan_en ) ( chain0_first SE ) ( chain0_second SE ) ( chain1_first SE ) ( chain1_second SE ) ( chain1_third SE ) ;
    - low ( tie L ) ( chain0_first D ) ( chain0_second D ) ( chain1_first D ) ( chain1_second D ) ( chain1_third D ) ( chain1_third SI ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_first SI ) ;
    - chain0_q0 ( chain0_first QN ) ( chain0_second SI ) ;
    - chain0_q1 ( chain0_second QN ) ( chain0_out A ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_out Y ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_first SI ) ;
    - chain1_q0 ( chain1_first QN ) ( chain1_second SI ) ;
    - chain1_q1 ( chain1_second QN ) ;
    - chain1_q2 ( chain1_third QN ) ( chain1_out A ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_out Y ) ;
END NETS
END DESIGN
