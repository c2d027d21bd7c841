VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cc_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 228000 114000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4142 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 4142 ;
ROW ROW_89_3 asap7sc7p5t 56160 26190 FS DO 184 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 2375 STEP 48 LAYER M4 ;
COMPONENTS 7 ;
    - g_bank\[0\].u_bank.u_sram.u_ram fakeram_256x128 + FIXED ( 2160 25920 ) FN ;
    - g_bank\[1\].u_bank.u_sram.u_ram fakeram_256x128 + FIXED ( 39420 25920 ) FN ;
    - g_bank\[2\].u_bank.u_sram.u_ram fakeram_256x128 + FIXED ( 66140 25920 ) N ;
    - g_bank\[3\].u_bank.u_sram.u_ram fakeram_256x128 + FIXED ( 100000 25920 ) FN ;
    - g_bank\[4\].u_bank.u_sram.u_ram fakeram_256x128 + FIXED ( 128720 25920 ) S ;
    - g_bank\[5\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 170000 26000 ) FN ;
    - flop0 SDFHx1_ASAP7_75t_L + PLACED ( 100000 20000 ) N ;
END COMPONENTS
PINS 2 ;
    - ack_valid + NET ack_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 2988 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 -35 ) ( 16 35 ) + PLACED ( 114000 113965 ) N ;
END PINS
BLOCKAGES 5 ;
    - PLACEMENT RECT ( 18880 25920 ) ( 20880 109920 ) ;
    - PLACEMENT RECT ( 56140 25920 ) ( 58140 109920 ) ;
    - PLACEMENT RECT ( 116720 25920 ) ( 118720 109920 ) ;
    - PLACEMENT RECT ( 145440 25920 ) ( 147440 109920 ) ;
    - PLACEMENT RECT ( 186720 26000 ) ( 188720 68000 ) ;
END BLOCKAGES
NETS 2 ;
    - ack_valid ( PIN ack_valid ) ;
    - clk ( PIN clk ) ( flop0 CLK ) ;
END NETS
END DESIGN
