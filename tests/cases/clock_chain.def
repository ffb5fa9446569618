VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 83005 83005 ) ;
ROW ROW_0 CoreSite 2400 3780 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2400 7560 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 2400 11340 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 2400 15120 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 2400 18900 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 2400 22680 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 2400 26460 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 2400 30240 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 2400 34020 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 2400 37800 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 2400 41580 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 2400 45360 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 2400 49140 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 2400 52920 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 2400 56700 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 2400 60480 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 2400 64260 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 2400 68040 FS DO 163 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 2400 71820 N DO 163 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 2400 75600 FS DO 163 BY 1 STEP 480 0 ;
TRACKS X 420 DO 197 STEP 420 LAYER Metal1 ;
TRACKS Y 420 DO 197 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 172 STEP 480 LAYER Metal2 ;
TRACKS Y 480 DO 172 STEP 480 LAYER Metal2 ;
TRACKS X 420 DO 197 STEP 420 LAYER Metal3 ;
TRACKS Y 420 DO 197 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 172 STEP 480 LAYER Metal4 ;
TRACKS Y 480 DO 172 STEP 480 LAYER Metal4 ;
TRACKS X 420 DO 197 STEP 420 LAYER Metal5 ;
TRACKS Y 420 DO 197 STEP 420 LAYER Metal5 ;
TRACKS X 1640 DO 36 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1640 DO 36 STEP 2280 LAYER TopMetal1 ;
TRACKS X 2000 DO 21 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 21 STEP 4000 LAYER TopMetal2 ;
COMPONENTS 42 ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 2400 56700 ) N ;
    - flop_1 sg13g2_sdfrbpq_1 + PLACED ( 3360 60480 ) FS ;
    - flop_10 sg13g2_sdfrbpq_1 + PLACED ( 4800 22680 ) FS ;
    - flop_11 sg13g2_sdfrbpq_1 + PLACED ( 2400 18900 ) N ;
    - flop_12 sg13g2_sdfrbpq_1 + PLACED ( 2400 15120 ) FS ;
    - flop_13 sg13g2_sdfrbpq_1 + PLACED ( 2400 11340 ) N ;
    - flop_14 sg13g2_sdfrbpq_1 + PLACED ( 19200 15120 ) FS ;
    - flop_15 sg13g2_sdfrbpq_1 + PLACED ( 19200 11340 ) N ;
    - flop_2 sg13g2_sdfrbpq_1 + PLACED ( 5280 52920 ) FS ;
    - flop_3 sg13g2_sdfrbpq_1 + PLACED ( 2400 49140 ) N ;
    - flop_4 sg13g2_sdfrbpq_1 + PLACED ( 2400 45360 ) FS ;
    - flop_5 sg13g2_sdfrbpq_1 + PLACED ( 8160 41580 ) N ;
    - flop_6 sg13g2_sdfrbpq_1 + PLACED ( 8640 37800 ) FS ;
    - flop_7 sg13g2_sdfrbpq_1 + PLACED ( 2400 34020 ) N ;
    - flop_8 sg13g2_sdfrbpq_1 + PLACED ( 2400 30240 ) FS ;
    - flop_9 sg13g2_sdfrbpq_1 + PLACED ( 6240 26460 ) N ;
    - late_0 sg13g2_buf_2 + PLACED ( 22080 52920 ) FS ;
    - late_1 sg13g2_buf_2 + PLACED ( 24480 52920 ) FS ;
    - late_10 sg13g2_buf_2 + PLACED ( 29280 41580 ) N ;
    - late_11 sg13g2_buf_2 + PLACED ( 31680 41580 ) N ;
    - late_12 sg13g2_buf_2 + PLACED ( 30240 37800 ) FS ;
    - late_13 sg13g2_buf_2 + PLACED ( 27840 37800 ) FS ;
    - late_14 sg13g2_buf_2 + PLACED ( 30720 34020 ) N ;
    - late_15 sg13g2_buf_2 + PLACED ( 28320 34020 ) N ;
    - late_16 sg13g2_buf_2 + PLACED ( 25920 34020 ) N ;
    - late_17 sg13g2_buf_2 + PLACED ( 23520 34020 ) N ;
    - late_18 sg13g2_buf_2 + PLACED ( 21120 34020 ) N ;
    - late_19 sg13g2_buf_2 + PLACED ( 24000 30240 ) FS ;
    - late_2 sg13g2_buf_2 + PLACED ( 23040 49140 ) N ;
    - late_20 sg13g2_buf_2 + PLACED ( 26400 30240 ) FS ;
    - late_21 sg13g2_buf_2 + PLACED ( 27840 26460 ) N ;
    - late_22 sg13g2_buf_2 + PLACED ( 25440 26460 ) N ;
    - late_23 sg13g2_buf_2 + PLACED ( 23040 26460 ) N ;
    - late_3 sg13g2_buf_2 + PLACED ( 25440 49140 ) N ;
    - late_4 sg13g2_buf_2 + PLACED ( 22080 45360 ) FS ;
    - late_5 sg13g2_buf_2 + PLACED ( 24480 45360 ) FS ;
    - late_6 sg13g2_buf_2 + PLACED ( 26880 45360 ) FS ;
    - late_7 sg13g2_buf_2 + PLACED ( 29280 45360 ) FS ;
    - late_8 sg13g2_buf_2 + PLACED ( 31680 45360 ) FS ;
    - late_9 sg13g2_buf_2 + PLACED ( 26880 41580 ) N ;
    - tie_hi sg13g2_tiehi + PLACED ( 4320 26460 ) N ;
    - tie_lo sg13g2_tielo + PLACED ( 2400 37800 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 49980 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 56700 ) N ;
    - q + NET s[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 34080 360 ) N ;
