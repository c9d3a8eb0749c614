VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_used_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 4320 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 740 BY 1 STEP 54 0 ;
COMPONENTS 333 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - fill_0 DECAPx1_ASAP7_75t_L + PLACED ( 39690 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - fill_1 FILLERxp5_ASAP7_75t_L + PLACED ( 39690 270 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_L + PLACED ( 0 540 ) N ;
    - fill_2 DECAPx1_ASAP7_75t_L + PLACED ( 39690 540 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_L + PLACED ( 0 810 ) FS ;
    - fill_3 FILLERxp5_ASAP7_75t_L + PLACED ( 39690 810 ) FS ;
    - tap_4 TAPCELL_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - fill_4 DECAPx1_ASAP7_75t_L + PLACED ( 39690 1080 ) N ;
    - tap_5 TAPCELL_ASAP7_75t_L + PLACED ( 0 1350 ) FS ;
    - fill_5 FILLERxp5_ASAP7_75t_L + PLACED ( 39690 1350 ) FS ;
    - tap_6 TAPCELL_ASAP7_75t_L + PLACED ( 0 1620 ) N ;
    - fill_6 DECAPx1_ASAP7_75t_L + PLACED ( 39690 1620 ) N ;
    - tap_7 TAPCELL_ASAP7_75t_L + PLACED ( 0 1890 ) FS ;
    - fill_7 FILLERxp5_ASAP7_75t_L + PLACED ( 39690 1890 ) FS ;
    - tap_8 TAPCELL_ASAP7_75t_L + PLACED ( 0 2160 ) N ;
    - fill_8 DECAPx1_ASAP7_75t_L + PLACED ( 39690 2160 ) N ;
    - tap_9 TAPCELL_ASAP7_75t_L + PLACED ( 0 2430 ) FS ;
    - fill_9 FILLERxp5_ASAP7_75t_L + PLACED ( 39690 2430 ) FS ;
    - tap_10 TAPCELL_ASAP7_75t_L + PLACED ( 0 2700 ) N ;
    - fill_10 DECAPx1_ASAP7_75t_L + PLACED ( 39690 2700 ) N ;
    - tap_11 TAPCELL_ASAP7_75t_L + PLACED ( 0 2970 ) FS ;
    - fill_11 FILLERxp5_ASAP7_75t_L + PLACED ( 39690 2970 ) FS ;
    - tap_12 TAPCELL_ASAP7_75t_L + PLACED ( 0 3240 ) N ;
    - fill_12 DECAPx1_ASAP7_75t_L + PLACED ( 39690 3240 ) N ;
    - tap_13 TAPCELL_ASAP7_75t_L + PLACED ( 0 3510 ) FS ;
    - fill_13 FILLERxp5_ASAP7_75t_L + PLACED ( 39690 3510 ) FS ;
    - tap_14 TAPCELL_ASAP7_75t_L + PLACED ( 0 3780 ) N ;
    - fill_14 DECAPx1_ASAP7_75t_L + PLACED ( 39690 3780 ) N ;
    - tap_15 TAPCELL_ASAP7_75t_L + PLACED ( 0 4050 ) FS ;
    - fill_15 FILLERxp5_ASAP7_75t_L + PLACED ( 39690 4050 ) FS ;
    - u_f000 NAND2xp5_ASAP7_75t_L + PLACED ( 378 0 ) N ;
    - u_f001 INVx1_ASAP7_75t_L + PLACED ( 1728 0 ) N ;
    - u_f002 INVx1_ASAP7_75t_L + PLACED ( 3132 0 ) N ;
    - u_f003 NAND2xp5_ASAP7_75t_L + PLACED ( 4482 0 ) N ;
    - u_f004 INVx1_ASAP7_75t_L + PLACED ( 5886 0 ) N ;
    - u_f005 INVx1_ASAP7_75t_L + PLACED ( 7236 0 ) N ;
    - u_f006 NAND2xp5_ASAP7_75t_L + PLACED ( 8640 0 ) N ;
    - u_f007 INVx1_ASAP7_75t_L + PLACED ( 9990 0 ) N ;
    - u_f008 INVx1_ASAP7_75t_L + PLACED ( 11394 0 ) N ;
    - u_f009 NAND2xp5_ASAP7_75t_L + PLACED ( 12744 0 ) N ;
    - u_f010 INVx1_ASAP7_75t_L + PLACED ( 14148 0 ) N ;
    - u_f011 INVx1_ASAP7_75t_L + PLACED ( 15498 0 ) N ;
    - u_f012 NAND2xp5_ASAP7_75t_L + PLACED ( 16848 0 ) N ;
    - u_f013 INVx1_ASAP7_75t_L + PLACED ( 18252 0 ) N ;
    - u_f014 INVx1_ASAP7_75t_L + PLACED ( 19602 0 ) N ;
    - u_f015 NAND2xp5_ASAP7_75t_L + PLACED ( 21006 0 ) N ;
    - u_f016 INVx1_ASAP7_75t_L + PLACED ( 22356 0 ) N ;
    - u_f017 INVx1_ASAP7_75t_L + PLACED ( 23760 0 ) N ;
    - u_f018 NAND2xp5_ASAP7_75t_L + PLACED ( 25110 0 ) N ;
    - u_f019 INVx1_ASAP7_75t_L + PLACED ( 26514 0 ) N ;
    - u_f020 INVx1_ASAP7_75t_L + PLACED ( 27864 0 ) N ;
    - u_f021 NAND2xp5_ASAP7_75t_L + PLACED ( 29268 0 ) N ;
    - u_f022 INVx1_ASAP7_75t_L + PLACED ( 30618 0 ) N ;
    - u_f023 INVx1_ASAP7_75t_L + PLACED ( 32022 0 ) N ;
    - u_f024 NAND2xp5_ASAP7_75t_L + PLACED ( 33372 0 ) N ;
    - u_f025 INVx1_ASAP7_75t_L + PLACED ( 34722 0 ) N ;
    - u_f026 INVx1_ASAP7_75t_L + PLACED ( 36126 0 ) N ;
    - u_f027 NAND2xp5_ASAP7_75t_L + PLACED ( 37476 0 ) N ;
    - u_f028 INVx1_ASAP7_75t_L + PLACED ( 378 270 ) FS ;
    - u_f029 INVx1_ASAP7_75t_L + PLACED ( 1728 270 ) FS ;
    - u_f030 NAND2xp5_ASAP7_75t_L + PLACED ( 3132 270 ) FS ;
    - u_f031 INVx1_ASAP7_75t_L + PLACED ( 4482 270 ) FS ;
    - u_f032 INVx1_ASAP7_75t_L + PLACED ( 5886 270 ) FS ;
    - u_f033 NAND2xp5_ASAP7_75t_L + PLACED ( 7236 270 ) FS ;
    - u_f034 INVx1_ASAP7_75t_L + PLACED ( 8640 270 ) FS ;
    - u_f035 INVx1_ASAP7_75t_L + PLACED ( 9990 270 ) FS ;
    - u_f036 NAND2xp5_ASAP7_75t_L + PLACED ( 11394 270 ) FS ;
    - u_f037 INVx1_ASAP7_75t_L + PLACED ( 12744 270 ) FS ;
    - u_f038 INVx1_ASAP7_75t_L + PLACED ( 14148 270 ) FS ;
    - u_f039 NAND2xp5_ASAP7_75t_L + PLACED ( 15498 270 ) FS ;
    - u_f040 INVx1_ASAP7_75t_L + PLACED ( 16848 270 ) FS ;
    - u_f041 INVx1_ASAP7_75t_L + PLACED ( 18252 270 ) FS ;
    - u_f042 NAND2xp5_ASAP7_75t_L + PLACED ( 19602 270 ) FS ;
    - u_f043 INVx1_ASAP7_75t_L + PLACED ( 21006 270 ) FS ;
    - u_f044 INVx1_ASAP7_75t_L + PLACED ( 22356 270 ) FS ;
    - u_f045 NAND2xp5_ASAP7_75t_L + PLACED ( 23760 270 ) FS ;
    - u_f046 INVx1_ASAP7_75t_L + PLACED ( 25110 270 ) FS ;
    - u_f047 INVx1_ASAP7_75t_L + PLACED ( 26514 270 ) FS ;
    - u_f048 NAND2xp5_ASAP7_75t_L + PLACED ( 27864 270 ) FS ;
    - u_f049 INVx1_ASAP7_75t_L + PLACED ( 29268 270 ) FS ;
    - u_f050 INVx1_ASAP7_75t_L + PLACED ( 30618 270 ) FS ;
    - u_f051 NAND2xp5_ASAP7_75t_L + PLACED ( 32022 270 ) FS ;
    - u_f052 INVx1_ASAP7_75t_L + PLACED ( 33372 270 ) FS ;
    - u_f053 INVx1_ASAP7_75t_L + PLACED ( 34722 270 ) FS ;
    - u_f054 NAND2xp5_ASAP7_75t_L + PLACED ( 36126 270 ) FS ;
    - u_f055 INVx1_ASAP7_75t_L + PLACED ( 37476 270 ) FS ;
    - u_f056 INVx1_ASAP7_75t_L + PLACED ( 378 540 ) N ;
    - u_f057 NAND2xp5_ASAP7_75t_L + PLACED ( 1728 540 ) N ;
    - u_f058 INVx1_ASAP7_75t_L + PLACED ( 3132 540 ) N ;
    - u_f059 INVx1_ASAP7_75t_L + PLACED ( 4482 540 ) N ;
    - u_f060 NAND2xp5_ASAP7_75t_L + PLACED ( 5886 540 ) N ;
    - u_f061 INVx1_ASAP7_75t_L + PLACED ( 7236 540 ) N ;
    - u_f062 INVx1_ASAP7_75t_L + PLACED ( 8640 540 ) N ;
    - u_f063 NAND2xp5_ASAP7_75t_L + PLACED ( 9990 540 ) N ;
    - u_f064 INVx1_ASAP7_75t_L + PLACED ( 11394 540 ) N ;
    - u_f065 INVx1_ASAP7_75t_L + PLACED ( 12744 540 ) N ;
    - u_f066 NAND2xp5_ASAP7_75t_L + PLACED ( 14148 540 ) N ;
    - u_f067 INVx1_ASAP7_75t_L + PLACED ( 15498 540 ) N ;
    - u_f068 INVx1_ASAP7_75t_L + PLACED ( 16848 540 ) N ;
    - u_f069 NAND2xp5_ASAP7_75t_L + PLACED ( 18252 540 ) N ;
    - u_f070 INVx1_ASAP7_75t_L + PLACED ( 19602 540 ) N ;
    - u_f071 INVx1_ASAP7_75t_L + PLACED ( 21006 540 ) N ;
    - u_f072 NAND2xp5_ASAP7_75t_L + PLACED ( 22356 540 ) N ;
    - u_f073 INVx1_ASAP7_75t_L + PLACED ( 23760 540 ) N ;
    - u_f074 INVx1_ASAP7_75t_L + PLACED ( 25110 540 ) N ;
    - u_f075 NAND2xp5_ASAP7_75t_L + PLACED ( 26514 540 ) N ;
    - u_f076 INVx1_ASAP7_75t_L + PLACED ( 27864 540 ) N ;
    - u_f077 INVx1_ASAP7_75t_L + PLACED ( 29268 540 ) N ;
    - u_f078 NAND2xp5_ASAP7_75t_L + PLACED ( 30618 540 ) N ;
    - u_f079 INVx1_ASAP7_75t_L + PLACED ( 32022 540 ) N ;
    - u_f080 INVx1_ASAP7_75t_L + PLACED ( 33372 540 ) N ;
    - u_f081 NAND2xp5_ASAP7_75t_L + PLACED ( 34722 540 ) N ;
    - u_f082 INVx1_ASAP7_75t_L + PLACED ( 36126 540 ) N ;
    - u_f083 INVx1_ASAP7_75t_L + PLACED ( 37476 540 ) N ;
    - u_f084 NAND2xp5_ASAP7_75t_L + PLACED ( 378 810 ) FS ;
    - u_f085 INVx1_ASAP7_75t_L + PLACED ( 1728 810 ) FS ;
    - u_f086 INVx1_ASAP7_75t_L + PLACED ( 3132 810 ) FS ;
    - u_f087 NAND2xp5_ASAP7_75t_L + PLACED ( 4482 810 ) FS ;
    - u_f088 INVx1_ASAP7_75t_L + PLACED ( 5886 810 ) FS ;
    - u_f089 INVx1_ASAP7_75t_L + PLACED ( 7236 810 ) FS ;
    - u_f090 NAND2xp5_ASAP7_75t_L + PLACED ( 8640 810 ) FS ;
    - u_f091 INVx1_ASAP7_75t_L + PLACED ( 9990 810 ) FS ;
    - u_f092 INVx1_ASAP7_75t_L + PLACED ( 11394 810 ) FS ;
    - u_f093 NAND2xp5_ASAP7_75t_L + PLACED ( 12744 810 ) FS ;
    - u_f094 INVx1_ASAP7_75t_L + PLACED ( 14148 810 ) FS ;
    - u_f095 INVx1_ASAP7_75t_L + PLACED ( 15498 810 ) FS ;
    - u_f096 NAND2xp5_ASAP7_75t_L + PLACED ( 16848 810 ) FS ;
    - u_f097 INVx1_ASAP7_75t_L + PLACED ( 18252 810 ) FS ;
    - u_f098 INVx1_ASAP7_75t_L + PLACED ( 19602 810 ) FS ;
    - u_f099 NAND2xp5_ASAP7_75t_L + PLACED ( 21006 810 ) FS ;
    - u_f100 INVx1_ASAP7_75t_L + PLACED ( 22356 810 ) FS ;
    - u_f101 INVx1_ASAP7_75t_L + PLACED ( 23760 810 ) FS ;
    - u_f102 NAND2xp5_ASAP7_75t_L + PLACED ( 25110 810 ) FS ;
    - u_f103 INVx1_ASAP7_75t_L + PLACED ( 26514 810 ) FS ;
    - u_f104 INVx1_ASAP7_75t_L + PLACED ( 27864 810 ) FS ;
    - u_f105 NAND2xp5_ASAP7_75t_L + PLACED ( 29268 810 ) FS ;
    - u_f106 INVx1_ASAP7_75t_L + PLACED ( 30618 810 ) FS ;
    - u_f107 INVx1_ASAP7_75t_L + PLACED ( 32022 810 ) FS ;
    - u_f108 NAND2xp5_ASAP7_75t_L + PLACED ( 33372 810 ) FS ;
    - u_f109 INVx1_ASAP7_75t_L + PLACED ( 34722 810 ) FS ;
    - u_f110 INVx1_ASAP7_75t_L + PLACED ( 36126 810 ) FS ;
    - u_f111 NAND2xp5_ASAP7_75t_L + PLACED ( 37476 810 ) FS ;
    - u_f112 INVx1_ASAP7_75t_L + PLACED ( 378 1080 ) N ;
    - u_f113 INVx1_ASAP7_75t_L + PLACED ( 1728 1080 ) N ;
    - u_f114 NAND2xp5_ASAP7_75t_L + PLACED ( 3132 1080 ) N ;
    - u_f115 INVx1_ASAP7_75t_L + PLACED ( 4482 1080 ) N ;
    - u_f116 INVx1_ASAP7_75t_L + PLACED ( 5886 1080 ) N ;
    - u_f117 NAND2xp5_ASAP7_75t_L + PLACED ( 7236 1080 ) N ;
    - u_f118 INVx1_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
    - u_f119 INVx1_ASAP7_75t_L + PLACED ( 9990 1080 ) N ;
    - u_f120 NAND2xp5_ASAP7_75t_L + PLACED ( 11394 1080 ) N ;
    - u_f121 INVx1_ASAP7_75t_L + PLACED ( 12744 1080 ) N ;
    - u_f122 INVx1_ASAP7_75t_L + PLACED ( 14148 1080 ) N ;
    - u_f123 NAND2xp5_ASAP7_75t_L + PLACED ( 15498 1080 ) N ;
    - u_f124 INVx1_ASAP7_75t_L + PLACED ( 16848 1080 ) N ;
    - u_f125 INVx1_ASAP7_75t_L + PLACED ( 18252 1080 ) N ;
    - u_f126 NAND2xp5_ASAP7_75t_L + PLACED ( 19602 1080 ) N ;
    - u_f127 INVx1_ASAP7_75t_L + PLACED ( 21006 1080 ) N ;
    - u_f128 INVx1_ASAP7_75t_L + PLACED ( 22356 1080 ) N ;
    - u_f129 NAND2xp5_ASAP7_75t_L + PLACED ( 23760 1080 ) N ;
    - u_f130 INVx1_ASAP7_75t_L + PLACED ( 25110 1080 ) N ;
    - u_f131 INVx1_ASAP7_75t_L + PLACED ( 26514 1080 ) N ;
    - u_f132 NAND2xp5_ASAP7_75t_L + PLACED ( 27864 1080 ) N ;
    - u_f133 INVx1_ASAP7_75t_L + PLACED ( 29268 1080 ) N ;
    - u_f134 INVx1_ASAP7_75t_L + PLACED ( 30618 1080 ) N ;
    - u_f135 NAND2xp5_ASAP7_75t_L + PLACED ( 32022 1080 ) N ;
    - u_f136 INVx1_ASAP7_75t_L + PLACED ( 33372 1080 ) N ;
    - u_f137 INVx1_ASAP7_75t_L + PLACED ( 34722 1080 ) N ;
    - u_f138 NAND2xp5_ASAP7_75t_L + PLACED ( 36126 1080 ) N ;
    - u_f139 INVx1_ASAP7_75t_L + PLACED ( 37476 1080 ) N ;
    - u_f140 INVx1_ASAP7_75t_L + PLACED ( 378 1350 ) FS ;
    - u_f141 NAND2xp5_ASAP7_75t_L + PLACED ( 1728 1350 ) FS ;
    - u_f142 INVx1_ASAP7_75t_L + PLACED ( 3132 1350 ) FS ;
    - u_f143 INVx1_ASAP7_75t_L + PLACED ( 4482 1350 ) FS ;
    - u_f144 NAND2xp5_ASAP7_75t_L + PLACED ( 5886 1350 ) FS ;
    - u_f145 INVx1_ASAP7_75t_L + PLACED ( 7236 1350 ) FS ;
    - u_f146 INVx1_ASAP7_75t_L + PLACED ( 8640 1350 ) FS ;
    - u_f147 NAND2xp5_ASAP7_75t_L + PLACED ( 9990 1350 ) FS ;
    - u_f148 INVx1_ASAP7_75t_L + PLACED ( 11394 1350 ) FS ;
    - u_f149 INVx1_ASAP7_75t_L + PLACED ( 12744 1350 ) FS ;
    - u_f150 NAND2xp5_ASAP7_75t_L + PLACED ( 14148 1350 ) FS ;
    - u_f151 INVx1_ASAP7_75t_L + PLACED ( 15498 1350 ) FS ;
    - u_f152 INVx1_ASAP7_75t_L + PLACED ( 16848 1350 ) FS ;
    - u_f153 NAND2xp5_ASAP7_75t_L + PLACED ( 18252 1350 ) FS ;
    - u_f154 INVx1_ASAP7_75t_L + PLACED ( 19602 1350 ) FS ;
    - u_f155 INVx1_ASAP7_75t_L + PLACED ( 21006 1350 ) FS ;
    - u_f156 NAND2xp5_ASAP7_75t_L + PLACED ( 22356 1350 ) FS ;
    - u_f157 INVx1_ASAP7_75t_L + PLACED ( 23760 1350 ) FS ;
    - u_f158 INVx1_ASAP7_75t_L + PLACED ( 25110 1350 ) FS ;
    - u_f159 NAND2xp5_ASAP7_75t_L + PLACED ( 26514 1350 ) FS ;
    - u_f160 INVx1_ASAP7_75t_L + PLACED ( 27864 1350 ) FS ;
    - u_f161 INVx1_ASAP7_75t_L + PLACED ( 29268 1350 ) FS ;
    - u_f162 NAND2xp5_ASAP7_75t_L + PLACED ( 30618 1350 ) FS ;
    - u_f163 INVx1_ASAP7_75t_L + PLACED ( 32022 1350 ) FS ;
    - u_f164 INVx1_ASAP7_75t_L + PLACED ( 33372 1350 ) FS ;
    - u_f165 NAND2xp5_ASAP7_75t_L + PLACED ( 34722 1350 ) FS ;
    - u_f166 INVx1_ASAP7_75t_L + PLACED ( 36126 1350 ) FS ;
    - u_f167 INVx1_ASAP7_75t_L + PLACED ( 37476 1350 ) FS ;
    - u_f168 NAND2xp5_ASAP7_75t_L + PLACED ( 378 1620 ) N ;
    - u_f169 INVx1_ASAP7_75t_L + PLACED ( 1728 1620 ) N ;
    - u_f170 INVx1_ASAP7_75t_L + PLACED ( 3132 1620 ) N ;
    - u_f171 NAND2xp5_ASAP7_75t_L + PLACED ( 4482 1620 ) N ;
    - u_f172 INVx1_ASAP7_75t_L + PLACED ( 5886 1620 ) N ;
    - u_f173 INVx1_ASAP7_75t_L + PLACED ( 7236 1620 ) N ;
    - u_f174 NAND2xp5_ASAP7_75t_L + PLACED ( 8640 1620 ) N ;
    - u_f175 INVx1_ASAP7_75t_L + PLACED ( 9990 1620 ) N ;
    - u_f176 INVx1_ASAP7_75t_L + PLACED ( 11394 1620 ) N ;
    - u_f177 NAND2xp5_ASAP7_75t_L + PLACED ( 12744 1620 ) N ;
    - u_f178 INVx1_ASAP7_75t_L + PLACED ( 14148 1620 ) N ;
    - u_f179 INVx1_ASAP7_75t_L + PLACED ( 15498 1620 ) N ;
    - u_f180 NAND2xp5_ASAP7_75t_L + PLACED ( 16848 1620 ) N ;
    - u_f181 INVx1_ASAP7_75t_L + PLACED ( 18252 1620 ) N ;
    - u_f182 INVx1_ASAP7_75t_L + PLACED ( 19602 1620 ) N ;
    - u_f183 NAND2xp5_ASAP7_75t_L + PLACED ( 21006 1620 ) N ;
    - u_f184 INVx1_ASAP7_75t_L + PLACED ( 22356 1620 ) N ;
    - u_f185 INVx1_ASAP7_75t_L + PLACED ( 23760 1620 ) N ;
    - u_f186 NAND2xp5_ASAP7_75t_L + PLACED ( 25110 1620 ) N ;
    - u_f187 INVx1_ASAP7_75t_L + PLACED ( 26514 1620 ) N ;
    - u_f188 INVx1_ASAP7_75t_L + PLACED ( 27864 1620 ) N ;
    - u_f189 NAND2xp5_ASAP7_75t_L + PLACED ( 29268 1620 ) N ;
    - u_f190 INVx1_ASAP7_75t_L + PLACED ( 30618 1620 ) N ;
    - u_f191 INVx1_ASAP7_75t_L + PLACED ( 32022 1620 ) N ;
    - u_f192 NAND2xp5_ASAP7_75t_L + PLACED ( 33372 1620 ) N ;
    - u_f193 INVx1_ASAP7_75t_L + PLACED ( 34722 1620 ) N ;
    - u_f194 INVx1_ASAP7_75t_L + PLACED ( 36126 1620 ) N ;
    - u_f195 NAND2xp5_ASAP7_75t_L + PLACED ( 37476 1620 ) N ;
    - u_f196 INVx1_ASAP7_75t_L + PLACED ( 378 1890 ) FS ;
    - u_f197 INVx1_ASAP7_75t_L + PLACED ( 1728 1890 ) FS ;
    - u_f198 NAND2xp5_ASAP7_75t_L + PLACED ( 3132 1890 ) FS ;
    - u_f199 INVx1_ASAP7_75t_L + PLACED ( 4482 1890 ) FS ;
    - u_f200 INVx1_ASAP7_75t_L + PLACED ( 5886 1890 ) FS ;
    - u_f201 NAND2xp5_ASAP7_75t_L + PLACED ( 7236 1890 ) FS ;
    - u_f202 INVx1_ASAP7_75t_L + PLACED ( 8640 1890 ) FS ;
    - u_f203 INVx1_ASAP7_75t_L + PLACED ( 9990 1890 ) FS ;
    - u_f204 NAND2xp5_ASAP7_75t_L + PLACED ( 11394 1890 ) FS ;
    - u_f205 INVx1_ASAP7_75t_L + PLACED ( 12744 1890 ) FS ;
    - u_f206 INVx1_ASAP7_75t_L + PLACED ( 14148 1890 ) FS ;
    - u_f207 NAND2xp5_ASAP7_75t_L + PLACED ( 15498 1890 ) FS ;
    - u_f208 INVx1_ASAP7_75t_L + PLACED ( 16848 1890 ) FS ;
    - u_f209 INVx1_ASAP7_75t_L + PLACED ( 18252 1890 ) FS ;
    - u_f210 NAND2xp5_ASAP7_75t_L + PLACED ( 19602 1890 ) FS ;
    - u_f211 INVx1_ASAP7_75t_L + PLACED ( 21006 1890 ) FS ;
    - u_f212 INVx1_ASAP7_75t_L + PLACED ( 22356 1890 ) FS ;
    - u_f213 NAND2xp5_ASAP7_75t_L + PLACED ( 23760 1890 ) FS ;
    - u_f214 INVx1_ASAP7_75t_L + PLACED ( 25110 1890 ) FS ;
    - u_f215 INVx1_ASAP7_75t_L + PLACED ( 26514 1890 ) FS ;
    - u_f216 NAND2xp5_ASAP7_75t_L + PLACED ( 27864 1890 ) FS ;
    - u_f217 INVx1_ASAP7_75t_L + PLACED ( 29268 1890 ) FS ;
    - u_f218 INVx1_ASAP7_75t_L + PLACED ( 30618 1890 ) FS ;
    - u_f219 NAND2xp5_ASAP7_75t_L + PLACED ( 32022 1890 ) FS ;
    - u_f220 INVx1_ASAP7_75t_L + PLACED ( 33372 1890 ) FS ;
    - u_f221 INVx1_ASAP7_75t_L + PLACED ( 34722 1890 ) FS ;
    - u_f222 NAND2xp5_ASAP7_75t_L + PLACED ( 36126 1890 ) FS ;
    - u_f223 INVx1_ASAP7_75t_L + PLACED ( 37476 1890 ) FS ;
    - u_f224 INVx1_ASAP7_75t_L + PLACED ( 378 2160 ) N ;
    - u_f225 NAND2xp5_ASAP7_75t_L + PLACED ( 1728 2160 ) N ;
    - u_f226 INVx1_ASAP7_75t_L + PLACED ( 3132 2160 ) N ;
    - u_f227 INVx1_ASAP7_75t_L + PLACED ( 4482 2160 ) N ;
    - u_f228 NAND2xp5_ASAP7_75t_L + PLACED ( 5886 2160 ) N ;
    - u_f229 INVx1_ASAP7_75t_L + PLACED ( 7236 2160 ) N ;
    - u_f230 INVx1_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
    - u_f231 NAND2xp5_ASAP7_75t_L + PLACED ( 9990 2160 ) N ;
    - u_f232 INVx1_ASAP7_75t_L + PLACED ( 11394 2160 ) N ;
    - u_f233 INVx1_ASAP7_75t_L + PLACED ( 12744 2160 ) N ;
    - u_f234 NAND2xp5_ASAP7_75t_L + PLACED ( 14148 2160 ) N ;
    - u_f235 INVx1_ASAP7_75t_L + PLACED ( 15498 2160 ) N ;
    - u_f236 INVx1_ASAP7_75t_L + PLACED ( 16848 2160 ) N ;
    - u_f237 NAND2xp5_ASAP7_75t_L + PLACED ( 18252 2160 ) N ;
    - u_f238 INVx1_ASAP7_75t_L + PLACED ( 19602 2160 ) N ;
    - u_f239 INVx1_ASAP7_75t_L + PLACED ( 21006 2160 ) N ;
    - u_f240 NAND2xp5_ASAP7_75t_L + PLACED ( 22356 2160 ) N ;
    - u_f241 INVx1_ASAP7_75t_L + PLACED ( 23760 2160 ) N ;
    - u_f242 INVx1_ASAP7_75t_L + PLACED ( 25110 2160 ) N ;
    - u_f243 NAND2xp5_ASAP7_75t_L + PLACED ( 26514 2160 ) N ;
    - u_f244 INVx1_ASAP7_75t_L + PLACED ( 27864 2160 ) N ;
    - u_f245 INVx1_ASAP7_75t_L + PLACED ( 29268 2160 ) N ;
    - u_f246 NAND2xp5_ASAP7_75t_L + PLACED ( 30618 2160 ) N ;
    - u_f247 INVx1_ASAP7_75t_L + PLACED ( 32022 2160 ) N ;
    - u_f248 INVx1_ASAP7_75t_L + PLACED ( 33372 2160 ) N ;
    - u_f249 NAND2xp5_ASAP7_75t_L + PLACED ( 34722 2160 ) N ;
    - u_f250 INVx1_ASAP7_75t_L + PLACED ( 36126 2160 ) N ;
    - u_f251 INVx1_ASAP7_75t_L + PLACED ( 37476 2160 ) N ;
    - u_f252 NAND2xp5_ASAP7_75t_L + PLACED ( 378 2430 ) FS ;
    - u_f253 INVx1_ASAP7_75t_L + PLACED ( 1728 2430 ) FS ;
    - u_f254 INVx1_ASAP7_75t_L + PLACED ( 3132 2430 ) FS ;
    - u_f255 NAND2xp5_ASAP7_75t_L + PLACED ( 4482 2430 ) FS ;
    - u_f256 INVx1_ASAP7_75t_L + PLACED ( 5886 2430 ) FS ;
    - u_f257 INVx1_ASAP7_75t_L + PLACED ( 7236 2430 ) FS ;
    - u_f258 NAND2xp5_ASAP7_75t_L + PLACED ( 8640 2430 ) FS ;
    - u_f259 INVx1_ASAP7_75t_L + PLACED ( 9990 2430 ) FS ;
    - u_f260 INVx1_ASAP7_75t_L + PLACED ( 11394 2430 ) FS ;
    - u_f261 NAND2xp5_ASAP7_75t_L + PLACED ( 12744 2430 ) FS ;
    - u_f262 INVx1_ASAP7_75t_L + PLACED ( 14148 2430 ) FS ;
    - u_f263 INVx1_ASAP7_75t_L + PLACED ( 15498 2430 ) FS ;
    - u_f264 NAND2xp5_ASAP7_75t_L + PLACED ( 16848 2430 ) FS ;
    - u_f265 INVx1_ASAP7_75t_L + PLACED ( 18252 2430 ) FS ;
    - u_f266 INVx1_ASAP7_75t_L + PLACED ( 19602 2430 ) FS ;
    - u_f267 NAND2xp5_ASAP7_75t_L + PLACED ( 21006 2430 ) FS ;
    - u_f268 INVx1_ASAP7_75t_L + PLACED ( 22356 2430 ) FS ;
    - u_f269 INVx1_ASAP7_75t_L + PLACED ( 23760 2430 ) FS ;
    - u_f270 NAND2xp5_ASAP7_75t_L + PLACED ( 25110 2430 ) FS ;
    - u_f271 INVx1_ASAP7_75t_L + PLACED ( 26514 2430 ) FS ;
    - u_f272 INVx1_ASAP7_75t_L + PLACED ( 27864 2430 ) FS ;
    - u_f273 NAND2xp5_ASAP7_75t_L + PLACED ( 29268 2430 ) FS ;
    - u_f274 INVx1_ASAP7_75t_L + PLACED ( 30618 2430 ) FS ;
    - u_f275 INVx1_ASAP7_75t_L + PLACED ( 32022 2430 ) FS ;
    - u_f276 NAND2xp5_ASAP7_75t_L + PLACED ( 33372 2430 ) FS ;
    - u_f277 INVx1_ASAP7_75t_L + PLACED ( 34722 2430 ) FS ;
    - u_f278 INVx1_ASAP7_75t_L + PLACED ( 36126 2430 ) FS ;
    - u_f279 NAND2xp5_ASAP7_75t_L + PLACED ( 37476 2430 ) FS ;
    - clkbuf_0 BUFx12_ASAP7_75t_L + PLACED ( 18954 2700 ) N ;
    - clkbuf_1_0 BUFx12_ASAP7_75t_L + PLACED ( 8964 2970 ) FS ;
    - clkbuf_1_1 BUFx12_ASAP7_75t_L + PLACED ( 28998 2970 ) FS ;
    - u_icg ICGx1_ASAP7_75t_L + PLACED ( 30996 3240 ) N ;
    - u_tielo TIELOx1_ASAP7_75t_L + PLACED ( 32994 3240 ) N ;
    - u_r0 DFFHQNx1_ASAP7_75t_L + PLACED ( 5994 3510 ) FS ;
    - u_r1 DFFHQNx1_ASAP7_75t_L + PLACED ( 11988 3510 ) FS ;
    - u_r2 DFFHQNx1_ASAP7_75t_L + PLACED ( 27000 3510 ) FS ;
    - u_r3 DFFHQNx1_ASAP7_75t_L + PLACED ( 32994 3510 ) FS ;
    - spare_c01_nand2_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 6480 3780 ) N ;
    - spare_c01_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 6696 3780 ) N ;
    - spare_c01_inv_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 7128 3780 ) N ;
    - spare_c01_inv_0 INVx1_ASAP7_75t_L + PLACED ( 7344 3780 ) N ;
    - spare_c01_dff_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 6480 4050 ) FS ;
    - spare_c01_dff_0 SDFHx1_ASAP7_75t_L + PLACED ( 6696 4050 ) FS ;
    - spare_c02_nand2_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 28458 3780 ) N ;
    - spare_c02_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 28674 3780 ) N ;
    - spare_c02_inv_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 29106 3780 ) N ;
    - spare_c02_inv_0 INVx1_ASAP7_75t_L + PLACED ( 29322 3780 ) N ;
    - spare_c02_dff_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 28458 4050 ) FS ;
    - spare_c02_dff_0 SDFHx1_ASAP7_75t_L + PLACED ( 28674 4050 ) FS ;
