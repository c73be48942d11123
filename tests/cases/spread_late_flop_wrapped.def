VERSION 5.8 ;
DESIGN cse64_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 124000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 21600 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 21870 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 22140 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2160 22410 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2160 22680 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2160 22950 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2160 23220 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2160 23490 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2160 23760 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2160 24030 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2160 24300 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2160 24570 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2160 24840 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2160 25110 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2160 25380 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2160 25650 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2160 25920 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2160 26190 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2160 26460 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2160 26730 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2160 27000 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2160 27270 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2160 27540 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2160 27810 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2160 28080 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 2160 28350 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 2160 28620 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2160 28890 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 2160 29160 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 2160 29430 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 2160 29700 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 2160 29970 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 2160 30240 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 2160 30510 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 2160 30780 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 2160 31050 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 2160 31320 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 2160 31590 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 2160 31860 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 2160 32130 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 2160 32400 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 2160 32670 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 2160 32940 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 2160 33210 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 2160 33480 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 2160 33750 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 2160 34020 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 2160 34290 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 2160 34560 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 2160 34830 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 2160 35100 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 2160 35370 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 2160 35640 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 2160 35910 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 2160 36180 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 2160 36450 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 2160 36720 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 2160 36990 N DO 2200 BY 1 STEP 54 0 ;
COMPONENTS 28 ;
    - u_core.u_clock_ctrl.u_phase_gate\[0\].u_icg ICGx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_core.u_clock_ctrl.u_group_mux\[0\].u_mux AO22x2_ASAP7_75t_R + PLACED ( 4160 2160 ) N ;
    - u_core.early_0 SDFHx1_ASAP7_75t_R + PLACED ( 6160 2160 ) N ;
    - u_core.late_0 SDFHx1_ASAP7_75t_R + PLACED ( 8160 2160 ) N ;
    - u_core.delay_0_0 BUFx2_ASAP7_75t_R + PLACED ( 10160 2160 ) N ;
    - u_core.delay_0_1 BUFx2_ASAP7_75t_R + PLACED ( 12160 2160 ) N ;
    - u_core.delay_0_2 BUFx2_ASAP7_75t_R + PLACED ( 14160 2160 ) N ;
    - u_core.delay_0_3 BUFx2_ASAP7_75t_R + PLACED ( 16160 2160 ) N ;
    - u_core.delay_0_4 BUFx2_ASAP7_75t_R + PLACED ( 18160 2160 ) N ;
    - u_core.delay_0_5 BUFx2_ASAP7_75t_R + PLACED ( 20160 2160 ) N ;
    - u_core.delay_0_6 BUFx2_ASAP7_75t_R + PLACED ( 22160 2160 ) N ;
    - u_core.delay_0_7 BUFx2_ASAP7_75t_R + PLACED ( 24160 2160 ) N ;
    - u_core.u_clock_ctrl.u_phase_gate\[1\].u_icg ICGx1_ASAP7_75t_R + PLACED ( 26160 2160 ) N ;
    - u_core.u_clock_ctrl.u_group_mux\[1\].u_mux AO22x2_ASAP7_75t_R + PLACED ( 28160 2160 ) N ;
    - u_core.early_1 SDFHx1_ASAP7_75t_R + PLACED ( 30160 2160 ) N ;
    - u_core.late_1 SDFHx1_ASAP7_75t_R + PLACED ( 32160 2160 ) N ;
    - u_core.u_clock_ctrl.u_phase_gate\[2\].u_icg ICGx1_ASAP7_75t_R + PLACED ( 34160 2160 ) N ;
    - u_core.u_clock_ctrl.u_group_mux\[2\].u_mux AO22x2_ASAP7_75t_R + PLACED ( 36160 2160 ) N ;
    - u_core.early_2 SDFHx1_ASAP7_75t_R + PLACED ( 38160 2160 ) N ;
    - u_core.late_2 SDFHx1_ASAP7_75t_R + PLACED ( 40160 2160 ) N ;
    - u_core.u_clock_ctrl.u_phase_gate\[3\].u_icg ICGx1_ASAP7_75t_R + PLACED ( 42160 2160 ) N ;
    - u_core.u_clock_ctrl.u_group_mux\[3\].u_mux AO22x2_ASAP7_75t_R + PLACED ( 44160 2160 ) N ;
    - u_core.early_3 SDFHx1_ASAP7_75t_R + PLACED ( 46160 2160 ) N ;
    - u_core.late_3 SDFHx1_ASAP7_75t_R + PLACED ( 48160 2160 ) N ;
    - u_core.u_clock_ctrl.u_group_mux\[0\].u_select_inv INVx1_ASAP7_75t_R + PLACED ( 4160 2430 ) N ;
    - u_core.u_clock_ctrl.u_group_mux\[1\].u_select_inv INVx1_ASAP7_75t_R + PLACED ( 28160 2430 ) N ;
    - u_core.u_clock_ctrl.u_group_mux\[2\].u_select_inv INVx1_ASAP7_75t_R + PLACED ( 36160 2430 ) N ;
    - u_core.u_clock_ctrl.u_group_mux\[3\].u_select_inv INVx1_ASAP7_75t_R + PLACED ( 44160 2430 ) N ;
