VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cc_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 239760 119880 ) ;
COMPONENTS 15 ;
    - g_bank\[0\].u_bank.u_sram_a.u_ram fakeram_256x64 + FIXED ( 2160 75600 ) FN ;
    - g_bank\[0\].u_bank.u_sram_b.u_ram fakeram_256x64 + FIXED ( 21040 75600 ) N ;
    - g_bank\[1\].u_bank.u_sram_a.u_ram fakeram_256x64 + FIXED ( 37760 75600 ) FN ;
    - g_bank\[1\].u_bank.u_sram_b.u_ram fakeram_256x64 + FIXED ( 56640 75600 ) N ;
    - g_bank\[2\].u_bank.u_sram_a.u_ram fakeram_256x64 + FIXED ( 73360 75600 ) FN ;
    - g_bank\[2\].u_bank.u_sram_b.u_ram fakeram_256x64 + FIXED ( 92240 75600 ) N ;
    - g_bank\[3\].u_bank.u_sram_a.u_ram fakeram_256x64 + FIXED ( 108960 75600 ) FN ;
    - g_bank\[3\].u_bank.u_sram_b.u_ram fakeram_256x64 + FIXED ( 127840 75600 ) N ;
    - g_bank\[4\].u_bank.u_sram_a.u_ram fakeram_256x64 + FIXED ( 144560 75600 ) FN ;
    - g_bank\[4\].u_bank.u_sram_b.u_ram fakeram_256x64 + FIXED ( 163440 75600 ) N ;
    - g_bank\[5\].u_bank.u_sram_a.u_ram fakeram_256x64 + FIXED ( 180160 75600 ) FN ;
    - g_bank\[5\].u_bank.u_sram_b.u_ram fakeram_256x64 + FIXED ( 199040 75600 ) N ;
    - g_bank\[6\].u_bank.u_sram_a.u_ram fakeram_256x64 + FIXED ( 180160 33600 ) S ;
    - g_bank\[6\].u_bank.u_sram_b.u_ram fakeram_256x64 + FIXED ( 199040 33600 ) FS ;
    - flop0 SDFHx1_ASAP7_75t_L + PLACED ( 100000 20000 ) N ;
END COMPONENTS
PINS 2 ;
    - ack_valid + NET ack_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 2988 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 -35 ) ( 16 35 ) + PLACED ( 230000 119845 ) N ;
END PINS
BLOCKAGES 14 ;
    - PLACEMENT + SOFT RECT ( 16720 70200 ) ( 23200 75600 ) ;
    - PLACEMENT RECT ( 18880 75600 ) ( 21040 117600 ) ;
    - PLACEMENT + SOFT RECT ( 52320 70200 ) ( 58800 75600 ) ;
    - PLACEMENT RECT ( 54480 75600 ) ( 56640 117600 ) ;
    - PLACEMENT + SOFT RECT ( 87920 70200 ) ( 94400 75600 ) ;
    - PLACEMENT RECT ( 90080 75600 ) ( 92240 117600 ) ;
    - PLACEMENT + SOFT RECT ( 123520 70200 ) ( 130000 75600 ) ;
    - PLACEMENT RECT ( 125680 75600 ) ( 127840 117600 ) ;
    - PLACEMENT + SOFT RECT ( 159120 70200 ) ( 165600 75600 ) ;
    - PLACEMENT RECT ( 161280 75600 ) ( 163440 117600 ) ;
    - PLACEMENT + SOFT RECT ( 194720 70200 ) ( 201200 75600 ) ;
    - PLACEMENT RECT ( 196880 75600 ) ( 199040 117600 ) ;
    - PLACEMENT + SOFT RECT ( 194720 75600 ) ( 201200 81000 ) ;
    - PLACEMENT RECT ( 196880 33600 ) ( 199040 75600 ) ;
END BLOCKAGES
NETS 2 ;
    - ack_valid ( PIN ack_valid ) ;
    - clk ( PIN clk ) ( flop0 CLK ) ;
END NETS
END DESIGN
