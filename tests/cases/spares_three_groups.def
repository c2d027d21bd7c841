# Four rows with three spare groups, g01, g02 and g03, and three cells of
# function. The first two-input NAND of g03 is in use on the path to
# u_regs.ctrl_q. The rows lie outside the default dense region, so the spare
# check is run with --dense-region 22,2.16,42,3.24, and it passes.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cc_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64368 5400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1112 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1112 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 1112 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 1112 BY 1 STEP 54 0 ;
COMPONENTS 75 ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - PHY_EDGE_ROW_1_Left_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2430 ) FS ;
    - PHY_EDGE_ROW_2_Left_2 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2700 ) N ;
    - PHY_EDGE_ROW_3_Left_3 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2970 ) FS ;
    - spare_g01_inv_1 INVx2_ASAP7_75t_L + PLACED ( 10800 2160 ) N ;
    - spare_g01_inv_2 INVx2_ASAP7_75t_L + PLACED ( 11016 2160 ) N ;
    - spare_g01_buf BUFx2_ASAP7_75t_L + PLACED ( 11232 2160 ) N ;
    - spare_g01_hb HB1xp67_ASAP7_75t_L + PLACED ( 11502 2160 ) N ;
    - spare_g01_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 11718 2160 ) N ;
    - spare_g01_nand2_2 NAND2x1_ASAP7_75t_L + PLACED ( 10800 2430 ) FS ;
    - spare_g01_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 11124 2430 ) FS ;
    - spare_g01_nor2_2 NOR2x1_ASAP7_75t_L + PLACED ( 11448 2430 ) FS ;
    - spare_g01_and2 AND2x2_ASAP7_75t_L + PLACED ( 11772 2430 ) FS ;
    - spare_g01_or2 OR2x2_ASAP7_75t_L + PLACED ( 12096 2430 ) FS ;
    - spare_g01_ao21 AO21x1_ASAP7_75t_L + PLACED ( 10800 2700 ) N ;
    - spare_g01_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 11124 2700 ) N ;
    - spare_g01_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 11556 2700 ) N ;
    - spare_g01_ao22 AO22x1_ASAP7_75t_L + PLACED ( 11988 2700 ) N ;
    - spare_g01_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 10800 2970 ) FS ;
    - spare_g01_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 11340 2970 ) FS ;
    - spare_g01_flop SDFHx1_ASAP7_75t_L + PLACED ( 11988 2970 ) FS ;
    - spare_g01_tie TIELOx1_ASAP7_75t_L + PLACED ( 13338 2970 ) FS ;
    - u_regs.ctrl_q SDFHx1_ASAP7_75t_L + PLACED ( 20034 2160 ) N ;
    - spare_g02_inv_1 INVx2_ASAP7_75t_L + PLACED ( 30780 2160 ) N ;
    - spare_g02_inv_2 INVx2_ASAP7_75t_L + PLACED ( 30996 2160 ) N ;
    - spare_g02_buf BUFx2_ASAP7_75t_L + PLACED ( 31212 2160 ) N ;
    - spare_g02_hb HB1xp67_ASAP7_75t_L + PLACED ( 31482 2160 ) N ;
    - spare_g02_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 31698 2160 ) N ;
    - spare_g02_nand2_2 NAND2x1_ASAP7_75t_L + PLACED ( 30780 2430 ) FS ;
    - spare_g02_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 31104 2430 ) FS ;
    - spare_g02_nor2_2 NOR2x1_ASAP7_75t_L + PLACED ( 31428 2430 ) FS ;
    - spare_g02_and2 AND2x2_ASAP7_75t_L + PLACED ( 31752 2430 ) FS ;
    - spare_g02_or2 OR2x2_ASAP7_75t_L + PLACED ( 32076 2430 ) FS ;
    - spare_g02_ao21 AO21x1_ASAP7_75t_L + PLACED ( 30780 2700 ) N ;
    - spare_g02_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 31104 2700 ) N ;
    - spare_g02_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 31536 2700 ) N ;
    - spare_g02_ao22 AO22x1_ASAP7_75t_L + PLACED ( 31968 2700 ) N ;
    - spare_g02_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 30780 2970 ) FS ;
    - spare_g02_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 31320 2970 ) FS ;
    - spare_g02_flop SDFHx1_ASAP7_75t_L + PLACED ( 31968 2970 ) FS ;
    - spare_g02_tie TIELOx1_ASAP7_75t_L + PLACED ( 33318 2970 ) FS ;
    - u_regs._0412_ NAND2x1_ASAP7_75t_L + PLACED ( 39960 2430 ) FS ;
    - u_regs._0413_ INVx2_ASAP7_75t_L + PLACED ( 40284 2430 ) FS ;
    - spare_g03_inv_1 INVx2_ASAP7_75t_L + PLACED ( 50760 2160 ) N ;
    - spare_g03_inv_2 INVx2_ASAP7_75t_L + PLACED ( 50976 2160 ) N ;
    - spare_g03_buf BUFx2_ASAP7_75t_L + PLACED ( 51192 2160 ) N ;
    - spare_g03_hb HB1xp67_ASAP7_75t_L + PLACED ( 51462 2160 ) N ;
    - spare_g03_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 51678 2160 ) N ;
    - spare_g03_nand2_2 NAND2x1_ASAP7_75t_L + PLACED ( 50760 2430 ) FS ;
    - spare_g03_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 51084 2430 ) FS ;
    - spare_g03_nor2_2 NOR2x1_ASAP7_75t_L + PLACED ( 51408 2430 ) FS ;
    - spare_g03_and2 AND2x2_ASAP7_75t_L + PLACED ( 51732 2430 ) FS ;
    - spare_g03_or2 OR2x2_ASAP7_75t_L + PLACED ( 52056 2430 ) FS ;
    - spare_g03_ao21 AO21x1_ASAP7_75t_L + PLACED ( 50760 2700 ) N ;
    - spare_g03_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 51084 2700 ) N ;
    - spare_g03_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 51516 2700 ) N ;
    - spare_g03_ao22 AO22x1_ASAP7_75t_L + PLACED ( 51948 2700 ) N ;
    - spare_g03_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 50760 2970 ) FS ;
    - spare_g03_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 51300 2970 ) FS ;
    - spare_g03_flop SDFHx1_ASAP7_75t_L + PLACED ( 51948 2970 ) FS ;
    - spare_g03_tie TIELOx1_ASAP7_75t_L + PLACED ( 53298 2970 ) FS ;
    - spare_g02_inv_3 INVx2_ASAP7_75t_L + PLACED ( 33600 2160 ) N ;
    - spare_g02_inv_4 INVx2_ASAP7_75t_L + PLACED ( 33816 2160 ) N ;
    - spare_g02_hb_2 HB1xp67_ASAP7_75t_L + PLACED ( 34032 2160 ) N ;
    - spare_g02_nand2_3 NAND2x1_ASAP7_75t_L + PLACED ( 34248 2160 ) N ;
    - spare_g02_nand2_4 NAND2x1_ASAP7_75t_L + PLACED ( 34572 2160 ) N ;
    - spare_g02_nor2_3 NOR2x1_ASAP7_75t_L + PLACED ( 34896 2160 ) N ;
    - spare_g02_nor2_4 NOR2x1_ASAP7_75t_L + PLACED ( 35220 2160 ) N ;
    - spare_g02_and2_2 AND2x2_ASAP7_75t_L + PLACED ( 35544 2160 ) N ;
    - spare_g02_and2_3 AND2x2_ASAP7_75t_L + PLACED ( 35868 2160 ) N ;
    - spare_g02_and2_4 AND2x2_ASAP7_75t_L + PLACED ( 36192 2160 ) N ;
    - spare_g02_or2_2 OR2x2_ASAP7_75t_L + PLACED ( 33600 2430 ) FS ;
    - spare_g02_ao21_2 AO21x1_ASAP7_75t_L + PLACED ( 33924 2430 ) FS ;
    - spare_g02_ao22_2 AO22x1_ASAP7_75t_L + PLACED ( 34248 2430 ) FS ;
    - spare_g02_flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 34734 2430 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 20034 5365 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 21042 5365 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 22050 5365 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 23058 5365 ) N ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( u_regs.ctrl_q CLK ) ( spare_g01_flop CLK ) ( spare_g02_flop CLK ) ( spare_g02_flop_2 CLK ) ( spare_g03_flop CLK )
      + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( u_regs._0412_ A ) ( spare_g03_nand2_1 B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_regs.ctrl_q SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_regs.ctrl_q SI ) + USE SIGNAL ;
    - u_regs.ctrl_qn ( u_regs.ctrl_q QN ) ( u_regs._0412_ B ) + USE SIGNAL ;
    - u_regs._0412_y ( u_regs._0412_ Y ) ( u_regs._0413_ A ) + USE SIGNAL ;
    - u_regs._0413_y ( u_regs._0413_ Y ) ( spare_g03_nand2_1 A ) + USE SIGNAL ;
    - u_regs.ctrl_d ( spare_g03_nand2_1 Y ) ( u_regs.ctrl_q D ) + USE SIGNAL ;
    - spare_g01_lo ( spare_g01_tie L ) ( spare_g01_inv_1 A ) ( spare_g01_inv_2 A ) ( spare_g01_buf A )
      ( spare_g01_hb A ) ( spare_g01_nand2_1 A ) ( spare_g01_nand2_1 B ) ( spare_g01_nand2_2 A )
      ( spare_g01_nand2_2 B ) ( spare_g01_nor2_1 A ) ( spare_g01_nor2_1 B ) ( spare_g01_nor2_2 A )
      ( spare_g01_nor2_2 B ) ( spare_g01_and2 A ) ( spare_g01_and2 B ) ( spare_g01_or2 A ) ( spare_g01_or2 B )
      ( spare_g01_ao21 A1 ) ( spare_g01_ao21 A2 ) ( spare_g01_ao21 B ) ( spare_g01_aoi21 A1 )
      ( spare_g01_aoi21 A2 ) ( spare_g01_aoi21 B ) ( spare_g01_oai21 A1 ) ( spare_g01_oai21 A2 )
      ( spare_g01_oai21 B ) ( spare_g01_ao22 A1 ) ( spare_g01_ao22 A2 ) ( spare_g01_ao22 B1 )
      ( spare_g01_ao22 B2 ) ( spare_g01_aoi22 A1 ) ( spare_g01_aoi22 A2 ) ( spare_g01_aoi22 B1 )
      ( spare_g01_aoi22 B2 ) ( spare_g01_xor2 A ) ( spare_g01_xor2 B ) ( spare_g01_flop D ) ( spare_g01_flop SI )
      ( spare_g01_flop SE ) + USE SIGNAL ;
    - spare_g02_lo ( spare_g02_tie L ) ( spare_g02_inv_1 A ) ( spare_g02_inv_2 A ) ( spare_g02_buf A )
      ( spare_g02_hb A ) ( spare_g02_nand2_1 A ) ( spare_g02_nand2_1 B ) ( spare_g02_nand2_2 A )
      ( spare_g02_nand2_2 B ) ( spare_g02_nor2_1 A ) ( spare_g02_nor2_1 B ) ( spare_g02_nor2_2 A )
      ( spare_g02_nor2_2 B ) ( spare_g02_and2 A ) ( spare_g02_and2 B ) ( spare_g02_or2 A ) ( spare_g02_or2 B )
      ( spare_g02_ao21 A1 ) ( spare_g02_ao21 A2 ) ( spare_g02_ao21 B ) ( spare_g02_aoi21 A1 )
      ( spare_g02_aoi21 A2 ) ( spare_g02_aoi21 B ) ( spare_g02_oai21 A1 ) ( spare_g02_oai21 A2 )
      ( spare_g02_oai21 B ) ( spare_g02_ao22 A1 ) ( spare_g02_ao22 A2 ) ( spare_g02_ao22 B1 )
      ( spare_g02_ao22 B2 ) ( spare_g02_aoi22 A1 ) ( spare_g02_aoi22 A2 ) ( spare_g02_aoi22 B1 )
      ( spare_g02_aoi22 B2 ) ( spare_g02_xor2 A ) ( spare_g02_xor2 B ) ( spare_g02_flop D ) ( spare_g02_flop SI )
      ( spare_g02_flop SE )
      ( spare_g02_inv_3 A ) ( spare_g02_inv_4 A ) ( spare_g02_hb_2 A ) ( spare_g02_nand2_3 A ) ( spare_g02_nand2_3 B ) ( spare_g02_nand2_4 A ) ( spare_g02_nand2_4 B ) ( spare_g02_nor2_3 A ) ( spare_g02_nor2_3 B ) ( spare_g02_nor2_4 A ) ( spare_g02_nor2_4 B ) ( spare_g02_and2_2 A ) ( spare_g02_and2_2 B ) ( spare_g02_and2_3 A ) ( spare_g02_and2_3 B ) ( spare_g02_and2_4 A ) ( spare_g02_and2_4 B ) ( spare_g02_or2_2 A ) ( spare_g02_or2_2 B ) ( spare_g02_ao21_2 A1 ) ( spare_g02_ao21_2 A2 ) ( spare_g02_ao21_2 B ) ( spare_g02_ao22_2 A1 ) ( spare_g02_ao22_2 A2 ) ( spare_g02_ao22_2 B1 ) ( spare_g02_ao22_2 B2 ) ( spare_g02_flop_2 D ) + USE SIGNAL ;
    - spare_g02_inv_1_y ( spare_g02_inv_1 Y ) + USE SIGNAL ;
    - spare_g03_lo ( spare_g03_tie L ) ( spare_g03_inv_1 A ) ( spare_g03_inv_2 A ) ( spare_g03_buf A )
      ( spare_g03_hb A ) ( spare_g03_nand2_2 A )
      ( spare_g03_nand2_2 B ) ( spare_g03_nor2_1 A ) ( spare_g03_nor2_1 B ) ( spare_g03_nor2_2 A )
      ( spare_g03_nor2_2 B ) ( spare_g03_and2 A ) ( spare_g03_and2 B ) ( spare_g03_or2 A ) ( spare_g03_or2 B )
      ( spare_g03_ao21 A1 ) ( spare_g03_ao21 A2 ) ( spare_g03_ao21 B ) ( spare_g03_aoi21 A1 )
      ( spare_g03_aoi21 A2 ) ( spare_g03_aoi21 B ) ( spare_g03_oai21 A1 ) ( spare_g03_oai21 A2 )
      ( spare_g03_oai21 B ) ( spare_g03_ao22 A1 ) ( spare_g03_ao22 A2 ) ( spare_g03_ao22 B1 )
      ( spare_g03_ao22 B2 ) ( spare_g03_aoi22 A1 ) ( spare_g03_aoi22 A2 ) ( spare_g03_aoi22 B1 )
      ( spare_g03_aoi22 B2 ) ( spare_g03_xor2 A ) ( spare_g03_xor2 B ) ( spare_g03_flop D ) ( spare_g03_flop SI )
      ( spare_g03_flop SE ) + USE SIGNAL ;
END NETS
END DESIGN
