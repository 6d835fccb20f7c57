# the partition's LEF and Liberty, which a run without its layout reads from views/ (-D part_views=views)
[vars]
part_views = "build/pfr_part"

[[mode]]
name = "func"
sdc = ["constraints/pfr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfr_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "pfr_part"
lef = "$part_views/pfr_part.lef"
gds = "build/pfr_part/final.gds"
lib = { slow = "$part_views/pfr_part.SS.lib", typical = "$part_views/pfr_part.TT.lib", fast = "$part_views/pfr_part.FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after the first global placement"

# scan ports in func and functional ports in shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["rec_*", "rl_*", "fb_*", "steer_*", "axi_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = [
  "rec_data[16]", "rec_data[17]", "rec_data[18]", "rec_data[19]", "rec_data[20]", "rec_data[21]",
  "rec_data[22]", "rec_data[23]", "rec_data[24]", "rec_data[25]", "rec_data[26]", "rec_data[27]",
  "rec_data[28]", "rec_data[29]", "rec_data[30]", "rec_data[31]", "rec_data[32]", "rec_data[33]",
  "rec_data[34]", "rec_data[35]", "rec_data[36]", "rec_data[37]", "rec_data[38]", "rec_data[39]",
  "rec_data[40]", "rec_data[41]", "rec_data[42]", "rec_data[43]", "rec_data[44]", "rec_data[45]",
  "rec_data[46]", "rec_data[47]", "rec_data[48]", "rec_data[49]", "rec_data[50]", "rec_data[51]",
  "rec_data[52]", "rec_data[53]", "rec_data[54]", "rec_data[55]", "rec_data[56]", "rec_data[57]",
  "rec_data[58]", "rec_data[59]", "rec_data[60]", "rec_data[61]", "rec_data[62]", "rec_data[63]",
  "rec_data[80]", "rec_data[81]", "rec_data[82]", "rec_data[83]", "rec_data[84]", "rec_data[85]",
  "rec_data[86]", "rec_data[87]", "rec_data[88]", "rec_data[89]", "rec_data[90]", "rec_data[91]",
  "rec_data[92]", "rec_data[93]", "rec_data[94]", "rec_data[95]", "rec_data[96]", "rec_data[97]",
  "rec_data[98]", "rec_data[99]", "rec_data[100]", "rec_data[101]", "rec_data[102]",
  "rec_data[103]", "rec_data[104]", "rec_data[105]", "rec_data[106]", "rec_data[107]",
  "rec_data[108]", "rec_data[109]", "rec_data[110]", "rec_data[111]", "rec_data[112]",
  "rec_data[113]", "rec_data[114]", "rec_data[115]", "rec_data[116]", "rec_data[117]",
  "rec_data[118]", "rec_data[119]", "rec_data[120]", "rec_data[121]", "rec_data[122]",
  "rec_data[123]", "rec_data[124]", "rec_data[125]", "rec_data[126]", "rec_data[127]",
  "rec_data[144]", "rec_data[145]", "rec_data[146]", "rec_data[147]", "rec_data[148]",
  "rec_data[149]", "rec_data[150]", "rec_data[151]", "rec_data[152]", "rec_data[153]",
  "rec_data[154]", "rec_data[155]", "rec_data[156]", "rec_data[157]", "rec_data[158]",
  "rec_data[159]", "rec_data[160]", "rec_data[161]", "rec_data[162]", "rec_data[163]",
  "rec_data[164]", "rec_data[165]", "rec_data[166]", "rec_data[167]", "rec_data[168]",
  "rec_data[169]", "rec_data[170]", "rec_data[171]", "rec_data[172]", "rec_data[173]",
  "rec_data[174]", "rec_data[175]", "rec_data[176]", "rec_data[177]", "rec_data[178]",
  "rec_data[179]", "rec_data[180]", "rec_data[181]", "rec_data[182]", "rec_data[183]",
  "rec_data[184]", "rec_data[185]", "rec_data[186]", "rec_data[187]", "rec_data[188]",
  "rec_data[189]", "rec_data[190]", "rec_data[191]", "rec_data[208]", "rec_data[209]",
  "rec_data[210]", "rec_data[211]", "rec_data[212]", "rec_data[213]", "rec_data[214]",
  "rec_data[215]", "rec_data[216]", "rec_data[217]", "rec_data[218]", "rec_data[219]",
  "rec_data[220]", "rec_data[221]", "rec_data[222]", "rec_data[223]", "rec_data[224]",
  "rec_data[225]", "rec_data[226]", "rec_data[227]", "rec_data[228]", "rec_data[229]",
  "rec_data[230]", "rec_data[231]", "rec_data[232]", "rec_data[233]", "rec_data[234]",
  "rec_data[235]", "rec_data[236]", "rec_data[237]", "rec_data[238]", "rec_data[239]",
  "rec_data[240]", "rec_data[241]", "rec_data[242]", "rec_data[243]", "rec_data[244]",
  "rec_data[245]", "rec_data[246]", "rec_data[247]", "rec_data[248]", "rec_data[249]",
  "rec_data[250]", "rec_data[251]", "rec_data[252]", "rec_data[253]", "rec_data[254]",
  "rec_data[255]", "rec_data[272]", "rec_data[273]", "rec_data[274]", "rec_data[275]",
  "rec_data[276]", "rec_data[277]", "rec_data[278]", "rec_data[279]", "rec_data[280]",
  "rec_data[281]", "rec_data[282]", "rec_data[283]", "rec_data[284]", "rec_data[285]",
  "rec_data[286]", "rec_data[287]", "rec_data[288]", "rec_data[289]", "rec_data[290]",
  "rec_data[291]", "rec_data[292]", "rec_data[293]", "rec_data[294]", "rec_data[295]",
  "rec_data[296]", "rec_data[297]", "rec_data[298]", "rec_data[299]", "rec_data[300]",
  "rec_data[301]", "rec_data[302]", "rec_data[303]", "rec_data[304]", "rec_data[305]",
  "rec_data[306]", "rec_data[307]", "rec_data[308]", "rec_data[309]", "rec_data[310]",
  "rec_data[311]", "rec_data[312]", "rec_data[313]", "rec_data[314]", "rec_data[315]",
  "rec_data[316]", "rec_data[317]", "rec_data[318]", "rec_data[319]", "rec_data[336]",
  "rec_data[337]", "rec_data[338]", "rec_data[339]", "rec_data[340]", "rec_data[341]",
  "rec_data[342]", "rec_data[343]", "rec_data[344]", "rec_data[345]", "rec_data[346]",
  "rec_data[347]", "rec_data[348]", "rec_data[349]", "rec_data[350]", "rec_data[351]",
  "rec_data[352]", "rec_data[353]", "rec_data[354]", "rec_data[355]", "rec_data[356]",
  "rec_data[357]", "rec_data[358]", "rec_data[359]", "rec_data[360]", "rec_data[361]",
  "rec_data[362]", "rec_data[363]", "rec_data[364]", "rec_data[365]", "rec_data[366]",
  "rec_data[367]", "rec_data[368]", "rec_data[369]", "rec_data[370]", "rec_data[371]",
  "rec_data[372]", "rec_data[373]", "rec_data[374]", "rec_data[375]", "rec_data[376]",
  "rec_data[377]", "rec_data[378]", "rec_data[379]", "rec_data[380]", "rec_data[381]",
  "rec_data[382]", "rec_data[383]", "rec_data[400]", "rec_data[401]", "rec_data[402]",
  "rec_data[403]", "rec_data[404]", "rec_data[405]", "rec_data[406]", "rec_data[407]",
  "rec_data[408]", "rec_data[409]", "rec_data[410]", "rec_data[411]", "rec_data[412]",
  "rec_data[413]", "rec_data[414]", "rec_data[415]", "rec_data[416]", "rec_data[417]",
  "rec_data[418]", "rec_data[419]", "rec_data[420]", "rec_data[421]", "rec_data[422]",
  "rec_data[423]", "rec_data[424]", "rec_data[425]", "rec_data[426]", "rec_data[427]",
  "rec_data[428]", "rec_data[429]", "rec_data[430]", "rec_data[431]", "rec_data[432]",
  "rec_data[433]", "rec_data[434]", "rec_data[435]", "rec_data[436]", "rec_data[437]",
  "rec_data[438]", "rec_data[439]", "rec_data[440]", "rec_data[441]", "rec_data[442]",
  "rec_data[443]", "rec_data[444]", "rec_data[445]", "rec_data[446]", "rec_data[447]",
  "rec_data[464]", "rec_data[465]", "rec_data[466]", "rec_data[467]", "rec_data[468]",
  "rec_data[469]", "rec_data[470]", "rec_data[471]", "rec_data[472]", "rec_data[473]",
  "rec_data[474]", "rec_data[475]", "rec_data[476]", "rec_data[477]", "rec_data[478]",
  "rec_data[479]", "rec_data[480]", "rec_data[481]", "rec_data[482]", "rec_data[483]",
  "rec_data[484]", "rec_data[485]", "rec_data[486]", "rec_data[487]", "rec_data[488]",
  "rec_data[489]", "rec_data[490]", "rec_data[491]", "rec_data[492]", "rec_data[493]",
  "rec_data[494]", "rec_data[495]", "rec_data[496]", "rec_data[497]", "rec_data[498]",
  "rec_data[499]", "rec_data[500]", "rec_data[501]", "rec_data[502]", "rec_data[503]",
  "rec_data[504]", "rec_data[505]", "rec_data[506]", "rec_data[507]", "rec_data[508]",
  "rec_data[509]", "rec_data[510]", "rec_data[511]"
]
reason = "record bits 63 to 16 of every lane are carried for the egress pipeline and never read by the block"

[[allow]]
what = "unread_input"
names = ["axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]"]
reason = "no register has a writable bit 15 to 9; THRESH keeps max_fraction in bits 8 to 0 and min_total in bits 31 to 16"

[[allow]]
what = "unread_input"
names = ["rl_data[13]", "rl_data[14]", "rl_data[15]"]
reason = "bits 15 to 13 of a received list carry the sender's pass number, which the block does not use"

# asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "each reset is synchronized by two flip-flops on the core clock before it reaches any other register"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "in shift the synchronizers take group 4's pulses like every other register, and the tester holds both resets inactive"
