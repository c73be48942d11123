VERSION 5.8 ;
DESIGN cse64_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 292275 196290 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 21600 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 21870 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 22140 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2160 22410 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2160 22680 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2160 22950 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2160 23220 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2160 23490 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2160 23760 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2160 24030 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2160 24300 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2160 24570 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2160 24840 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2160 25110 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2160 25380 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2160 25650 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2160 25920 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2160 26190 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2160 26460 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2160 26730 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2160 27000 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2160 27270 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2160 27540 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2160 27810 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2160 28080 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 2160 28350 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 2160 28620 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2160 28890 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 2160 29160 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 2160 29430 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 2160 29700 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 2160 29970 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 2160 30240 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 2160 30510 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 2160 30780 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 2160 31050 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 2160 31320 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 2160 31590 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 2160 31860 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 2160 32130 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 2160 32400 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 2160 32670 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 2160 32940 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 2160 33210 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 2160 33480 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 2160 33750 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 2160 34020 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 2160 34290 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 2160 34560 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 2160 34830 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 2160 35100 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 2160 35370 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 2160 35640 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 2160 35910 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 2160 36180 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 2160 36450 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 2160 36720 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 2160 36990 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 2160 37260 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 2160 37530 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 2160 37800 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 2160 38070 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 2160 38340 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 2160 38610 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 2160 38879 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 2160 39150 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 2160 39420 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 2160 39690 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 2160 39960 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 2160 40230 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 2160 40500 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 2160 40769 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 2160 41040 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 2160 41310 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 2160 41580 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 2160 41850 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 2160 42120 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 2160 42390 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 2160 42660 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 2160 42930 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 2160 43200 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 2160 43470 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 2160 43740 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 2160 44010 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 2160 44280 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 2160 44550 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 2160 44820 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 2160 45090 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 2160 45360 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 2160 45630 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 2160 45900 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 2160 46170 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 2160 46440 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 2160 46710 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 2160 46980 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 2160 47250 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 2160 47519 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 2160 47790 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 2160 48060 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 2160 48330 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 2160 48600 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 2160 48870 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 2160 49140 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 2160 49410 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 2160 49680 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 2160 49950 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 2160 50220 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 2160 50490 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 2160 50760 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 2160 51030 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 2160 51300 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 2160 51570 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 2160 51840 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 2160 52110 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 2160 52380 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 2160 52650 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 2160 52920 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 2160 53190 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 2160 53460 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 2160 53730 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 2160 54000 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 2160 54270 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 2160 54540 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 2160 54810 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 2160 55080 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 2160 55350 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 2160 55620 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 2160 55890 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 2160 56160 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 2160 56430 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 2160 56700 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 2160 56970 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 2160 57240 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 2160 57510 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 2160 57780 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 2160 58050 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 2160 58320 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 2160 58590 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 2160 58860 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 2160 59130 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 2160 59400 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 2160 59670 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 2160 59940 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 2160 60210 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 2160 60480 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 2160 60750 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 2160 61020 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 2160 61290 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 2160 61560 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 2160 61830 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 2160 62100 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 2160 62370 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 2160 62640 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 2160 62910 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 2160 63180 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 2160 63450 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 2160 63720 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 2160 63990 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 2160 64260 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 2160 64530 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 2160 64800 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 2160 65070 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 2160 65340 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 2160 65610 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 2160 65880 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 2160 66150 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 2160 66420 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 2160 66690 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 2160 66960 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 2160 67230 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 2160 67500 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 2160 67770 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 2160 68040 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 2160 68310 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 2160 68580 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 2160 68850 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 2160 69120 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 2160 69390 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 2160 69660 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 2160 69930 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 2160 70200 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 2160 70470 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 2160 70740 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 2160 71010 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 2160 71280 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 2160 71550 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 2160 71820 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 2160 72090 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 2160 72360 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 2160 72630 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t 2160 72900 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t 2160 73170 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 2160 73440 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t 2160 73710 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 2160 73980 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t 2160 74250 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 2160 74520 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 2160 74790 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t 2160 75060 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t 2160 75330 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 2160 75600 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t 2160 75870 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 2160 76140 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 2160 76410 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 2160 76680 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 2160 76950 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 2160 77220 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 2160 77490 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 2160 77760 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_281 asap7sc7p5t 2160 78030 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_282 asap7sc7p5t 2160 78300 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t 2160 78570 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t 2160 78840 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_285 asap7sc7p5t 2160 79110 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_286 asap7sc7p5t 2160 79380 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_287 asap7sc7p5t 2160 79650 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 2160 79920 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_289 asap7sc7p5t 2160 80190 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_290 asap7sc7p5t 2160 80460 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_291 asap7sc7p5t 2160 80730 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_292 asap7sc7p5t 2160 81000 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_293 asap7sc7p5t 2160 81270 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_294 asap7sc7p5t 2160 81540 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_295 asap7sc7p5t 2160 81810 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 2160 82080 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_297 asap7sc7p5t 2160 82350 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_298 asap7sc7p5t 2160 82620 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_299 asap7sc7p5t 2160 82890 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 2160 83160 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_301 asap7sc7p5t 2160 83430 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_302 asap7sc7p5t 2160 83700 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_303 asap7sc7p5t 2160 83970 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t 2160 84240 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_305 asap7sc7p5t 2160 84510 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_306 asap7sc7p5t 2160 84780 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_307 asap7sc7p5t 2160 85050 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_308 asap7sc7p5t 2160 85320 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_309 asap7sc7p5t 2160 85590 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_310 asap7sc7p5t 2160 85860 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_311 asap7sc7p5t 2160 86130 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 2160 86400 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_313 asap7sc7p5t 2160 86670 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_314 asap7sc7p5t 2160 86940 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t 2160 87210 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t 2160 87480 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 2160 87750 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_318 asap7sc7p5t 2160 88020 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 2160 88290 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 2160 88560 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_321 asap7sc7p5t 2160 88830 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_322 asap7sc7p5t 2160 89100 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_323 asap7sc7p5t 2160 89370 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_324 asap7sc7p5t 2160 89640 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_325 asap7sc7p5t 2160 89910 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_326 asap7sc7p5t 2160 90180 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_327 asap7sc7p5t 2160 90450 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_328 asap7sc7p5t 2160 90720 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_329 asap7sc7p5t 2160 90990 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_330 asap7sc7p5t 2160 91260 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_331 asap7sc7p5t 2160 91530 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_332 asap7sc7p5t 2160 91800 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_333 asap7sc7p5t 2160 92070 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_334 asap7sc7p5t 2160 92340 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_335 asap7sc7p5t 2160 92610 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_336 asap7sc7p5t 2160 92880 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_337 asap7sc7p5t 2160 93150 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_338 asap7sc7p5t 2160 93420 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_339 asap7sc7p5t 2160 93690 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_340 asap7sc7p5t 2160 93960 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_341 asap7sc7p5t 2160 94230 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_342 asap7sc7p5t 2160 94500 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_343 asap7sc7p5t 2160 94770 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_344 asap7sc7p5t 2160 95040 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_345 asap7sc7p5t 2160 95310 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_346 asap7sc7p5t 2160 95580 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_347 asap7sc7p5t 2160 95850 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_348 asap7sc7p5t 2160 96120 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_349 asap7sc7p5t 2160 96390 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_350 asap7sc7p5t 2160 96660 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_351 asap7sc7p5t 2160 96930 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_352 asap7sc7p5t 2160 97200 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_353 asap7sc7p5t 2160 97470 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_354 asap7sc7p5t 2160 97740 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_355 asap7sc7p5t 2160 98010 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_356 asap7sc7p5t 2160 98280 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_357 asap7sc7p5t 2160 98550 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_358 asap7sc7p5t 2160 98820 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_359 asap7sc7p5t 2160 99090 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_360 asap7sc7p5t 2160 99360 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_361 asap7sc7p5t 2160 99630 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_362 asap7sc7p5t 2160 99900 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_363 asap7sc7p5t 2160 100170 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_364 asap7sc7p5t 2160 100440 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_365 asap7sc7p5t 2160 100710 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_366 asap7sc7p5t 2160 100980 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_367 asap7sc7p5t 2160 101250 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_368 asap7sc7p5t 2160 101520 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_369 asap7sc7p5t 2160 101790 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_370 asap7sc7p5t 2160 102060 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_371 asap7sc7p5t 2160 102330 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_372 asap7sc7p5t 2160 102600 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_373 asap7sc7p5t 2160 102870 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_374 asap7sc7p5t 2160 103140 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_375 asap7sc7p5t 2160 103410 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_376 asap7sc7p5t 2160 103680 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_377 asap7sc7p5t 2160 103950 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_378 asap7sc7p5t 2160 104220 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_379 asap7sc7p5t 2160 104490 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_380 asap7sc7p5t 2160 104760 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_381 asap7sc7p5t 2160 105030 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_382 asap7sc7p5t 2160 105300 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_383 asap7sc7p5t 2160 105570 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_384 asap7sc7p5t 2160 105840 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_385 asap7sc7p5t 2160 106110 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_386 asap7sc7p5t 2160 106380 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_387 asap7sc7p5t 2160 106650 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_388 asap7sc7p5t 2160 106920 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_389 asap7sc7p5t 2160 107190 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_390 asap7sc7p5t 2160 107460 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_391 asap7sc7p5t 2160 107730 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_392 asap7sc7p5t 2160 108000 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_393 asap7sc7p5t 2160 108270 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_394 asap7sc7p5t 2160 108540 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_395 asap7sc7p5t 2160 108810 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_396 asap7sc7p5t 2160 109080 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_397 asap7sc7p5t 2160 109350 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_398 asap7sc7p5t 2160 109620 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_399 asap7sc7p5t 2160 109890 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_400 asap7sc7p5t 2160 110160 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_401 asap7sc7p5t 2160 110430 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_402 asap7sc7p5t 2160 110700 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_403 asap7sc7p5t 2160 110970 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_404 asap7sc7p5t 2160 111240 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_405 asap7sc7p5t 2160 111510 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_406 asap7sc7p5t 2160 111780 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_407 asap7sc7p5t 2160 112050 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_408 asap7sc7p5t 2160 112320 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_409 asap7sc7p5t 2160 112590 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_410 asap7sc7p5t 2160 112860 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_411 asap7sc7p5t 2160 113130 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_412 asap7sc7p5t 2160 113400 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_413 asap7sc7p5t 2160 113670 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_414 asap7sc7p5t 2160 113940 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_415 asap7sc7p5t 2160 114210 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_416 asap7sc7p5t 2160 114480 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_417 asap7sc7p5t 2160 114750 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_418 asap7sc7p5t 2160 115020 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_419 asap7sc7p5t 2160 115290 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_420 asap7sc7p5t 2160 115560 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_421 asap7sc7p5t 2160 115830 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_422 asap7sc7p5t 2160 116100 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_423 asap7sc7p5t 2160 116370 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_424 asap7sc7p5t 2160 116640 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_425 asap7sc7p5t 2160 116910 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_426 asap7sc7p5t 2160 117180 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_427 asap7sc7p5t 2160 117450 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_428 asap7sc7p5t 2160 117720 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_429 asap7sc7p5t 2160 117990 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_430 asap7sc7p5t 2160 118260 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_431 asap7sc7p5t 2160 118530 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_432 asap7sc7p5t 2160 118800 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_433 asap7sc7p5t 2160 119070 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_434 asap7sc7p5t 2160 119340 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_435 asap7sc7p5t 2160 119610 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_436 asap7sc7p5t 2160 119880 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_437 asap7sc7p5t 2160 120150 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_438 asap7sc7p5t 2160 120420 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_439 asap7sc7p5t 2160 120690 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_440 asap7sc7p5t 2160 120960 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_441 asap7sc7p5t 2160 121230 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_442 asap7sc7p5t 2160 121500 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_443 asap7sc7p5t 2160 121770 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_444 asap7sc7p5t 2160 122040 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_445 asap7sc7p5t 2160 122310 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_446 asap7sc7p5t 2160 122580 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_447 asap7sc7p5t 2160 122850 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_448 asap7sc7p5t 2160 123120 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_449 asap7sc7p5t 2160 123390 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_450 asap7sc7p5t 2160 123660 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_451 asap7sc7p5t 2160 123930 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_452 asap7sc7p5t 2160 124200 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_453 asap7sc7p5t 2160 124470 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_454 asap7sc7p5t 2160 124740 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_455 asap7sc7p5t 2160 125010 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_456 asap7sc7p5t 2160 125280 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_457 asap7sc7p5t 2160 125550 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_458 asap7sc7p5t 2160 125820 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_459 asap7sc7p5t 2160 126090 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_460 asap7sc7p5t 2160 126360 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_461 asap7sc7p5t 2160 126630 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_462 asap7sc7p5t 2160 126900 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_463 asap7sc7p5t 2160 127170 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_464 asap7sc7p5t 2160 127440 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_465 asap7sc7p5t 2160 127710 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_466 asap7sc7p5t 2160 127980 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_467 asap7sc7p5t 2160 128250 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_468 asap7sc7p5t 2160 128520 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_469 asap7sc7p5t 2160 128790 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_470 asap7sc7p5t 2160 129060 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_471 asap7sc7p5t 2160 129330 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_472 asap7sc7p5t 2160 129600 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_473 asap7sc7p5t 2160 129870 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_474 asap7sc7p5t 2160 130140 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_475 asap7sc7p5t 2160 130410 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_476 asap7sc7p5t 2160 130680 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_477 asap7sc7p5t 2160 130950 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_478 asap7sc7p5t 2160 131220 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_479 asap7sc7p5t 2160 131490 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_480 asap7sc7p5t 2160 131760 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_481 asap7sc7p5t 2160 132030 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_482 asap7sc7p5t 2160 132300 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_483 asap7sc7p5t 2160 132570 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_484 asap7sc7p5t 2160 132840 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_485 asap7sc7p5t 2160 133110 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_486 asap7sc7p5t 2160 133380 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_487 asap7sc7p5t 2160 133650 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_488 asap7sc7p5t 2160 133920 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_489 asap7sc7p5t 2160 134190 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_490 asap7sc7p5t 2160 134460 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_491 asap7sc7p5t 2160 134730 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_492 asap7sc7p5t 2160 135000 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_493 asap7sc7p5t 2160 135270 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_494 asap7sc7p5t 2160 135540 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_495 asap7sc7p5t 2160 135810 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_496 asap7sc7p5t 2160 136080 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_497 asap7sc7p5t 2160 136350 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_498 asap7sc7p5t 2160 136620 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_499 asap7sc7p5t 2160 136890 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_500 asap7sc7p5t 2160 137160 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_501 asap7sc7p5t 2160 137430 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_502 asap7sc7p5t 2160 137700 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_503 asap7sc7p5t 2160 137970 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_504 asap7sc7p5t 2160 138240 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_505 asap7sc7p5t 2160 138510 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_506 asap7sc7p5t 2160 138780 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_507 asap7sc7p5t 2160 139050 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_508 asap7sc7p5t 2160 139320 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_509 asap7sc7p5t 2160 139590 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_510 asap7sc7p5t 2160 139860 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_511 asap7sc7p5t 2160 140130 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_512 asap7sc7p5t 2160 140400 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_513 asap7sc7p5t 2160 140670 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_514 asap7sc7p5t 2160 140940 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_515 asap7sc7p5t 2160 141210 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_516 asap7sc7p5t 2160 141480 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_517 asap7sc7p5t 2160 141750 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_518 asap7sc7p5t 2160 142020 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_519 asap7sc7p5t 2160 142290 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_520 asap7sc7p5t 2160 142560 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_521 asap7sc7p5t 2160 142830 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_522 asap7sc7p5t 2160 143100 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_523 asap7sc7p5t 2160 143370 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_524 asap7sc7p5t 2160 143640 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_525 asap7sc7p5t 2160 143910 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_526 asap7sc7p5t 2160 144180 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_527 asap7sc7p5t 2160 144450 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_528 asap7sc7p5t 2160 144720 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_529 asap7sc7p5t 2160 144990 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_530 asap7sc7p5t 2160 145260 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_531 asap7sc7p5t 2160 145530 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_532 asap7sc7p5t 2160 145800 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_533 asap7sc7p5t 2160 146070 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_534 asap7sc7p5t 2160 146340 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_535 asap7sc7p5t 2160 146610 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_536 asap7sc7p5t 2160 146880 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_537 asap7sc7p5t 2160 147150 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_538 asap7sc7p5t 2160 147420 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_539 asap7sc7p5t 2160 147690 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_540 asap7sc7p5t 2160 147960 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_541 asap7sc7p5t 2160 148230 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_542 asap7sc7p5t 2160 148500 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_543 asap7sc7p5t 2160 148770 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_544 asap7sc7p5t 2160 149040 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_545 asap7sc7p5t 2160 149310 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_546 asap7sc7p5t 2160 149580 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_547 asap7sc7p5t 2160 149850 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_548 asap7sc7p5t 2160 150120 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_549 asap7sc7p5t 2160 150390 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_550 asap7sc7p5t 2160 150660 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_551 asap7sc7p5t 2160 150930 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_552 asap7sc7p5t 2160 151200 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_553 asap7sc7p5t 2160 151470 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_554 asap7sc7p5t 2160 151740 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_555 asap7sc7p5t 2160 152010 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_556 asap7sc7p5t 2160 152280 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_557 asap7sc7p5t 2160 152550 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_558 asap7sc7p5t 2160 152820 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_559 asap7sc7p5t 2160 153090 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_560 asap7sc7p5t 2160 153360 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_561 asap7sc7p5t 2160 153630 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_562 asap7sc7p5t 2160 153900 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_563 asap7sc7p5t 2160 154170 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_564 asap7sc7p5t 2160 154440 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_565 asap7sc7p5t 2160 154710 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_566 asap7sc7p5t 2160 154980 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_567 asap7sc7p5t 2160 155250 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_568 asap7sc7p5t 2160 155520 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_569 asap7sc7p5t 2160 155790 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_570 asap7sc7p5t 2160 156060 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_571 asap7sc7p5t 2160 156330 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_572 asap7sc7p5t 2160 156600 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_573 asap7sc7p5t 2160 156870 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_574 asap7sc7p5t 2160 157140 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_575 asap7sc7p5t 2160 157410 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_576 asap7sc7p5t 2160 157680 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_577 asap7sc7p5t 2160 157950 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_578 asap7sc7p5t 2160 158220 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_579 asap7sc7p5t 2160 158490 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_580 asap7sc7p5t 2160 158760 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_581 asap7sc7p5t 2160 159030 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_582 asap7sc7p5t 2160 159300 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_583 asap7sc7p5t 2160 159570 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_584 asap7sc7p5t 2160 159840 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_585 asap7sc7p5t 2160 160110 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_586 asap7sc7p5t 2160 160380 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_587 asap7sc7p5t 2160 160650 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_588 asap7sc7p5t 2160 160920 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_589 asap7sc7p5t 2160 161190 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_590 asap7sc7p5t 2160 161460 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_591 asap7sc7p5t 2160 161730 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_592 asap7sc7p5t 2160 162000 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_593 asap7sc7p5t 2160 162270 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_594 asap7sc7p5t 2160 162540 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_595 asap7sc7p5t 2160 162810 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_596 asap7sc7p5t 2160 163080 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_597 asap7sc7p5t 2160 163350 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_598 asap7sc7p5t 2160 163620 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_599 asap7sc7p5t 2160 163890 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_600 asap7sc7p5t 2160 164160 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_601 asap7sc7p5t 2160 164430 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_602 asap7sc7p5t 2160 164700 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_603 asap7sc7p5t 2160 164970 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_604 asap7sc7p5t 2160 165240 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_605 asap7sc7p5t 2160 165510 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_606 asap7sc7p5t 2160 165780 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_607 asap7sc7p5t 2160 166050 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_608 asap7sc7p5t 2160 166320 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_609 asap7sc7p5t 2160 166590 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_610 asap7sc7p5t 2160 166860 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_611 asap7sc7p5t 2160 167130 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_612 asap7sc7p5t 2160 167400 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_613 asap7sc7p5t 2160 167670 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_614 asap7sc7p5t 2160 167940 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_615 asap7sc7p5t 2160 168210 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_616 asap7sc7p5t 2160 168480 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_617 asap7sc7p5t 2160 168750 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_618 asap7sc7p5t 2160 169020 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_619 asap7sc7p5t 2160 169290 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_620 asap7sc7p5t 2160 169560 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_621 asap7sc7p5t 2160 169830 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_622 asap7sc7p5t 2160 170100 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_623 asap7sc7p5t 2160 170370 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_624 asap7sc7p5t 2160 170640 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_625 asap7sc7p5t 2160 170910 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_626 asap7sc7p5t 2160 171180 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_627 asap7sc7p5t 2160 171450 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_628 asap7sc7p5t 2160 171720 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_629 asap7sc7p5t 2160 171990 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_630 asap7sc7p5t 2160 172260 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_631 asap7sc7p5t 2160 172530 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_632 asap7sc7p5t 2160 172800 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_633 asap7sc7p5t 2160 173070 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_634 asap7sc7p5t 2160 173340 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_635 asap7sc7p5t 2160 173610 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_636 asap7sc7p5t 2160 173880 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_637 asap7sc7p5t 2160 174150 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_638 asap7sc7p5t 2160 174420 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_639 asap7sc7p5t 2160 174690 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_640 asap7sc7p5t 2160 174960 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_641 asap7sc7p5t 2160 175230 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_642 asap7sc7p5t 2160 175500 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_643 asap7sc7p5t 2160 175770 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_644 asap7sc7p5t 2160 176040 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_645 asap7sc7p5t 2160 176310 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_646 asap7sc7p5t 2160 176580 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_647 asap7sc7p5t 2160 176850 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_648 asap7sc7p5t 2160 177120 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_649 asap7sc7p5t 2160 177390 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_650 asap7sc7p5t 2160 177660 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_651 asap7sc7p5t 2160 177930 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_652 asap7sc7p5t 2160 178200 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_653 asap7sc7p5t 2160 178470 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_654 asap7sc7p5t 2160 178740 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_655 asap7sc7p5t 2160 179010 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_656 asap7sc7p5t 2160 179280 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_657 asap7sc7p5t 2160 179550 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_658 asap7sc7p5t 2160 179820 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_659 asap7sc7p5t 2160 180090 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_660 asap7sc7p5t 2160 180360 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_661 asap7sc7p5t 2160 180630 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_662 asap7sc7p5t 2160 180900 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_663 asap7sc7p5t 2160 181170 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_664 asap7sc7p5t 2160 181440 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_665 asap7sc7p5t 2160 181710 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_666 asap7sc7p5t 2160 181980 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_667 asap7sc7p5t 2160 182250 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_668 asap7sc7p5t 2160 182520 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_669 asap7sc7p5t 2160 182790 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_670 asap7sc7p5t 2160 183060 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_671 asap7sc7p5t 2160 183330 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_672 asap7sc7p5t 2160 183600 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_673 asap7sc7p5t 2160 183870 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_674 asap7sc7p5t 2160 184140 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_675 asap7sc7p5t 2160 184410 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_676 asap7sc7p5t 2160 184680 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_677 asap7sc7p5t 2160 184950 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_678 asap7sc7p5t 2160 185220 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_679 asap7sc7p5t 2160 185490 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_680 asap7sc7p5t 2160 185760 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_681 asap7sc7p5t 2160 186030 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_682 asap7sc7p5t 2160 186300 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_683 asap7sc7p5t 2160 186570 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_684 asap7sc7p5t 2160 186840 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_685 asap7sc7p5t 2160 187110 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_686 asap7sc7p5t 2160 187380 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_687 asap7sc7p5t 2160 187650 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_688 asap7sc7p5t 2160 187920 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_689 asap7sc7p5t 2160 188190 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_690 asap7sc7p5t 2160 188460 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_691 asap7sc7p5t 2160 188730 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_692 asap7sc7p5t 2160 189000 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_693 asap7sc7p5t 2160 189270 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_694 asap7sc7p5t 2160 189540 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_695 asap7sc7p5t 2160 189810 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_696 asap7sc7p5t 2160 190080 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_697 asap7sc7p5t 2160 190350 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_698 asap7sc7p5t 2160 190620 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_699 asap7sc7p5t 2160 190890 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_700 asap7sc7p5t 2160 191160 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_701 asap7sc7p5t 2160 191430 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_702 asap7sc7p5t 2160 191700 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_703 asap7sc7p5t 2160 191970 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_704 asap7sc7p5t 2160 192240 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_705 asap7sc7p5t 2160 192510 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_706 asap7sc7p5t 2160 192780 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_707 asap7sc7p5t 2160 193050 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_708 asap7sc7p5t 2160 193320 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_709 asap7sc7p5t 2160 193590 N DO 5332 BY 1 STEP 54 0 ;
ROW ROW_710 asap7sc7p5t 2160 193860 N DO 5332 BY 1 STEP 54 0 ;
COMPONENTS 35 ;
    - u_core.u_store.g_bank\[0\].u_bank.u_sram.u_memory fakeram_256x128 + FIXED ( 22160 2160 ) FN ;
    - u_core.u_store.g_bank\[1\].u_bank.u_sram.u_memory fakeram_256x128 + FIXED ( 55080 2160 ) N ;
    - u_core.u_store.g_bank\[2\].u_bank.u_sram.u_memory fakeram_256x128 + FIXED ( 71800 2160 ) FN ;
    - u_core.u_store.g_bank\[3\].u_bank.u_sram.u_memory fakeram_256x128 + FIXED ( 104720 2160 ) N ;
    - u_core.u_store.g_bank\[4\].u_bank.u_sram.u_memory fakeram_256x128 + FIXED ( 121440 2160 ) FN ;
    - u_core.u_store.g_bank\[5\].u_bank.u_sram.u_memory fakeram_256x128 + FIXED ( 154359 2160 ) N ;
    - u_core.u_store.g_bank\[6\].u_bank.u_sram.u_memory fakeram_256x128 + FIXED ( 171080 2160 ) FN ;
    - u_core.u_store.g_bank\[7\].u_bank.u_sram.u_memory fakeram_256x128 + FIXED ( 204000 2160 ) N ;
    - u_core.u_table.g_bank\[0\].u_sram.u_memory fakeram_256x128 + FIXED ( 220720 2160 ) FN ;
    - u_core.u_table.g_bank\[1\].u_sram.u_memory fakeram_256x128 + FIXED ( 253640 2160 ) N ;
    - u_core.u_store.g_bank\[10\].u_bank.u_sram.u_memory fakeram_256x128 + FIXED ( 22160 110130 ) FN ;
    - u_core.u_store.g_bank\[11\].u_bank.u_sram.u_memory fakeram_256x128 + FIXED ( 55080 110130 ) N ;
    - u_core.u_store.g_bank\[12\].u_bank.u_sram.u_memory fakeram_256x128 + FIXED ( 71800 110130 ) FN ;
    - u_core.u_store.g_bank\[13\].u_bank.u_sram.u_memory fakeram_256x128 + FIXED ( 104720 110130 ) N ;
    - u_core.u_store.g_bank\[14\].u_bank.u_sram.u_memory fakeram_256x128 + FIXED ( 121440 110130 ) FN ;
    - u_core.u_store.g_bank\[15\].u_bank.u_sram.u_memory fakeram_256x128 + FIXED ( 154359 110130 ) N ;
    - u_core.u_store.g_bank\[16\].u_bank.u_sram.u_memory fakeram_256x128 + FIXED ( 171080 110130 ) FN ;
    - u_core.u_store.g_bank\[17\].u_bank.u_sram.u_memory fakeram_256x128 + FIXED ( 204000 110130 ) N ;
    - u_core.u_table.g_bank\[2\].u_sram.u_memory fakeram_256x128 + FIXED ( 220720 110130 ) FN ;
    - u_core.u_table.g_bank\[3\].u_sram.u_memory fakeram_256x128 + FIXED ( 253640 110130 ) N ;
    - u_core.u_clock_ctrl.u_group_mux\[0\].u_mux AO22x2_ASAP7_75t_R + PLACED ( 7160 102160 ) N ;
    - u_core.flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 10160 102160 ) N ;
    - u_core.u_clock_ctrl.u_group_mux\[1\].u_mux AO22x2_ASAP7_75t_R + PLACED ( 47160 102160 ) N ;
    - u_core.flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 50160 102160 ) N ;
    - u_core.u_clock_ctrl.u_group_mux\[2\].u_mux AO22x2_ASAP7_75t_R + PLACED ( 87160 102160 ) N ;
    - u_core.flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 90160 102160 ) N ;
    - u_core.u_clock_ctrl.u_group_mux\[3\].u_mux AO22x2_ASAP7_75t_R + PLACED ( 127160 102160 ) N ;
    - u_core.flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 130160 102160 ) N ;
    - u_core.u_lanes.g_lane\[50\].u_lane.acc_0 AND2x2_ASAP7_75t_R + PLACED ( 12000 150000 ) N ;
    - u_core.u_lanes.g_lane\[33\].u_lane.acc_0 AND2x2_ASAP7_75t_R + PLACED ( 12000 40000 ) N ;
    - u_core.u_lanes.g_lane\[20\].u_lane.acc_0 AND2x2_ASAP7_75t_R + PLACED ( 40000 100000 ) N ;
    - u_core.u_lanes.g_lane\[5\].u_lane.acc_0 AND2x2_ASAP7_75t_R + PLACED ( 70000 100000 ) N ;
    - u_core.u_ingest.count_0 AND2x2_ASAP7_75t_R + PLACED ( 12000 98000 ) N ;
    - u_core.u_ring_node.state_0 AND2x2_ASAP7_75t_R + PLACED ( 110000 100000 ) N ;
    - u_core.u_regs.config_0 AND2x2_ASAP7_75t_R + PLACED ( 115000 100000 ) N ;
END COMPONENTS
PINS 8 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 12160 196049 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 14160 196049 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 52160 196049 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 54160 196049 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 92160 196049 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 94160 196049 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 132160 196049 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 134160 196049 ) N ;
END PINS
NETS 12 ;
    - g0 ( u_core.u_clock_ctrl.u_group_mux\[0\].u_mux Y ) ( u_core.flop_0 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core.flop_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_core.flop_0 QN ) + USE SIGNAL ;
    - g1 ( u_core.u_clock_ctrl.u_group_mux\[1\].u_mux Y ) ( u_core.flop_1 CLK ) + USE CLOCK ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_core.flop_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_core.flop_1 QN ) + USE SIGNAL ;
    - g2 ( u_core.u_clock_ctrl.u_group_mux\[2\].u_mux Y ) ( u_core.flop_2 CLK ) + USE CLOCK ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_core.flop_2 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_core.flop_2 QN ) + USE SIGNAL ;
    - g3 ( u_core.u_clock_ctrl.u_group_mux\[3\].u_mux Y ) ( u_core.flop_3 CLK ) + USE CLOCK ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_core.flop_3 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_core.flop_3 QN ) + USE SIGNAL ;
END NETS
END DESIGN