END PINS
NETS 44 ;
    - clk_core ( PIN clk_core ) ( late_0 A ) ( flop_7 CLK ) ( flop_6 CLK ) ( flop_5 CLK ) ( flop_4 CLK ) ( flop_3 CLK )
      ( flop_2 CLK ) ( flop_1 CLK ) ( flop_0 CLK ) + USE SIGNAL ;
    - d ( PIN d ) ( flop_0 D ) + USE SIGNAL ;
    - hi ( tie_hi L_HI ) ( flop_9 RESET_B ) ( flop_8 RESET_B ) ( flop_7 RESET_B ) ( flop_6 RESET_B ) ( flop_5 RESET_B ) ( flop_4 RESET_B )
      ( flop_3 RESET_B ) ( flop_2 RESET_B ) ( flop_15 RESET_B ) ( flop_14 RESET_B ) ( flop_13 RESET_B ) ( flop_12 RESET_B ) ( flop_11 RESET_B ) ( flop_10 RESET_B )
      ( flop_1 RESET_B ) ( flop_0 RESET_B ) + USE SIGNAL ;
    - late[10] ( late_9 X ) ( late_10 A ) + USE SIGNAL ;
    - late[11] ( late_11 A ) ( late_10 X ) + USE SIGNAL ;
    - late[12] ( late_12 A ) ( late_11 X ) + USE SIGNAL ;
    - late[13] ( late_13 A ) ( late_12 X ) + USE SIGNAL ;
    - late[14] ( late_14 A ) ( late_13 X ) + USE SIGNAL ;
    - late[15] ( late_15 A ) ( late_14 X ) + USE SIGNAL ;
    - late[16] ( late_16 A ) ( late_15 X ) + USE SIGNAL ;
    - late[17] ( late_17 A ) ( late_16 X ) + USE SIGNAL ;
    - late[18] ( late_18 A ) ( late_17 X ) + USE SIGNAL ;
    - late[19] ( late_19 A ) ( late_18 X ) + USE SIGNAL ;
    - late[1] ( late_1 A ) ( late_0 X ) + USE SIGNAL ;
    - late[20] ( late_20 A ) ( late_19 X ) + USE SIGNAL ;
    - late[21] ( late_21 A ) ( late_20 X ) + USE SIGNAL ;
    - late[22] ( late_22 A ) ( late_21 X ) + USE SIGNAL ;
    - late[23] ( late_23 A ) ( late_22 X ) + USE SIGNAL ;
    - late[24] ( late_23 X ) ( flop_9 CLK ) ( flop_8 CLK ) ( flop_15 CLK ) ( flop_14 CLK ) ( flop_13 CLK ) ( flop_12 CLK )
      ( flop_11 CLK ) ( flop_10 CLK ) + USE SIGNAL ;
    - late[2] ( late_2 A ) ( late_1 X ) + USE SIGNAL ;
    - late[3] ( late_3 A ) ( late_2 X ) + USE SIGNAL ;
    - late[4] ( late_4 A ) ( late_3 X ) + USE SIGNAL ;
    - late[5] ( late_5 A ) ( late_4 X ) + USE SIGNAL ;
    - late[6] ( late_6 A ) ( late_5 X ) + USE SIGNAL ;
    - late[7] ( late_7 A ) ( late_6 X ) + USE SIGNAL ;
    - late[8] ( late_8 A ) ( late_7 X ) + USE SIGNAL ;
    - late[9] ( late_9 A ) ( late_8 X ) + USE SIGNAL ;
    - lo ( tie_lo L_LO ) ( flop_9 SCE ) ( flop_9 SCD ) ( flop_8 SCE ) ( flop_8 SCD ) ( flop_7 SCE ) ( flop_7 SCD )
      ( flop_6 SCE ) ( flop_6 SCD ) ( flop_5 SCE ) ( flop_5 SCD ) ( flop_4 SCE ) ( flop_4 SCD ) ( flop_3 SCE ) ( flop_3 SCD )
      ( flop_2 SCE ) ( flop_2 SCD ) ( flop_15 SCE ) ( flop_15 SCD ) ( flop_14 SCE ) ( flop_14 SCD ) ( flop_13 SCE ) ( flop_13 SCD )
      ( flop_12 SCE ) ( flop_12 SCD ) ( flop_11 SCE ) ( flop_11 SCD ) ( flop_10 SCE ) ( flop_10 SCD ) ( flop_1 SCE ) ( flop_1 SCD )
      ( flop_0 SCE ) ( flop_0 SCD ) + USE SIGNAL ;
    - s[10] ( flop_9 Q ) ( flop_10 D ) + USE SIGNAL ;
    - s[11] ( flop_11 D ) ( flop_10 Q ) + USE SIGNAL ;
    - s[12] ( flop_12 D ) ( flop_11 Q ) + USE SIGNAL ;
    - s[13] ( flop_13 D ) ( flop_12 Q ) + USE SIGNAL ;
    - s[14] ( flop_14 D ) ( flop_13 Q ) + USE SIGNAL ;
    - s[15] ( flop_15 D ) ( flop_14 Q ) + USE SIGNAL ;
    - s[16] ( PIN q ) ( flop_15 Q ) + USE SIGNAL ;
    - s[1] ( flop_1 D ) ( flop_0 Q ) + USE SIGNAL ;
    - s[2] ( flop_2 D ) ( flop_1 Q ) + USE SIGNAL ;
    - s[3] ( flop_3 D ) ( flop_2 Q ) + USE SIGNAL ;
    - s[4] ( flop_4 D ) ( flop_3 Q ) + USE SIGNAL ;
    - s[5] ( flop_5 D ) ( flop_4 Q ) + USE SIGNAL ;
    - s[6] ( flop_6 D ) ( flop_5 Q ) + USE SIGNAL ;
    - s[7] ( flop_7 D ) ( flop_6 Q ) + USE SIGNAL ;
    - s[8] ( flop_8 D ) ( flop_7 Q ) + USE SIGNAL ;
    - s[9] ( flop_9 D ) ( flop_8 Q ) + USE SIGNAL ;
END NETS
END DESIGN
