# Result pins on the north edge of the ECO revision, west to east, written by scripts/pin_order.py north-order.
# Each tkeep bit qualifies one byte of tdata, but the 24 bits of a record always carry one value (tkeep[23:0] for record 0 in tdata[191:0], tkeep[47:24] for record 1 in tdata[383:192]). Each record's keep bits are therefore kept as one group just west of its data, with tvalid and tready at the west end.
m_axis_res_tvalid
m_axis_res_tready
m_axis_res_tkeep[0]
m_axis_res_tkeep[1]
m_axis_res_tkeep[2]
m_axis_res_tkeep[3]
m_axis_res_tkeep[4]
m_axis_res_tkeep[5]
m_axis_res_tkeep[6]
m_axis_res_tkeep[7]
m_axis_res_tkeep[8]
m_axis_res_tkeep[9]
m_axis_res_tkeep[10]
m_axis_res_tkeep[11]
m_axis_res_tkeep[12]
m_axis_res_tkeep[13]
m_axis_res_tkeep[14]
m_axis_res_tkeep[15]
m_axis_res_tkeep[16]
m_axis_res_tkeep[17]
m_axis_res_tkeep[18]
m_axis_res_tkeep[19]
m_axis_res_tkeep[20]
m_axis_res_tkeep[21]
m_axis_res_tkeep[22]
m_axis_res_tkeep[23]
m_axis_res_tdata[0]
m_axis_res_tdata[1]
m_axis_res_tdata[2]
m_axis_res_tdata[3]
m_axis_res_tdata[4]
m_axis_res_tdata[5]
m_axis_res_tdata[6]
m_axis_res_tdata[7]
m_axis_res_tdata[8]
m_axis_res_tdata[9]
m_axis_res_tdata[10]
m_axis_res_tdata[11]
m_axis_res_tdata[12]
m_axis_res_tdata[13]
m_axis_res_tdata[14]
m_axis_res_tdata[15]
m_axis_res_tdata[16]
m_axis_res_tdata[17]
m_axis_res_tdata[18]
m_axis_res_tdata[19]
m_axis_res_tdata[20]
m_axis_res_tdata[21]
m_axis_res_tdata[22]
m_axis_res_tdata[23]
m_axis_res_tdata[24]
m_axis_res_tdata[25]
m_axis_res_tdata[26]
m_axis_res_tdata[27]
m_axis_res_tdata[28]
m_axis_res_tdata[29]
m_axis_res_tdata[30]
m_axis_res_tdata[31]
m_axis_res_tdata[32]
m_axis_res_tdata[33]
m_axis_res_tdata[34]
m_axis_res_tdata[35]
m_axis_res_tdata[36]
m_axis_res_tdata[37]
m_axis_res_tdata[38]
m_axis_res_tdata[39]
m_axis_res_tdata[40]
m_axis_res_tdata[41]
m_axis_res_tdata[42]
m_axis_res_tdata[43]
m_axis_res_tdata[44]
m_axis_res_tdata[45]
m_axis_res_tdata[46]
m_axis_res_tdata[47]
m_axis_res_tdata[48]
m_axis_res_tdata[49]
m_axis_res_tdata[50]
m_axis_res_tdata[51]
m_axis_res_tdata[52]
m_axis_res_tdata[53]
m_axis_res_tdata[54]
m_axis_res_tdata[55]
m_axis_res_tdata[56]
m_axis_res_tdata[57]
m_axis_res_tdata[58]
m_axis_res_tdata[59]
m_axis_res_tdata[60]
m_axis_res_tdata[61]
m_axis_res_tdata[62]
m_axis_res_tdata[63]
m_axis_res_tdata[64]
m_axis_res_tdata[65]
m_axis_res_tdata[66]
m_axis_res_tdata[67]
m_axis_res_tdata[68]
m_axis_res_tdata[69]
m_axis_res_tdata[70]
m_axis_res_tdata[71]
m_axis_res_tdata[72]
m_axis_res_tdata[73]
m_axis_res_tdata[74]
m_axis_res_tdata[75]
m_axis_res_tdata[76]
m_axis_res_tdata[77]
m_axis_res_tdata[78]
m_axis_res_tdata[79]
m_axis_res_tdata[80]
m_axis_res_tdata[81]
m_axis_res_tdata[82]
m_axis_res_tdata[83]
m_axis_res_tdata[84]
m_axis_res_tdata[85]
m_axis_res_tdata[86]
m_axis_res_tdata[87]
m_axis_res_tdata[88]
m_axis_res_tdata[89]
m_axis_res_tdata[90]
m_axis_res_tdata[91]
m_axis_res_tdata[92]
m_axis_res_tdata[93]
m_axis_res_tdata[94]
m_axis_res_tdata[95]
m_axis_res_tdata[96]
m_axis_res_tdata[97]
m_axis_res_tdata[98]
m_axis_res_tdata[99]
m_axis_res_tdata[100]
m_axis_res_tdata[101]
m_axis_res_tdata[102]
m_axis_res_tdata[103]
m_axis_res_tdata[104]
m_axis_res_tdata[105]
m_axis_res_tdata[106]
m_axis_res_tdata[107]
m_axis_res_tdata[108]
m_axis_res_tdata[109]
m_axis_res_tdata[110]
m_axis_res_tdata[111]
m_axis_res_tdata[112]
m_axis_res_tdata[113]
m_axis_res_tdata[114]
m_axis_res_tdata[115]
m_axis_res_tdata[116]
m_axis_res_tdata[117]
m_axis_res_tdata[118]
m_axis_res_tdata[119]
m_axis_res_tdata[120]
m_axis_res_tdata[121]
m_axis_res_tdata[122]
m_axis_res_tdata[123]
m_axis_res_tdata[124]
m_axis_res_tdata[125]
m_axis_res_tdata[126]
m_axis_res_tdata[127]
m_axis_res_tdata[128]
m_axis_res_tdata[129]
m_axis_res_tdata[130]
m_axis_res_tdata[131]
m_axis_res_tdata[132]
m_axis_res_tdata[133]
m_axis_res_tdata[134]
m_axis_res_tdata[135]
m_axis_res_tdata[136]
m_axis_res_tdata[137]
m_axis_res_tdata[138]
m_axis_res_tdata[139]
m_axis_res_tdata[140]
m_axis_res_tdata[141]
m_axis_res_tdata[142]
m_axis_res_tdata[143]
m_axis_res_tdata[144]
m_axis_res_tdata[145]
m_axis_res_tdata[146]
m_axis_res_tdata[147]
m_axis_res_tdata[148]
m_axis_res_tdata[149]
m_axis_res_tdata[150]
m_axis_res_tdata[151]
m_axis_res_tdata[152]
m_axis_res_tdata[153]
m_axis_res_tdata[154]
m_axis_res_tdata[155]
m_axis_res_tdata[156]
m_axis_res_tdata[157]
m_axis_res_tdata[158]
m_axis_res_tdata[159]
m_axis_res_tdata[160]
m_axis_res_tdata[161]
m_axis_res_tdata[162]
m_axis_res_tdata[163]
m_axis_res_tdata[164]
m_axis_res_tdata[165]
m_axis_res_tdata[166]
m_axis_res_tdata[167]
m_axis_res_tdata[168]
m_axis_res_tdata[169]
m_axis_res_tdata[170]
m_axis_res_tdata[171]
m_axis_res_tdata[172]
m_axis_res_tdata[173]
m_axis_res_tdata[174]
m_axis_res_tdata[175]
m_axis_res_tdata[176]
m_axis_res_tdata[177]
m_axis_res_tdata[178]
m_axis_res_tdata[179]
m_axis_res_tdata[180]
m_axis_res_tdata[181]
m_axis_res_tdata[182]
m_axis_res_tdata[183]
m_axis_res_tdata[184]
m_axis_res_tdata[185]
m_axis_res_tdata[186]
m_axis_res_tdata[187]
m_axis_res_tdata[188]
m_axis_res_tdata[189]
m_axis_res_tdata[190]
m_axis_res_tdata[191]
m_axis_res_tkeep[24]
m_axis_res_tkeep[25]
m_axis_res_tkeep[26]
m_axis_res_tkeep[27]
m_axis_res_tkeep[28]
m_axis_res_tkeep[29]
m_axis_res_tkeep[30]
m_axis_res_tkeep[31]
m_axis_res_tkeep[32]
m_axis_res_tkeep[33]
m_axis_res_tkeep[34]
m_axis_res_tkeep[35]
m_axis_res_tkeep[36]
m_axis_res_tkeep[37]
m_axis_res_tkeep[38]
m_axis_res_tkeep[39]
m_axis_res_tkeep[40]
m_axis_res_tkeep[41]
m_axis_res_tkeep[42]
m_axis_res_tkeep[43]
m_axis_res_tkeep[44]
m_axis_res_tkeep[45]
m_axis_res_tkeep[46]
m_axis_res_tkeep[47]
m_axis_res_tdata[192]
m_axis_res_tdata[193]
m_axis_res_tdata[194]
m_axis_res_tdata[195]
m_axis_res_tdata[196]
m_axis_res_tdata[197]
m_axis_res_tdata[198]
m_axis_res_tdata[199]
m_axis_res_tdata[200]
m_axis_res_tdata[201]
m_axis_res_tdata[202]
m_axis_res_tdata[203]
m_axis_res_tdata[204]
m_axis_res_tdata[205]
m_axis_res_tdata[206]
m_axis_res_tdata[207]
m_axis_res_tdata[208]
m_axis_res_tdata[209]
m_axis_res_tdata[210]
m_axis_res_tdata[211]
m_axis_res_tdata[212]
m_axis_res_tdata[213]
m_axis_res_tdata[214]
m_axis_res_tdata[215]
m_axis_res_tdata[216]
m_axis_res_tdata[217]
m_axis_res_tdata[218]
m_axis_res_tdata[219]
m_axis_res_tdata[220]
m_axis_res_tdata[221]
m_axis_res_tdata[222]
m_axis_res_tdata[223]
m_axis_res_tdata[224]
m_axis_res_tdata[225]
m_axis_res_tdata[226]
m_axis_res_tdata[227]
m_axis_res_tdata[228]
m_axis_res_tdata[229]
m_axis_res_tdata[230]
m_axis_res_tdata[231]
m_axis_res_tdata[232]
m_axis_res_tdata[233]
m_axis_res_tdata[234]
m_axis_res_tdata[235]
m_axis_res_tdata[236]
m_axis_res_tdata[237]
m_axis_res_tdata[238]
m_axis_res_tdata[239]
m_axis_res_tdata[240]
m_axis_res_tdata[241]
m_axis_res_tdata[242]
m_axis_res_tdata[243]
m_axis_res_tdata[244]
m_axis_res_tdata[245]
m_axis_res_tdata[246]
m_axis_res_tdata[247]
m_axis_res_tdata[248]
m_axis_res_tdata[249]
m_axis_res_tdata[250]
m_axis_res_tdata[251]
m_axis_res_tdata[252]
m_axis_res_tdata[253]
m_axis_res_tdata[254]
m_axis_res_tdata[255]
m_axis_res_tdata[256]
m_axis_res_tdata[257]
m_axis_res_tdata[258]
m_axis_res_tdata[259]
m_axis_res_tdata[260]
m_axis_res_tdata[261]
m_axis_res_tdata[262]
m_axis_res_tdata[263]
m_axis_res_tdata[264]
m_axis_res_tdata[265]
m_axis_res_tdata[266]
m_axis_res_tdata[267]
m_axis_res_tdata[268]
m_axis_res_tdata[269]
m_axis_res_tdata[270]
m_axis_res_tdata[271]
m_axis_res_tdata[272]
m_axis_res_tdata[273]
m_axis_res_tdata[274]
m_axis_res_tdata[275]
m_axis_res_tdata[276]
m_axis_res_tdata[277]
m_axis_res_tdata[278]
m_axis_res_tdata[279]
m_axis_res_tdata[280]
m_axis_res_tdata[281]
m_axis_res_tdata[282]
m_axis_res_tdata[283]
m_axis_res_tdata[284]
m_axis_res_tdata[285]
m_axis_res_tdata[286]
m_axis_res_tdata[287]
m_axis_res_tdata[288]
m_axis_res_tdata[289]
m_axis_res_tdata[290]
m_axis_res_tdata[291]
m_axis_res_tdata[292]
m_axis_res_tdata[293]
m_axis_res_tdata[294]
m_axis_res_tdata[295]
m_axis_res_tdata[296]
m_axis_res_tdata[297]
m_axis_res_tdata[298]
m_axis_res_tdata[299]
m_axis_res_tdata[300]
m_axis_res_tdata[301]
m_axis_res_tdata[302]
m_axis_res_tdata[303]
m_axis_res_tdata[304]
m_axis_res_tdata[305]
m_axis_res_tdata[306]
m_axis_res_tdata[307]
m_axis_res_tdata[308]
m_axis_res_tdata[309]
m_axis_res_tdata[310]
m_axis_res_tdata[311]
m_axis_res_tdata[312]
m_axis_res_tdata[313]
m_axis_res_tdata[314]
m_axis_res_tdata[315]
m_axis_res_tdata[316]
m_axis_res_tdata[317]
m_axis_res_tdata[318]
m_axis_res_tdata[319]
m_axis_res_tdata[320]
m_axis_res_tdata[321]
m_axis_res_tdata[322]
m_axis_res_tdata[323]
m_axis_res_tdata[324]
m_axis_res_tdata[325]
m_axis_res_tdata[326]
m_axis_res_tdata[327]
m_axis_res_tdata[328]
m_axis_res_tdata[329]
m_axis_res_tdata[330]
m_axis_res_tdata[331]
m_axis_res_tdata[332]
m_axis_res_tdata[333]
m_axis_res_tdata[334]
m_axis_res_tdata[335]
m_axis_res_tdata[336]
m_axis_res_tdata[337]
m_axis_res_tdata[338]
m_axis_res_tdata[339]
m_axis_res_tdata[340]
m_axis_res_tdata[341]
m_axis_res_tdata[342]
m_axis_res_tdata[343]
m_axis_res_tdata[344]
m_axis_res_tdata[345]
m_axis_res_tdata[346]
m_axis_res_tdata[347]
m_axis_res_tdata[348]
m_axis_res_tdata[349]
m_axis_res_tdata[350]
m_axis_res_tdata[351]
m_axis_res_tdata[352]
m_axis_res_tdata[353]
m_axis_res_tdata[354]
m_axis_res_tdata[355]
m_axis_res_tdata[356]
m_axis_res_tdata[357]
m_axis_res_tdata[358]
m_axis_res_tdata[359]
m_axis_res_tdata[360]
m_axis_res_tdata[361]
m_axis_res_tdata[362]
m_axis_res_tdata[363]
m_axis_res_tdata[364]
m_axis_res_tdata[365]
m_axis_res_tdata[366]
m_axis_res_tdata[367]
m_axis_res_tdata[368]
m_axis_res_tdata[369]
m_axis_res_tdata[370]
m_axis_res_tdata[371]
m_axis_res_tdata[372]
m_axis_res_tdata[373]
m_axis_res_tdata[374]
m_axis_res_tdata[375]
m_axis_res_tdata[376]
m_axis_res_tdata[377]
m_axis_res_tdata[378]
m_axis_res_tdata[379]
m_axis_res_tdata[380]
m_axis_res_tdata[381]
m_axis_res_tdata[382]
m_axis_res_tdata[383]