END COMPONENTS
PINS 15 ;
    - test_clk + NET test_clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 3000 39760 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 4500 39760 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 6000 39760 ) N ;
    - scan_en[0] + NET scan_en[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 7500 39760 ) N ;
    - scan_en[1] + NET scan_en[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 9000 39760 ) N ;
    - scan_en[2] + NET scan_en[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 10500 39760 ) N ;
    - scan_en[3] + NET scan_en[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 12000 39760 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 13500 39760 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 15000 39760 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 16500 39760 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 18000 39760 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 19500 39760 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 21000 39760 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 22500 39760 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 24000 39760 ) N ;
END PINS
NETS 38 ;
    - shift_0 ( u_core.u_clock_ctrl.u_phase_gate\[0\].u_icg GCLK ) ( u_core.u_clock_ctrl.u_group_mux\[0\].u_mux A1 ) + USE CLOCK ;
    - scan_en[0] ( PIN scan_en[0] ) ( u_core.u_clock_ctrl.u_group_mux\[0\].u_mux A2 ) ( u_core.u_clock_ctrl.u_group_mux\[0\].u_select_inv A ) + USE SIGNAL ;
    - select_n_0 ( u_core.u_clock_ctrl.u_group_mux\[0\].u_select_inv Y ) ( u_core.u_clock_ctrl.u_group_mux\[0\].u_mux B2 ) + USE SIGNAL ;
    - gclk_0 ( u_core.u_clock_ctrl.u_group_mux\[0\].u_mux Y ) ( u_core.early_0 CLK ) ( u_core.delay_0_0 A ) + USE CLOCK ;
    - dchain_0_1 ( u_core.delay_0_0 Y ) ( u_core.delay_0_1 A ) + USE CLOCK ;
    - dchain_0_2 ( u_core.delay_0_1 Y ) ( u_core.delay_0_2 A ) + USE CLOCK ;
    - dchain_0_3 ( u_core.delay_0_2 Y ) ( u_core.delay_0_3 A ) + USE CLOCK ;
    - dchain_0_4 ( u_core.delay_0_3 Y ) ( u_core.delay_0_4 A ) + USE CLOCK ;
    - dchain_0_5 ( u_core.delay_0_4 Y ) ( u_core.delay_0_5 A ) + USE CLOCK ;
    - dchain_0_6 ( u_core.delay_0_5 Y ) ( u_core.delay_0_6 A ) + USE CLOCK ;
    - dchain_0_7 ( u_core.delay_0_6 Y ) ( u_core.delay_0_7 A ) + USE CLOCK ;
    - dchain_0_end ( u_core.delay_0_7 Y ) ( u_core.late_0 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core.early_0 SI ) + USE SIGNAL ;
    - link_0 ( u_core.early_0 QN ) ( u_core.late_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_core.late_0 QN ) + USE SIGNAL ;
    - shift_1 ( u_core.u_clock_ctrl.u_phase_gate\[1\].u_icg GCLK ) ( u_core.u_clock_ctrl.u_group_mux\[1\].u_mux A1 ) + USE CLOCK ;
    - scan_en[1] ( PIN scan_en[1] ) ( u_core.u_clock_ctrl.u_group_mux\[1\].u_mux A2 ) ( u_core.u_clock_ctrl.u_group_mux\[1\].u_select_inv A ) + USE SIGNAL ;
    - select_n_1 ( u_core.u_clock_ctrl.u_group_mux\[1\].u_select_inv Y ) ( u_core.u_clock_ctrl.u_group_mux\[1\].u_mux B2 ) + USE SIGNAL ;
    - gclk_1 ( u_core.u_clock_ctrl.u_group_mux\[1\].u_mux Y ) ( u_core.early_1 CLK ) ( u_core.late_1 CLK ) + USE CLOCK ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_core.early_1 SI ) + USE SIGNAL ;
    - link_1 ( u_core.early_1 QN ) ( u_core.late_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_core.late_1 QN ) + USE SIGNAL ;
    - shift_2 ( u_core.u_clock_ctrl.u_phase_gate\[2\].u_icg GCLK ) ( u_core.u_clock_ctrl.u_group_mux\[2\].u_mux A1 ) + USE CLOCK ;
    - scan_en[2] ( PIN scan_en[2] ) ( u_core.u_clock_ctrl.u_group_mux\[2\].u_mux A2 ) ( u_core.u_clock_ctrl.u_group_mux\[2\].u_select_inv A ) + USE SIGNAL ;
    - select_n_2 ( u_core.u_clock_ctrl.u_group_mux\[2\].u_select_inv Y ) ( u_core.u_clock_ctrl.u_group_mux\[2\].u_mux B2 ) + USE SIGNAL ;
    - gclk_2 ( u_core.u_clock_ctrl.u_group_mux\[2\].u_mux Y ) ( u_core.early_2 CLK ) ( u_core.late_2 CLK ) + USE CLOCK ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_core.early_2 SI ) + USE SIGNAL ;
    - link_2 ( u_core.early_2 QN ) ( u_core.late_2 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_core.late_2 QN ) + USE SIGNAL ;
    - shift_3 ( u_core.u_clock_ctrl.u_phase_gate\[3\].u_icg GCLK ) ( u_core.u_clock_ctrl.u_group_mux\[3\].u_mux A1 ) + USE CLOCK ;
    - scan_en[3] ( PIN scan_en[3] ) ( u_core.u_clock_ctrl.u_group_mux\[3\].u_mux A2 ) ( u_core.u_clock_ctrl.u_group_mux\[3\].u_select_inv A ) + USE SIGNAL ;
    - select_n_3 ( u_core.u_clock_ctrl.u_group_mux\[3\].u_select_inv Y ) ( u_core.u_clock_ctrl.u_group_mux\[3\].u_mux B2 ) + USE SIGNAL ;
    - gclk_3 ( u_core.u_clock_ctrl.u_group_mux\[3\].u_mux Y ) ( u_core.early_3 CLK ) ( u_core.late_3 CLK ) + USE CLOCK ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_core.early_3 SI ) + USE SIGNAL ;
    - link_3 ( u_core.early_3 QN ) ( u_core.late_3 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_core.late_3 QN ) + USE SIGNAL ;
    - test_clk ( PIN test_clk ) ( u_core.u_clock_ctrl.u_phase_gate\[0\].u_icg CLK ) ( u_core.u_clock_ctrl.u_phase_gate\[1\].u_icg CLK ) ( u_core.u_clock_ctrl.u_phase_gate\[2\].u_icg CLK ) ( u_core.u_clock_ctrl.u_phase_gate\[3\].u_icg CLK ) + USE CLOCK ;
    - clk ( PIN clk ) ( u_core.u_clock_ctrl.u_group_mux\[0\].u_mux B1 ) ( u_core.u_clock_ctrl.u_group_mux\[1\].u_mux B1 ) ( u_core.u_clock_ctrl.u_group_mux\[2\].u_mux B1 ) ( u_core.u_clock_ctrl.u_group_mux\[3\].u_mux B1 ) + USE CLOCK ;
END NETS
END DESIGN