END COMPONENTS
PINS 4 ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 540 ) E ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1080 ) E ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1620 ) E ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2160 ) E ;
END PINS
NETS 301 ;
    - din ( PIN din ) ( u_f000 A ) ;
    - en ( PIN en ) ( u_f000 B ) ( u_f012 B ) ( u_f015 B ) ( u_f018 B ) ( u_f021 B ) ( u_f024 B ) ( u_f027 B ) ( u_f030 B ) ( u_f033 B ) ( u_f036 B ) ( u_f039 B ) ( u_f042 B ) ( u_f045 B ) ( u_f048 B ) ( u_f051 B ) ( u_f054 B ) ( u_f057 B ) ( u_f063 B ) ( u_f066 B ) ( u_f069 B ) ( u_f072 B ) ( u_f075 B ) ( u_f078 B ) ( u_f081 B ) ( u_f084 B ) ( u_f087 B ) ( u_f090 B ) ( u_f093 B ) ( u_f096 B ) ( u_f099 B ) ( u_f102 B ) ( u_f105 B ) ( u_f108 B ) ( u_f111 B ) ( u_f114 B ) ( u_f117 B ) ( u_f123 B ) ( u_f126 B ) ( u_f129 B ) ( u_f132 B ) ( u_f135 B ) ( u_f138 B ) ( u_f141 B ) ( u_f144 B ) ( u_f147 B ) ( u_f150 B ) ( u_f153 B ) ( u_f156 B ) ( u_f159 B ) ( u_f162 B ) ( u_f165 B ) ( u_f168 B ) ( u_f171 B ) ( u_f174 B ) ( u_f177 B ) ( u_f183 B ) ( u_f186 B ) ( u_f189 B ) ( u_f192 B ) ( u_f195 B ) ( u_f198 B ) ( u_f201 B ) ( u_f204 B ) ( u_f207 B ) ( u_f210 B ) ( u_f213 B ) ( u_f216 B ) ( u_f219 B ) ( u_f222 B ) ( u_f225 B ) ( u_f228 B ) ( u_f231 B ) ( u_f234 B ) ( u_f237 B ) ( u_f243 B ) ( u_f246 B ) ( u_f249 B ) ( u_f252 B ) ( u_f255 B ) ( u_f258 B ) ( u_f261 B ) ( u_f264 B ) ( u_f267 B ) ( u_f270 B ) ( u_f273 B ) ( u_f276 B ) ( u_f279 B ) ( u_icg ENA ) ;
    - dout ( PIN dout ) ( u_f279 Y ) ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - n000 ( u_f000 Y ) ( u_f001 A ) ;
    - n001 ( u_f001 Y ) ( u_f002 A ) ;
    - n002 ( u_f002 Y ) ( u_f003 A ) ;
    - n003 ( u_f003 Y ) ( u_f004 A ) ;
    - n004 ( u_f004 Y ) ( u_f005 A ) ;
    - n005 ( u_f005 Y ) ( u_f006 A ) ;
    - n006 ( u_f006 Y ) ( u_f007 A ) ;
    - n007 ( u_f007 Y ) ( u_f008 A ) ;
    - n008 ( u_f008 Y ) ( u_f009 A ) ;
    - n009 ( u_f009 Y ) ( u_f010 A ) ;
    - n010 ( u_f010 Y ) ( u_f011 A ) ( spare_c01_nand2_0 A ) ;
    - n011 ( u_f011 Y ) ( u_f012 A ) ( spare_c01_nand2_0 B ) ;
    - n012 ( u_f012 Y ) ( u_f013 A ) ;
    - n013 ( u_f013 Y ) ( u_f014 A ) ;
    - n014 ( u_f014 Y ) ( u_f015 A ) ;
    - n015 ( u_f015 Y ) ( u_f016 A ) ;
    - n016 ( u_f016 Y ) ( u_f017 A ) ;
    - n017 ( u_f017 Y ) ( u_f018 A ) ;
    - n018 ( u_f018 Y ) ( u_f019 A ) ;
    - n019 ( u_f019 Y ) ( u_f020 A ) ;
    - n020 ( u_f020 Y ) ( u_f021 A ) ( spare_c02_inv_0 A ) ;
    - n021 ( u_f021 Y ) ( u_f022 A ) ;
    - n022 ( u_f022 Y ) ( u_f023 A ) ;
    - n023 ( u_f023 Y ) ( u_f024 A ) ;
    - n024 ( u_f024 Y ) ( u_f025 A ) ;
    - n025 ( u_f025 Y ) ( u_f026 A ) ;
    - n026 ( u_f026 Y ) ( u_f027 A ) ;
    - n027 ( u_f027 Y ) ( u_f028 A ) ;
    - n028 ( u_f028 Y ) ( u_f029 A ) ;
    - n029 ( u_f029 Y ) ( u_f030 A ) ;
    - n030 ( u_f030 Y ) ( u_f031 A ) ( spare_c01_dff_0 D ) ;
    - n031 ( u_f031 Y ) ( u_f032 A ) ( spare_c01_dff_0 SI ) ;
    - n032 ( u_f032 Y ) ( u_f033 A ) ;
    - n033 ( u_f033 Y ) ( u_f034 A ) ;
    - n034 ( u_f034 Y ) ( u_f035 A ) ;
    - n035 ( u_f035 Y ) ( u_f036 A ) ;
    - n036 ( u_f036 Y ) ( u_f037 A ) ;
    - n037 ( u_f037 Y ) ( u_f038 A ) ;
    - n038 ( u_f038 Y ) ( u_f039 A ) ;
    - n039 ( u_f039 Y ) ( u_f040 A ) ;
    - n040 ( u_f040 Y ) ( u_f041 A ) ;
    - n041 ( u_f041 Y ) ( u_f042 A ) ;
    - n042 ( u_f042 Y ) ( u_f043 A ) ;
    - n043 ( u_f043 Y ) ( u_f044 A ) ;
    - n044 ( u_f044 Y ) ( u_f045 A ) ;
    - n045 ( u_f045 Y ) ( u_f046 A ) ;
    - n046 ( u_f046 Y ) ( u_f047 A ) ;
    - n047 ( u_f047 Y ) ( u_f048 A ) ;
    - n048 ( u_f048 Y ) ( u_f049 A ) ;
    - n049 ( u_f049 Y ) ( u_f050 A ) ;
    - n050 ( u_f050 Y ) ( u_f051 A ) ( u_r0 D ) ;
    - n051 ( u_f051 Y ) ( u_f052 A ) ;
    - n052 ( u_f052 Y ) ( u_f053 A ) ;
    - n053 ( u_f053 Y ) ( u_f054 A ) ;
    - n054 ( u_f054 Y ) ( u_f055 A ) ;
    - n055 ( u_f055 Y ) ( u_f056 A ) ;
    - n056 ( u_f056 Y ) ( u_f057 A ) ;
    - n057 ( u_f057 Y ) ( u_f058 A ) ;
    - n058 ( u_f058 Y ) ( u_f059 A ) ;
    - n059 ( u_f059 Y ) ( u_f060 A ) ;
    - n060 ( u_f060 Y ) ( u_f061 A ) ;
    - n061 ( u_f061 Y ) ( u_f062 A ) ;
    - n062 ( u_f062 Y ) ( u_f063 A ) ;
    - n063 ( u_f063 Y ) ( u_f064 A ) ;
    - n064 ( u_f064 Y ) ( u_f065 A ) ;
    - n065 ( u_f065 Y ) ( u_f066 A ) ;
    - n066 ( u_f066 Y ) ( u_f067 A ) ;
    - n067 ( u_f067 Y ) ( u_f068 A ) ;
    - n068 ( u_f068 Y ) ( u_f069 A ) ;
    - n069 ( u_f069 Y ) ( u_f070 A ) ;
    - n070 ( u_f070 Y ) ( u_f071 A ) ;
    - n071 ( u_f071 Y ) ( u_f072 A ) ;
    - n072 ( u_f072 Y ) ( u_f073 A ) ;
    - n073 ( u_f073 Y ) ( u_f074 A ) ;
    - n074 ( u_f074 Y ) ( u_f075 A ) ;
    - n075 ( u_f075 Y ) ( u_f076 A ) ;
    - n076 ( u_f076 Y ) ( u_f077 A ) ;
    - n077 ( u_f077 Y ) ( u_f078 A ) ;
    - n078 ( u_f078 Y ) ( u_f079 A ) ;
    - n079 ( u_f079 Y ) ( u_f080 A ) ;
    - n080 ( u_f080 Y ) ( u_f081 A ) ;
    - n081 ( u_f081 Y ) ( u_f082 A ) ;
    - n082 ( u_f082 Y ) ( u_f083 A ) ;
    - n083 ( u_f083 Y ) ( u_f084 A ) ;
    - n084 ( u_f084 Y ) ( u_f085 A ) ;
    - n085 ( u_f085 Y ) ( u_f086 A ) ;
    - n086 ( u_f086 Y ) ( u_f087 A ) ;
    - n087 ( u_f087 Y ) ( u_f088 A ) ;
    - n088 ( u_f088 Y ) ( u_f089 A ) ;
    - n089 ( u_f089 Y ) ( u_f090 A ) ;
    - n090 ( u_f090 Y ) ( u_f091 A ) ;
    - n091 ( u_f091 Y ) ( u_f092 A ) ;
    - n092 ( u_f092 Y ) ( u_f093 A ) ;
    - n093 ( u_f093 Y ) ( u_f094 A ) ;
    - n094 ( u_f094 Y ) ( u_f095 A ) ;
    - n095 ( u_f095 Y ) ( u_f096 A ) ;
    - n096 ( u_f096 Y ) ( u_f097 A ) ;
    - n097 ( u_f097 Y ) ( u_f098 A ) ;
    - n098 ( u_f098 Y ) ( u_f099 A ) ;
    - n099 ( u_f099 Y ) ( u_f100 A ) ;
    - n100 ( u_f100 Y ) ( u_f101 A ) ( u_r1 D ) ;
    - n101 ( u_f101 Y ) ( u_f102 A ) ;
    - n102 ( u_f102 Y ) ( u_f103 A ) ;
    - n103 ( u_f103 Y ) ( u_f104 A ) ;
    - n104 ( u_f104 Y ) ( u_f105 A ) ;
    - n105 ( u_f105 Y ) ( u_f106 A ) ;
    - n106 ( u_f106 Y ) ( u_f107 A ) ;
    - n107 ( u_f107 Y ) ( u_f108 A ) ;
    - n108 ( u_f108 Y ) ( u_f109 A ) ;
    - n109 ( u_f109 Y ) ( u_f110 A ) ;
    - n110 ( u_f110 Y ) ( u_f111 A ) ;
    - n111 ( u_f111 Y ) ( u_f112 A ) ;
    - n112 ( u_f112 Y ) ( u_f113 A ) ;
    - n113 ( u_f113 Y ) ( u_f114 A ) ;
    - n114 ( u_f114 Y ) ( u_f115 A ) ;
    - n115 ( u_f115 Y ) ( u_f116 A ) ;
    - n116 ( u_f116 Y ) ( u_f117 A ) ;
    - n117 ( u_f117 Y ) ( u_f118 A ) ;
    - n118 ( u_f118 Y ) ( u_f119 A ) ;
    - n119 ( u_f119 Y ) ( u_f120 A ) ;
    - n120 ( u_f120 Y ) ( u_f121 A ) ;
    - n121 ( u_f121 Y ) ( u_f122 A ) ;
    - n122 ( u_f122 Y ) ( u_f123 A ) ;
    - n123 ( u_f123 Y ) ( u_f124 A ) ;
    - n124 ( u_f124 Y ) ( u_f125 A ) ;
    - n125 ( u_f125 Y ) ( u_f126 A ) ;
    - n126 ( u_f126 Y ) ( u_f127 A ) ;
    - n127 ( u_f127 Y ) ( u_f128 A ) ;
    - n128 ( u_f128 Y ) ( u_f129 A ) ;
    - n129 ( u_f129 Y ) ( u_f130 A ) ;
    - n130 ( u_f130 Y ) ( u_f131 A ) ;
    - n131 ( u_f131 Y ) ( u_f132 A ) ;
    - n132 ( u_f132 Y ) ( u_f133 A ) ;
    - n133 ( u_f133 Y ) ( u_f134 A ) ;
    - n134 ( u_f134 Y ) ( u_f135 A ) ;
    - n135 ( u_f135 Y ) ( u_f136 A ) ;
    - n136 ( u_f136 Y ) ( u_f137 A ) ;
    - n137 ( u_f137 Y ) ( u_f138 A ) ;
    - n138 ( u_f138 Y ) ( u_f139 A ) ;
    - n139 ( u_f139 Y ) ( u_f140 A ) ;
    - n140 ( u_f140 Y ) ( u_f141 A ) ;
    - n141 ( u_f141 Y ) ( u_f142 A ) ;
    - n142 ( u_f142 Y ) ( u_f143 A ) ;
    - n143 ( u_f143 Y ) ( u_f144 A ) ;
    - n144 ( u_f144 Y ) ( u_f145 A ) ;
    - n145 ( u_f145 Y ) ( u_f146 A ) ;
    - n146 ( u_f146 Y ) ( u_f147 A ) ;
    - n147 ( u_f147 Y ) ( u_f148 A ) ;
    - n148 ( u_f148 Y ) ( u_f149 A ) ;
    - n149 ( u_f149 Y ) ( u_f150 A ) ;
    - n150 ( u_f150 Y ) ( u_f151 A ) ( u_r2 D ) ;
    - n151 ( u_f151 Y ) ( u_f152 A ) ;
    - n152 ( u_f152 Y ) ( u_f153 A ) ;
    - n153 ( u_f153 Y ) ( u_f154 A ) ;
    - n154 ( u_f154 Y ) ( u_f155 A ) ;
    - n155 ( u_f155 Y ) ( u_f156 A ) ;
    - n156 ( u_f156 Y ) ( u_f157 A ) ;
    - n157 ( u_f157 Y ) ( u_f158 A ) ;
    - n158 ( u_f158 Y ) ( u_f159 A ) ;
    - n159 ( u_f159 Y ) ( u_f160 A ) ;
    - n160 ( u_f160 Y ) ( u_f161 A ) ;
    - n161 ( u_f161 Y ) ( u_f162 A ) ;
    - n162 ( u_f162 Y ) ( u_f163 A ) ;
    - n163 ( u_f163 Y ) ( u_f164 A ) ;
    - n164 ( u_f164 Y ) ( u_f165 A ) ;
    - n165 ( u_f165 Y ) ( u_f166 A ) ;
    - n166 ( u_f166 Y ) ( u_f167 A ) ;
    - n167 ( u_f167 Y ) ( u_f168 A ) ;
    - n168 ( u_f168 Y ) ( u_f169 A ) ;
    - n169 ( u_f169 Y ) ( u_f170 A ) ;
    - n170 ( u_f170 Y ) ( u_f171 A ) ;
    - n171 ( u_f171 Y ) ( u_f172 A ) ;
    - n172 ( u_f172 Y ) ( u_f173 A ) ;
    - n173 ( u_f173 Y ) ( u_f174 A ) ;
    - n174 ( u_f174 Y ) ( u_f175 A ) ;
    - n175 ( u_f175 Y ) ( u_f176 A ) ;
    - n176 ( u_f176 Y ) ( u_f177 A ) ;
    - n177 ( u_f177 Y ) ( u_f178 A ) ;
    - n178 ( u_f178 Y ) ( u_f179 A ) ;
    - n179 ( u_f179 Y ) ( u_f180 A ) ;
    - n180 ( u_f180 Y ) ( u_f181 A ) ;
    - n181 ( u_f181 Y ) ( u_f182 A ) ;
    - n182 ( u_f182 Y ) ( u_f183 A ) ;
    - n183 ( u_f183 Y ) ( u_f184 A ) ;
    - n184 ( u_f184 Y ) ( u_f185 A ) ;
    - n185 ( u_f185 Y ) ( u_f186 A ) ;
    - n186 ( u_f186 Y ) ( u_f187 A ) ;
    - n187 ( u_f187 Y ) ( u_f188 A ) ;
    - n188 ( u_f188 Y ) ( u_f189 A ) ;
    - n189 ( u_f189 Y ) ( u_f190 A ) ;
    - n190 ( u_f190 Y ) ( u_f191 A ) ;
    - n191 ( u_f191 Y ) ( u_f192 A ) ;
    - n192 ( u_f192 Y ) ( u_f193 A ) ;
    - n193 ( u_f193 Y ) ( u_f194 A ) ;
    - n194 ( u_f194 Y ) ( u_f195 A ) ;
    - n195 ( u_f195 Y ) ( u_f196 A ) ;
    - n196 ( u_f196 Y ) ( u_f197 A ) ;
    - n197 ( u_f197 Y ) ( u_f198 A ) ;
    - n198 ( u_f198 Y ) ( u_f199 A ) ;
    - n199 ( u_f199 Y ) ( u_f200 A ) ;
    - n200 ( u_f200 Y ) ( u_f201 A ) ( u_r3 D ) ;
    - n201 ( u_f201 Y ) ( u_f202 A ) ;
    - n202 ( u_f202 Y ) ( u_f203 A ) ;
    - n203 ( u_f203 Y ) ( u_f204 A ) ;
    - n204 ( u_f204 Y ) ( u_f205 A ) ;
    - n205 ( u_f205 Y ) ( u_f206 A ) ;
    - n206 ( u_f206 Y ) ( u_f207 A ) ;
    - n207 ( u_f207 Y ) ( u_f208 A ) ;
    - n208 ( u_f208 Y ) ( u_f209 A ) ;
    - n209 ( u_f209 Y ) ( u_f210 A ) ;
    - n210 ( u_f210 Y ) ( u_f211 A ) ;
    - n211 ( u_f211 Y ) ( u_f212 A ) ;
    - n212 ( u_f212 Y ) ( u_f213 A ) ;
    - n213 ( u_f213 Y ) ( u_f214 A ) ;
    - n214 ( u_f214 Y ) ( u_f215 A ) ;
    - n215 ( u_f215 Y ) ( u_f216 A ) ;
    - n216 ( u_f216 Y ) ( u_f217 A ) ;
    - n217 ( u_f217 Y ) ( u_f218 A ) ;
    - n218 ( u_f218 Y ) ( u_f219 A ) ;
    - n219 ( u_f219 Y ) ( u_f220 A ) ;
    - n220 ( u_f220 Y ) ( u_f221 A ) ;
    - n221 ( u_f221 Y ) ( u_f222 A ) ;
    - n222 ( u_f222 Y ) ( u_f223 A ) ;
    - n223 ( u_f223 Y ) ( u_f224 A ) ;
    - n224 ( u_f224 Y ) ( u_f225 A ) ;
    - n225 ( u_f225 Y ) ( u_f226 A ) ;
    - n226 ( u_f226 Y ) ( u_f227 A ) ;
    - n227 ( u_f227 Y ) ( u_f228 A ) ;
    - n228 ( u_f228 Y ) ( u_f229 A ) ;
    - n229 ( u_f229 Y ) ( u_f230 A ) ;
    - n230 ( u_f230 Y ) ( u_f231 A ) ;
    - n231 ( u_f231 Y ) ( u_f232 A ) ;
    - n232 ( u_f232 Y ) ( u_f233 A ) ;
    - n233 ( u_f233 Y ) ( u_f234 A ) ;
    - n234 ( u_f234 Y ) ( u_f235 A ) ;
    - n235 ( u_f235 Y ) ( u_f236 A ) ;
    - n236 ( u_f236 Y ) ( u_f237 A ) ;
    - n237 ( u_f237 Y ) ( u_f238 A ) ;
    - n238 ( u_f238 Y ) ( u_f239 A ) ;
    - n239 ( u_f239 Y ) ( u_f240 A ) ;
    - n240 ( u_f240 Y ) ( u_f241 A ) ;
    - n241 ( u_f241 Y ) ( u_f242 A ) ;
    - n242 ( u_f242 Y ) ( u_f243 A ) ;
    - n243 ( u_f243 Y ) ( u_f244 A ) ;
    - n244 ( u_f244 Y ) ( u_f245 A ) ;
    - n245 ( u_f245 Y ) ( u_f246 A ) ;
    - n246 ( u_f246 Y ) ( u_f247 A ) ;
    - n247 ( u_f247 Y ) ( u_f248 A ) ;
    - n248 ( u_f248 Y ) ( u_f249 A ) ;
    - n249 ( u_f249 Y ) ( u_f250 A ) ;
    - n250 ( u_f250 Y ) ( u_f251 A ) ;
    - n251 ( u_f251 Y ) ( u_f252 A ) ;
    - n252 ( u_f252 Y ) ( u_f253 A ) ;
    - n253 ( u_f253 Y ) ( u_f254 A ) ;
    - n254 ( u_f254 Y ) ( u_f255 A ) ;
    - n255 ( u_f255 Y ) ( u_f256 A ) ;
    - n256 ( u_f256 Y ) ( u_f257 A ) ;
    - n257 ( u_f257 Y ) ( u_f258 A ) ;
    - n258 ( u_f258 Y ) ( u_f259 A ) ;
    - n259 ( u_f259 Y ) ( u_f260 A ) ;
    - n260 ( u_f260 Y ) ( u_f261 A ) ;
    - n261 ( u_f261 Y ) ( u_f262 A ) ;
    - n262 ( u_f262 Y ) ( u_f263 A ) ;
    - n263 ( u_f263 Y ) ( u_f264 A ) ;
    - n264 ( u_f264 Y ) ( u_f265 A ) ;
    - n265 ( u_f265 Y ) ( u_f266 A ) ;
    - n266 ( u_f266 Y ) ( u_f267 A ) ;
    - n267 ( u_f267 Y ) ( u_f268 A ) ;
    - n268 ( u_f268 Y ) ( u_f269 A ) ;
    - n269 ( u_f269 Y ) ( u_f270 A ) ;
    - n270 ( u_f270 Y ) ( u_f271 A ) ;
    - n271 ( u_f271 Y ) ( u_f272 A ) ;
    - n272 ( u_f272 Y ) ( u_f273 A ) ;
    - n273 ( u_f273 Y ) ( u_f274 A ) ;
    - n274 ( u_f274 Y ) ( u_f275 A ) ;
    - n275 ( u_f275 Y ) ( u_f276 A ) ;
    - n276 ( u_f276 Y ) ( u_f277 A ) ;
    - n277 ( u_f277 Y ) ( u_f278 A ) ;
    - n278 ( u_f278 Y ) ( u_f279 A ) ;
    - clknet_0 ( clkbuf_0 Y ) ( clkbuf_1_0 A ) ( clkbuf_1_1 A ) ( u_icg CLK ) + USE CLOCK ;
    - clknet_1_0 ( clkbuf_1_0 Y ) ( u_r0 CLK ) ( u_r1 CLK ) ( spare_c01_dff_0 CLK ) + USE CLOCK ;
    - clknet_1_1 ( clkbuf_1_1 Y ) ( u_r2 CLK ) ( spare_c02_dff_0 CLK ) + USE CLOCK ;
    - logic0 ( u_tielo L ) ( u_icg SE ) ( spare_c01_dff_0 SE ) ;
    - gclk ( u_icg GCLK ) ( u_r3 CLK ) + USE CLOCK ;
    - q0 ( u_r0 QN ) ( u_f060 B ) ;
    - q1 ( u_r1 QN ) ( u_f120 B ) ;
    - q2 ( u_r2 QN ) ( u_f180 B ) ;
    - q3 ( u_r3 QN ) ( u_f240 B ) ;
    - spare_c01_nand2_0_lo ( spare_c01_nand2_0_tie L ) ;
    - spare_c01_inv_0_lo ( spare_c01_inv_0_tie L ) ( spare_c01_inv_0 A ) ;
    - spare_c01_dff_0_lo ( spare_c01_dff_0_tie L ) ;
    - spare_c02_nand2_0_lo ( spare_c02_nand2_0_tie L ) ( spare_c02_nand2_0 A ) ( spare_c02_nand2_0 B ) ;
    - spare_c02_inv_0_lo ( spare_c02_inv_0_tie L ) ;
    - spare_c02_dff_0_lo ( spare_c02_dff_0_tie L ) ( spare_c02_dff_0 D ) ( spare_c02_dff_0 SI ) ( spare_c02_dff_0 SE ) ;
    - eco_c01_nand2_0 ( spare_c01_nand2_0 Y ) ( u_f003 B ) ;
    - eco_c02_inv_0 ( spare_c02_inv_0 Y ) ( u_f006 B ) ;
    - eco_c01_dff_0 ( spare_c01_dff_0 QN ) ( u_f009 B ) ;
END NETS
END DESIGN
