VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cc_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 246000 123000 ) ;
COMPONENTS 13 ;
    - bank0_a fakeram_256x64 + PLACED ( 14000 77880 ) N ;
    - bank0_b fakeram_256x64 + PLACED ( 30720 77880 ) N ;
    - bank1_a fakeram_256x64 + PLACED ( 47440 77880 ) N ;
    - bank1_b fakeram_256x64 + PLACED ( 64160 77880 ) N ;
    - bank2_a fakeram_256x64 + PLACED ( 80880 77880 ) N ;
    - bank2_b fakeram_256x64 + PLACED ( 97600 77880 ) N ;
    - bank3_a fakeram_256x64 + PLACED ( 114320 77880 ) N ;
    - bank3_b fakeram_256x64 + PLACED ( 131040 77880 ) N ;
    - bank4_a fakeram_256x64 + PLACED ( 147760 77880 ) N ;
    - bank4_b fakeram_256x64 + PLACED ( 164480 77880 ) N ;
    - bank5_a fakeram_256x64 + PLACED ( 181200 77880 ) N ;
    - bank5_b fakeram_256x64 + PLACED ( 197920 77880 ) N ;
    - flop0 SDFHx1_ASAP7_75t_L + PLACED ( 100000 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - ack_ready + NET ack_ready + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 2990 24 ) N ;
    - ack_valid + NET ack_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 3950 24 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M9 ( -12 0 ) ( 12 48 ) + PLACED ( 5000 24 ) N ;
END PINS
NETS 3 ;
    - ack_ready ( PIN ack_ready ) ;
    - ack_valid ( PIN ack_valid ) ;
    - clk ( PIN clk ) ( flop0 CLK ) ;
END NETS
END DESIGN
