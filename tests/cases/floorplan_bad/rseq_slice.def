VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rseq_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110000 110000 ) ;
ROW row_0 asap7sc7p5t 540 540 N DO 2000 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 540 810 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 540 1080 N DO 2000 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 540 1350 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 540 1620 N DO 2000 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 540 1890 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_6 asap7sc7p5t 540 2160 N DO 2000 BY 1 STEP 54 0 ;
ROW row_7 asap7sc7p5t 540 2430 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_8 asap7sc7p5t 540 2700 N DO 2000 BY 1 STEP 54 0 ;
ROW row_9 asap7sc7p5t 540 2970 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_10 asap7sc7p5t 540 3240 N DO 2000 BY 1 STEP 54 0 ;
ROW row_11 asap7sc7p5t 540 3510 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_12 asap7sc7p5t 540 3780 N DO 2000 BY 1 STEP 54 0 ;
ROW row_13 asap7sc7p5t 540 4050 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_14 asap7sc7p5t 540 4320 N DO 2000 BY 1 STEP 54 0 ;
ROW row_15 asap7sc7p5t 540 4590 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_16 asap7sc7p5t 540 4860 N DO 2000 BY 1 STEP 54 0 ;
ROW row_17 asap7sc7p5t 540 5130 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_18 asap7sc7p5t 540 5400 N DO 2000 BY 1 STEP 54 0 ;
ROW row_19 asap7sc7p5t 540 5670 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_20 asap7sc7p5t 540 5940 N DO 2000 BY 1 STEP 54 0 ;
ROW row_21 asap7sc7p5t 540 6210 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_22 asap7sc7p5t 540 6480 N DO 2000 BY 1 STEP 54 0 ;
ROW row_23 asap7sc7p5t 540 6750 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_24 asap7sc7p5t 540 7020 N DO 2000 BY 1 STEP 54 0 ;
ROW row_25 asap7sc7p5t 540 7290 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_26 asap7sc7p5t 540 7560 N DO 2000 BY 1 STEP 54 0 ;
ROW row_27 asap7sc7p5t 540 7830 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_28 asap7sc7p5t 540 8100 N DO 2000 BY 1 STEP 54 0 ;
ROW row_29 asap7sc7p5t 540 8370 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_30 asap7sc7p5t 540 8640 N DO 2000 BY 1 STEP 54 0 ;
ROW row_31 asap7sc7p5t 540 8910 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_32 asap7sc7p5t 540 9180 N DO 2000 BY 1 STEP 54 0 ;
ROW row_33 asap7sc7p5t 540 9450 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_34 asap7sc7p5t 540 9720 N DO 2000 BY 1 STEP 54 0 ;
ROW row_35 asap7sc7p5t 540 9990 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_36 asap7sc7p5t 540 10260 N DO 2000 BY 1 STEP 54 0 ;
ROW row_37 asap7sc7p5t 540 10530 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_38 asap7sc7p5t 540 10800 N DO 2000 BY 1 STEP 54 0 ;
ROW row_39 asap7sc7p5t 540 11070 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_40 asap7sc7p5t 540 11340 N DO 2000 BY 1 STEP 54 0 ;
ROW row_41 asap7sc7p5t 540 11610 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_42 asap7sc7p5t 540 11880 N DO 2000 BY 1 STEP 54 0 ;
ROW row_43 asap7sc7p5t 540 12150 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_44 asap7sc7p5t 540 12420 N DO 2000 BY 1 STEP 54 0 ;
ROW row_45 asap7sc7p5t 540 12690 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_46 asap7sc7p5t 540 12960 N DO 2000 BY 1 STEP 54 0 ;
ROW row_47 asap7sc7p5t 540 13230 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_48 asap7sc7p5t 540 13500 N DO 2000 BY 1 STEP 54 0 ;
ROW row_49 asap7sc7p5t 540 13770 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_50 asap7sc7p5t 540 14040 N DO 2000 BY 1 STEP 54 0 ;
ROW row_51 asap7sc7p5t 540 14310 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_52 asap7sc7p5t 540 14580 N DO 2000 BY 1 STEP 54 0 ;
ROW row_53 asap7sc7p5t 540 14850 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_54 asap7sc7p5t 540 15120 N DO 2000 BY 1 STEP 54 0 ;
ROW row_55 asap7sc7p5t 540 15390 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_56 asap7sc7p5t 540 15660 N DO 2000 BY 1 STEP 54 0 ;
ROW row_57 asap7sc7p5t 540 15930 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_58 asap7sc7p5t 540 16200 N DO 2000 BY 1 STEP 54 0 ;
ROW row_59 asap7sc7p5t 540 16470 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_60 asap7sc7p5t 540 16740 N DO 2000 BY 1 STEP 54 0 ;
ROW row_61 asap7sc7p5t 540 17010 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_62 asap7sc7p5t 540 17280 N DO 2000 BY 1 STEP 54 0 ;
ROW row_63 asap7sc7p5t 540 17550 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_64 asap7sc7p5t 540 17820 N DO 2000 BY 1 STEP 54 0 ;
ROW row_65 asap7sc7p5t 540 18090 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_66 asap7sc7p5t 540 18360 N DO 2000 BY 1 STEP 54 0 ;
ROW row_67 asap7sc7p5t 540 18630 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_68 asap7sc7p5t 540 18900 N DO 2000 BY 1 STEP 54 0 ;
ROW row_69 asap7sc7p5t 540 19170 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_70 asap7sc7p5t 540 19440 N DO 2000 BY 1 STEP 54 0 ;
ROW row_71 asap7sc7p5t 540 19710 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_72 asap7sc7p5t 540 19980 N DO 2000 BY 1 STEP 54 0 ;
ROW row_73 asap7sc7p5t 540 20250 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_74 asap7sc7p5t 540 20520 N DO 2000 BY 1 STEP 54 0 ;
ROW row_75 asap7sc7p5t 540 20790 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_76 asap7sc7p5t 540 21060 N DO 2000 BY 1 STEP 54 0 ;
ROW row_77 asap7sc7p5t 540 21330 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_78 asap7sc7p5t 540 21600 N DO 2000 BY 1 STEP 54 0 ;
ROW row_79 asap7sc7p5t 540 21870 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_80 asap7sc7p5t 540 22140 N DO 2000 BY 1 STEP 54 0 ;
ROW row_81 asap7sc7p5t 540 22410 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_82 asap7sc7p5t 540 22680 N DO 2000 BY 1 STEP 54 0 ;
ROW row_83 asap7sc7p5t 540 22950 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_84 asap7sc7p5t 540 23220 N DO 2000 BY 1 STEP 54 0 ;
ROW row_85 asap7sc7p5t 540 23490 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_86 asap7sc7p5t 540 23760 N DO 2000 BY 1 STEP 54 0 ;
ROW row_87 asap7sc7p5t 540 24030 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_88 asap7sc7p5t 540 24300 N DO 2000 BY 1 STEP 54 0 ;
ROW row_89 asap7sc7p5t 540 24570 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_90 asap7sc7p5t 540 24840 N DO 2000 BY 1 STEP 54 0 ;
ROW row_91 asap7sc7p5t 540 25110 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_92 asap7sc7p5t 540 25380 N DO 2000 BY 1 STEP 54 0 ;
ROW row_93 asap7sc7p5t 540 25650 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_94 asap7sc7p5t 540 25920 N DO 2000 BY 1 STEP 54 0 ;
ROW row_95 asap7sc7p5t 540 26190 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_96 asap7sc7p5t 540 26460 N DO 2000 BY 1 STEP 54 0 ;
ROW row_97 asap7sc7p5t 540 26730 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_98 asap7sc7p5t 540 27000 N DO 2000 BY 1 STEP 54 0 ;
ROW row_99 asap7sc7p5t 540 27270 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_100 asap7sc7p5t 540 27540 N DO 2000 BY 1 STEP 54 0 ;
ROW row_101 asap7sc7p5t 540 27810 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_102 asap7sc7p5t 540 28080 N DO 2000 BY 1 STEP 54 0 ;
ROW row_103 asap7sc7p5t 540 28350 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_104 asap7sc7p5t 540 28620 N DO 2000 BY 1 STEP 54 0 ;
ROW row_105 asap7sc7p5t 540 28890 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_106 asap7sc7p5t 540 29160 N DO 2000 BY 1 STEP 54 0 ;
ROW row_107 asap7sc7p5t 540 29430 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_108 asap7sc7p5t 540 29700 N DO 2000 BY 1 STEP 54 0 ;
ROW row_109 asap7sc7p5t 540 29970 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_110 asap7sc7p5t 540 30240 N DO 2000 BY 1 STEP 54 0 ;
ROW row_111 asap7sc7p5t 540 30510 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_112 asap7sc7p5t 540 30780 N DO 2000 BY 1 STEP 54 0 ;
ROW row_113 asap7sc7p5t 540 31050 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_114 asap7sc7p5t 540 31320 N DO 2000 BY 1 STEP 54 0 ;
ROW row_115 asap7sc7p5t 540 31590 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_116 asap7sc7p5t 540 31860 N DO 2000 BY 1 STEP 54 0 ;
ROW row_117 asap7sc7p5t 540 32130 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_118 asap7sc7p5t 540 32400 N DO 2000 BY 1 STEP 54 0 ;
ROW row_119 asap7sc7p5t 540 32670 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_120 asap7sc7p5t 540 32940 N DO 2000 BY 1 STEP 54 0 ;
ROW row_121 asap7sc7p5t 540 33210 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_122 asap7sc7p5t 540 33480 N DO 2000 BY 1 STEP 54 0 ;
ROW row_123 asap7sc7p5t 540 33750 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_124 asap7sc7p5t 540 34020 N DO 2000 BY 1 STEP 54 0 ;
ROW row_125 asap7sc7p5t 540 34290 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_126 asap7sc7p5t 540 34560 N DO 2000 BY 1 STEP 54 0 ;
ROW row_127 asap7sc7p5t 540 34830 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_128 asap7sc7p5t 540 35100 N DO 2000 BY 1 STEP 54 0 ;
ROW row_129 asap7sc7p5t 540 35370 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_130 asap7sc7p5t 540 35640 N DO 2000 BY 1 STEP 54 0 ;
ROW row_131 asap7sc7p5t 540 35910 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_132 asap7sc7p5t 540 36180 N DO 2000 BY 1 STEP 54 0 ;
ROW row_133 asap7sc7p5t 540 36450 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_134 asap7sc7p5t 540 36720 N DO 2000 BY 1 STEP 54 0 ;
ROW row_135 asap7sc7p5t 540 36990 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_136 asap7sc7p5t 540 37260 N DO 2000 BY 1 STEP 54 0 ;
ROW row_137 asap7sc7p5t 540 37530 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_138 asap7sc7p5t 540 37800 N DO 2000 BY 1 STEP 54 0 ;
ROW row_139 asap7sc7p5t 540 38070 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_140 asap7sc7p5t 540 38340 N DO 2000 BY 1 STEP 54 0 ;
ROW row_141 asap7sc7p5t 540 38610 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_142 asap7sc7p5t 540 38880 N DO 2000 BY 1 STEP 54 0 ;
ROW row_143 asap7sc7p5t 540 39150 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_144 asap7sc7p5t 540 39420 N DO 2000 BY 1 STEP 54 0 ;
ROW row_145 asap7sc7p5t 540 39690 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_146 asap7sc7p5t 540 39960 N DO 2000 BY 1 STEP 54 0 ;
ROW row_147 asap7sc7p5t 540 40230 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_148 asap7sc7p5t 540 40500 N DO 2000 BY 1 STEP 54 0 ;
ROW row_149 asap7sc7p5t 540 40770 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_150 asap7sc7p5t 540 41040 N DO 2000 BY 1 STEP 54 0 ;
ROW row_151 asap7sc7p5t 540 41310 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_152 asap7sc7p5t 540 41580 N DO 2000 BY 1 STEP 54 0 ;
ROW row_153 asap7sc7p5t 540 41850 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_154 asap7sc7p5t 540 42120 N DO 2000 BY 1 STEP 54 0 ;
ROW row_155 asap7sc7p5t 540 42390 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_156 asap7sc7p5t 540 42660 N DO 2000 BY 1 STEP 54 0 ;
ROW row_157 asap7sc7p5t 540 42930 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_158 asap7sc7p5t 540 43200 N DO 2000 BY 1 STEP 54 0 ;
ROW row_159 asap7sc7p5t 540 43470 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_160 asap7sc7p5t 540 43740 N DO 2000 BY 1 STEP 54 0 ;
ROW row_161 asap7sc7p5t 540 44010 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_162 asap7sc7p5t 540 44280 N DO 2000 BY 1 STEP 54 0 ;
ROW row_163 asap7sc7p5t 540 44550 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_164 asap7sc7p5t 540 44820 N DO 2000 BY 1 STEP 54 0 ;
ROW row_165 asap7sc7p5t 540 45090 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_166 asap7sc7p5t 540 45360 N DO 2000 BY 1 STEP 54 0 ;
ROW row_167 asap7sc7p5t 540 45630 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_168 asap7sc7p5t 540 45900 N DO 2000 BY 1 STEP 54 0 ;
ROW row_169 asap7sc7p5t 540 46170 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_170 asap7sc7p5t 540 46440 N DO 2000 BY 1 STEP 54 0 ;
ROW row_171 asap7sc7p5t 540 46710 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_172 asap7sc7p5t 540 46980 N DO 2000 BY 1 STEP 54 0 ;
ROW row_173 asap7sc7p5t 540 47250 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_174 asap7sc7p5t 540 47520 N DO 2000 BY 1 STEP 54 0 ;
ROW row_175 asap7sc7p5t 540 47790 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_176 asap7sc7p5t 540 48060 N DO 2000 BY 1 STEP 54 0 ;
ROW row_177 asap7sc7p5t 540 48330 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_178 asap7sc7p5t 540 48600 N DO 2000 BY 1 STEP 54 0 ;
ROW row_179 asap7sc7p5t 540 48870 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_180 asap7sc7p5t 540 49140 N DO 2000 BY 1 STEP 54 0 ;
ROW row_181 asap7sc7p5t 540 49410 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_182 asap7sc7p5t 540 49680 N DO 2000 BY 1 STEP 54 0 ;
ROW row_183 asap7sc7p5t 540 49950 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_184 asap7sc7p5t 540 50220 N DO 2000 BY 1 STEP 54 0 ;
ROW row_185 asap7sc7p5t 540 50490 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_186 asap7sc7p5t 540 50760 N DO 2000 BY 1 STEP 54 0 ;
ROW row_187 asap7sc7p5t 540 51030 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_188 asap7sc7p5t 540 51300 N DO 2000 BY 1 STEP 54 0 ;
ROW row_189 asap7sc7p5t 540 51570 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_190 asap7sc7p5t 540 51840 N DO 2000 BY 1 STEP 54 0 ;
ROW row_191 asap7sc7p5t 540 52110 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_192 asap7sc7p5t 540 52380 N DO 2000 BY 1 STEP 54 0 ;
ROW row_193 asap7sc7p5t 540 52650 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_194 asap7sc7p5t 540 52920 N DO 2000 BY 1 STEP 54 0 ;
ROW row_195 asap7sc7p5t 540 53190 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_196 asap7sc7p5t 540 53460 N DO 2000 BY 1 STEP 54 0 ;
ROW row_197 asap7sc7p5t 540 53730 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_198 asap7sc7p5t 540 54000 N DO 2000 BY 1 STEP 54 0 ;
ROW row_199 asap7sc7p5t 540 54270 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_200 asap7sc7p5t 540 54540 N DO 2000 BY 1 STEP 54 0 ;
ROW row_201 asap7sc7p5t 540 54810 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_202 asap7sc7p5t 540 55080 N DO 2000 BY 1 STEP 54 0 ;
ROW row_203 asap7sc7p5t 540 55350 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_204 asap7sc7p5t 540 55620 N DO 2000 BY 1 STEP 54 0 ;
ROW row_205 asap7sc7p5t 540 55890 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_206 asap7sc7p5t 540 56160 N DO 2000 BY 1 STEP 54 0 ;
ROW row_207 asap7sc7p5t 540 56430 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_208 asap7sc7p5t 540 56700 N DO 2000 BY 1 STEP 54 0 ;
ROW row_209 asap7sc7p5t 540 56970 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_210 asap7sc7p5t 540 57240 N DO 2000 BY 1 STEP 54 0 ;
ROW row_211 asap7sc7p5t 540 57510 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_212 asap7sc7p5t 540 57780 N DO 2000 BY 1 STEP 54 0 ;
ROW row_213 asap7sc7p5t 540 58050 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_214 asap7sc7p5t 540 58320 N DO 2000 BY 1 STEP 54 0 ;
ROW row_215 asap7sc7p5t 540 58590 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_216 asap7sc7p5t 540 58860 N DO 2000 BY 1 STEP 54 0 ;
ROW row_217 asap7sc7p5t 540 59130 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_218 asap7sc7p5t 540 59400 N DO 2000 BY 1 STEP 54 0 ;
ROW row_219 asap7sc7p5t 540 59670 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_220 asap7sc7p5t 540 59940 N DO 2000 BY 1 STEP 54 0 ;
ROW row_221 asap7sc7p5t 540 60210 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_222 asap7sc7p5t 540 60480 N DO 2000 BY 1 STEP 54 0 ;
ROW row_223 asap7sc7p5t 540 60750 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_224 asap7sc7p5t 540 61020 N DO 2000 BY 1 STEP 54 0 ;
ROW row_225 asap7sc7p5t 540 61290 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_226 asap7sc7p5t 540 61560 N DO 2000 BY 1 STEP 54 0 ;
ROW row_227 asap7sc7p5t 540 61830 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_228 asap7sc7p5t 540 62100 N DO 2000 BY 1 STEP 54 0 ;
ROW row_229 asap7sc7p5t 540 62370 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_230 asap7sc7p5t 540 62640 N DO 2000 BY 1 STEP 54 0 ;
ROW row_231 asap7sc7p5t 540 62910 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_232 asap7sc7p5t 540 63180 N DO 2000 BY 1 STEP 54 0 ;
ROW row_233 asap7sc7p5t 540 63450 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_234 asap7sc7p5t 540 63720 N DO 2000 BY 1 STEP 54 0 ;
ROW row_235 asap7sc7p5t 540 63990 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_236 asap7sc7p5t 540 64260 N DO 2000 BY 1 STEP 54 0 ;
ROW row_237 asap7sc7p5t 540 64530 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_238 asap7sc7p5t 540 64800 N DO 2000 BY 1 STEP 54 0 ;
ROW row_239 asap7sc7p5t 540 65070 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_240 asap7sc7p5t 540 65340 N DO 2000 BY 1 STEP 54 0 ;
ROW row_241 asap7sc7p5t 540 65610 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_242 asap7sc7p5t 540 65880 N DO 2000 BY 1 STEP 54 0 ;
ROW row_243 asap7sc7p5t 540 66150 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_244 asap7sc7p5t 540 66420 N DO 2000 BY 1 STEP 54 0 ;
ROW row_245 asap7sc7p5t 540 66690 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_246 asap7sc7p5t 540 66960 N DO 2000 BY 1 STEP 54 0 ;
ROW row_247 asap7sc7p5t 540 67230 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_248 asap7sc7p5t 540 67500 N DO 2000 BY 1 STEP 54 0 ;
ROW row_249 asap7sc7p5t 540 67770 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_250 asap7sc7p5t 540 68040 N DO 2000 BY 1 STEP 54 0 ;
ROW row_251 asap7sc7p5t 540 68310 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_252 asap7sc7p5t 540 68580 N DO 2000 BY 1 STEP 54 0 ;
ROW row_253 asap7sc7p5t 540 68850 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_254 asap7sc7p5t 540 69120 N DO 2000 BY 1 STEP 54 0 ;
ROW row_255 asap7sc7p5t 540 69390 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_256 asap7sc7p5t 540 69660 N DO 2000 BY 1 STEP 54 0 ;
ROW row_257 asap7sc7p5t 540 69930 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_258 asap7sc7p5t 540 70200 N DO 2000 BY 1 STEP 54 0 ;
ROW row_259 asap7sc7p5t 540 70470 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_260 asap7sc7p5t 540 70740 N DO 2000 BY 1 STEP 54 0 ;
ROW row_261 asap7sc7p5t 540 71010 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_262 asap7sc7p5t 540 71280 N DO 2000 BY 1 STEP 54 0 ;
ROW row_263 asap7sc7p5t 540 71550 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_264 asap7sc7p5t 540 71820 N DO 2000 BY 1 STEP 54 0 ;
ROW row_265 asap7sc7p5t 540 72090 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_266 asap7sc7p5t 540 72360 N DO 2000 BY 1 STEP 54 0 ;
ROW row_267 asap7sc7p5t 540 72630 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_268 asap7sc7p5t 540 72900 N DO 2000 BY 1 STEP 54 0 ;
ROW row_269 asap7sc7p5t 540 73170 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_270 asap7sc7p5t 540 73440 N DO 2000 BY 1 STEP 54 0 ;
ROW row_271 asap7sc7p5t 540 73710 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_272 asap7sc7p5t 540 73980 N DO 2000 BY 1 STEP 54 0 ;
ROW row_273 asap7sc7p5t 540 74250 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_274 asap7sc7p5t 540 74520 N DO 2000 BY 1 STEP 54 0 ;
ROW row_275 asap7sc7p5t 540 74790 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_276 asap7sc7p5t 540 75060 N DO 2000 BY 1 STEP 54 0 ;
ROW row_277 asap7sc7p5t 540 75330 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_278 asap7sc7p5t 540 75600 N DO 2000 BY 1 STEP 54 0 ;
ROW row_279 asap7sc7p5t 540 75870 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_280 asap7sc7p5t 540 76140 N DO 2000 BY 1 STEP 54 0 ;
ROW row_281 asap7sc7p5t 540 76410 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_282 asap7sc7p5t 540 76680 N DO 2000 BY 1 STEP 54 0 ;
ROW row_283 asap7sc7p5t 540 76950 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_284 asap7sc7p5t 540 77220 N DO 2000 BY 1 STEP 54 0 ;
ROW row_285 asap7sc7p5t 540 77490 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_286 asap7sc7p5t 540 77760 N DO 2000 BY 1 STEP 54 0 ;
ROW row_287 asap7sc7p5t 540 78030 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_288 asap7sc7p5t 540 78300 N DO 2000 BY 1 STEP 54 0 ;
ROW row_289 asap7sc7p5t 540 78570 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_290 asap7sc7p5t 540 78840 N DO 2000 BY 1 STEP 54 0 ;
ROW row_291 asap7sc7p5t 540 79110 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_292 asap7sc7p5t 540 79380 N DO 2000 BY 1 STEP 54 0 ;
ROW row_293 asap7sc7p5t 540 79650 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_294 asap7sc7p5t 540 79920 N DO 2000 BY 1 STEP 54 0 ;
ROW row_295 asap7sc7p5t 540 80190 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_296 asap7sc7p5t 540 80460 N DO 2000 BY 1 STEP 54 0 ;
ROW row_297 asap7sc7p5t 540 80730 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_298 asap7sc7p5t 540 81000 N DO 2000 BY 1 STEP 54 0 ;
ROW row_299 asap7sc7p5t 540 81270 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_300 asap7sc7p5t 540 81540 N DO 2000 BY 1 STEP 54 0 ;
ROW row_301 asap7sc7p5t 540 81810 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_302 asap7sc7p5t 540 82080 N DO 2000 BY 1 STEP 54 0 ;
ROW row_303 asap7sc7p5t 540 82350 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_304 asap7sc7p5t 540 82620 N DO 2000 BY 1 STEP 54 0 ;
ROW row_305 asap7sc7p5t 540 82890 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_306 asap7sc7p5t 540 83160 N DO 2000 BY 1 STEP 54 0 ;
ROW row_307 asap7sc7p5t 540 83430 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_308 asap7sc7p5t 540 83700 N DO 2000 BY 1 STEP 54 0 ;
ROW row_309 asap7sc7p5t 540 83970 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_310 asap7sc7p5t 540 84240 N DO 2000 BY 1 STEP 54 0 ;
ROW row_311 asap7sc7p5t 540 84510 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_312 asap7sc7p5t 540 84780 N DO 2000 BY 1 STEP 54 0 ;
ROW row_313 asap7sc7p5t 540 85050 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_314 asap7sc7p5t 540 85320 N DO 2000 BY 1 STEP 54 0 ;
ROW row_315 asap7sc7p5t 540 85590 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_316 asap7sc7p5t 540 85860 N DO 2000 BY 1 STEP 54 0 ;
ROW row_317 asap7sc7p5t 540 86130 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_318 asap7sc7p5t 540 86400 N DO 2000 BY 1 STEP 54 0 ;
ROW row_319 asap7sc7p5t 540 86670 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_320 asap7sc7p5t 540 86940 N DO 2000 BY 1 STEP 54 0 ;
ROW row_321 asap7sc7p5t 540 87210 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_322 asap7sc7p5t 540 87480 N DO 2000 BY 1 STEP 54 0 ;
ROW row_323 asap7sc7p5t 540 87750 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_324 asap7sc7p5t 540 88020 N DO 2000 BY 1 STEP 54 0 ;
ROW row_325 asap7sc7p5t 540 88290 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_326 asap7sc7p5t 540 88560 N DO 2000 BY 1 STEP 54 0 ;
ROW row_327 asap7sc7p5t 540 88830 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_328 asap7sc7p5t 540 89100 N DO 2000 BY 1 STEP 54 0 ;
ROW row_329 asap7sc7p5t 540 89370 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_330 asap7sc7p5t 540 89640 N DO 2000 BY 1 STEP 54 0 ;
ROW row_331 asap7sc7p5t 540 89910 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_332 asap7sc7p5t 540 90180 N DO 2000 BY 1 STEP 54 0 ;
ROW row_333 asap7sc7p5t 540 90450 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_334 asap7sc7p5t 540 90720 N DO 2000 BY 1 STEP 54 0 ;
ROW row_335 asap7sc7p5t 540 90990 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_336 asap7sc7p5t 540 91260 N DO 2000 BY 1 STEP 54 0 ;
ROW row_337 asap7sc7p5t 540 91530 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_338 asap7sc7p5t 540 91800 N DO 2000 BY 1 STEP 54 0 ;
ROW row_339 asap7sc7p5t 540 92070 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_340 asap7sc7p5t 540 92340 N DO 2000 BY 1 STEP 54 0 ;
ROW row_341 asap7sc7p5t 540 92610 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_342 asap7sc7p5t 540 92880 N DO 2000 BY 1 STEP 54 0 ;
ROW row_343 asap7sc7p5t 540 93150 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_344 asap7sc7p5t 540 93420 N DO 2000 BY 1 STEP 54 0 ;
ROW row_345 asap7sc7p5t 540 93690 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_346 asap7sc7p5t 540 93960 N DO 2000 BY 1 STEP 54 0 ;
ROW row_347 asap7sc7p5t 540 94230 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_348 asap7sc7p5t 540 94500 N DO 2000 BY 1 STEP 54 0 ;
ROW row_349 asap7sc7p5t 540 94770 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_350 asap7sc7p5t 540 95040 N DO 2000 BY 1 STEP 54 0 ;
ROW row_351 asap7sc7p5t 540 95310 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_352 asap7sc7p5t 540 95580 N DO 2000 BY 1 STEP 54 0 ;
ROW row_353 asap7sc7p5t 540 95850 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_354 asap7sc7p5t 540 96120 N DO 2000 BY 1 STEP 54 0 ;
ROW row_355 asap7sc7p5t 540 96390 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_356 asap7sc7p5t 540 96660 N DO 2000 BY 1 STEP 54 0 ;
ROW row_357 asap7sc7p5t 540 96930 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_358 asap7sc7p5t 540 97200 N DO 2000 BY 1 STEP 54 0 ;
ROW row_359 asap7sc7p5t 540 97470 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_360 asap7sc7p5t 540 97740 N DO 2000 BY 1 STEP 54 0 ;
ROW row_361 asap7sc7p5t 540 98010 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_362 asap7sc7p5t 540 98280 N DO 2000 BY 1 STEP 54 0 ;
ROW row_363 asap7sc7p5t 540 98550 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_364 asap7sc7p5t 540 98820 N DO 2000 BY 1 STEP 54 0 ;
ROW row_365 asap7sc7p5t 540 99090 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_366 asap7sc7p5t 540 99360 N DO 2000 BY 1 STEP 54 0 ;
ROW row_367 asap7sc7p5t 540 99630 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_368 asap7sc7p5t 540 99900 N DO 2000 BY 1 STEP 54 0 ;
ROW row_369 asap7sc7p5t 540 100170 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_370 asap7sc7p5t 540 100440 N DO 2000 BY 1 STEP 54 0 ;
ROW row_371 asap7sc7p5t 540 100710 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_372 asap7sc7p5t 540 100980 N DO 2000 BY 1 STEP 54 0 ;
ROW row_373 asap7sc7p5t 540 101250 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_374 asap7sc7p5t 540 101520 N DO 2000 BY 1 STEP 54 0 ;
ROW row_375 asap7sc7p5t 540 101790 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_376 asap7sc7p5t 540 102060 N DO 2000 BY 1 STEP 54 0 ;
ROW row_377 asap7sc7p5t 540 102330 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_378 asap7sc7p5t 540 102600 N DO 2000 BY 1 STEP 54 0 ;
ROW row_379 asap7sc7p5t 540 102870 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_380 asap7sc7p5t 540 103140 N DO 2000 BY 1 STEP 54 0 ;
ROW row_381 asap7sc7p5t 540 103410 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_382 asap7sc7p5t 540 103680 N DO 2000 BY 1 STEP 54 0 ;
ROW row_383 asap7sc7p5t 540 103950 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_384 asap7sc7p5t 540 104220 N DO 2000 BY 1 STEP 54 0 ;
ROW row_385 asap7sc7p5t 540 104490 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_386 asap7sc7p5t 540 104760 N DO 2000 BY 1 STEP 54 0 ;
ROW row_387 asap7sc7p5t 540 105030 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_388 asap7sc7p5t 540 105300 N DO 2000 BY 1 STEP 54 0 ;
ROW row_389 asap7sc7p5t 540 105570 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_390 asap7sc7p5t 540 105840 N DO 2000 BY 1 STEP 54 0 ;
ROW row_391 asap7sc7p5t 540 106110 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_392 asap7sc7p5t 540 106380 N DO 2000 BY 1 STEP 54 0 ;
ROW row_393 asap7sc7p5t 540 106650 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_394 asap7sc7p5t 540 106920 N DO 2000 BY 1 STEP 54 0 ;
ROW row_395 asap7sc7p5t 540 107190 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_396 asap7sc7p5t 540 107460 N DO 2000 BY 1 STEP 54 0 ;
ROW row_397 asap7sc7p5t 540 107730 FS DO 2000 BY 1 STEP 54 0 ;
ROW row_398 asap7sc7p5t 540 108000 N DO 2000 BY 1 STEP 54 0 ;
ROW row_399 asap7sc7p5t 540 108270 FS DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_payload_0 fakeram_256x128 + PLACED ( 1000 1000 ) N ;
    - u_payload_1 fakeram_256x128 + PLACED ( 20000 1000 ) N ;
    - u_payload_2 fakeram_256x128 + PLACED ( 40000 1000 ) N ;
    - u_payload_3 fakeram_256x128 + PLACED ( 60000 1000 ) N ;
    - u_index_0 fakeregfile_128x64 + PLACED ( 80000 1000 ) N ;
    - u_index_1 fakeregfile_128x64 + PLACED ( 80000 40000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 300 ) + PLACED ( 20012 0 ) N ;
    - xbar_valid + NET xbar_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 300 ) + PLACED ( 60012 110000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -16 0 ) ( 16 300 ) + PLACED ( 90016 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 300 ) + PLACED ( 90060 0 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) + USE CLOCK ;
    - xbar_valid ( PIN xbar_valid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
