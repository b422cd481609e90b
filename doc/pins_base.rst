Arnica-DOA pin order of the base layout
=======================================

The block has 345 signal pins, 113 on the north, 65 on the east and 167 on the west edge.
Each pin is numbered along its edge, from the west on the north and south
edges and from the south on the east and west edges. The centre is that of
the pin's shape in the block's own coordinates, as in its LEF abstract. The
supply pins (VDD, VSS) are the TopMetal1 stripes of the grid and are not listed.

The table was written by scripts/pin_table.tcl (make pins-base-doc) from build/flow/eco/results/6_final.def of the release build of commit 8eb7e07 (the pins are those of the clean rebuild of f1aa0f0, unchanged).

============== ===== ===== ======== ======== ======
port           edge  order x (um)   y (um)   layer
============== ===== ===== ======== ======== ======
apb_paddr[0]   north 1     746.560  1773.560 Metal2
apb_paddr[1]   north 2     748.480  1773.560 Metal2
apb_paddr[2]   north 3     750.880  1773.560 Metal2
apb_paddr[3]   north 4     752.800  1773.560 Metal2
apb_paddr[4]   north 5     754.720  1773.560 Metal2
apb_paddr[5]   north 6     756.640  1773.560 Metal2
apb_paddr[6]   north 7     759.040  1773.560 Metal2
apb_paddr[7]   north 8     760.960  1773.560 Metal2
apb_paddr[8]   north 9     762.880  1773.560 Metal2
apb_paddr[9]   north 10    764.800  1773.560 Metal2
apb_paddr[10]  north 11    767.200  1773.560 Metal2
apb_paddr[11]  north 12    769.120  1773.560 Metal2
apb_psel       north 13    771.040  1773.560 Metal2
apb_penable    north 14    772.960  1773.560 Metal2
apb_pwrite     north 15    775.360  1773.560 Metal2
apb_pwdata[0]  north 16    777.280  1773.560 Metal2
apb_pwdata[1]  north 17    779.200  1773.560 Metal2
apb_pwdata[2]  north 18    781.120  1773.560 Metal2
apb_pwdata[3]  north 19    783.520  1773.560 Metal2
apb_pwdata[4]  north 20    785.440  1773.560 Metal2
apb_pwdata[5]  north 21    787.360  1773.560 Metal2
apb_pwdata[6]  north 22    789.280  1773.560 Metal2
apb_pwdata[7]  north 23    791.680  1773.560 Metal2
apb_pwdata[8]  north 24    793.600  1773.560 Metal2
apb_pwdata[9]  north 25    795.520  1773.560 Metal2
apb_pwdata[10] north 26    797.440  1773.560 Metal2
apb_pwdata[11] north 27    799.360  1773.560 Metal2
apb_pwdata[12] north 28    801.760  1773.560 Metal2
apb_pwdata[13] north 29    803.680  1773.560 Metal2
apb_pwdata[14] north 30    805.600  1773.560 Metal2
apb_pwdata[15] north 31    807.520  1773.560 Metal2
apb_pwdata[16] north 32    809.920  1773.560 Metal2
apb_pwdata[17] north 33    811.840  1773.560 Metal2
apb_pwdata[18] north 34    813.760  1773.560 Metal2
apb_pwdata[19] north 35    815.680  1773.560 Metal2
apb_pwdata[20] north 36    818.080  1773.560 Metal2
apb_pwdata[21] north 37    820.000  1773.560 Metal2
apb_pwdata[22] north 38    821.920  1773.560 Metal2
apb_pwdata[23] north 39    823.840  1773.560 Metal2
apb_pwdata[24] north 40    826.240  1773.560 Metal2
apb_pwdata[25] north 41    828.160  1773.560 Metal2
apb_pwdata[26] north 42    830.080  1773.560 Metal2
apb_pwdata[27] north 43    832.000  1773.560 Metal2
apb_pwdata[28] north 44    834.400  1773.560 Metal2
apb_pwdata[29] north 45    836.320  1773.560 Metal2
apb_pwdata[30] north 46    838.240  1773.560 Metal2
apb_pwdata[31] north 47    840.160  1773.560 Metal2
pclk           north 48    842.560  1773.560 Metal2
presetn        north 49    844.480  1773.560 Metal2
scan_mode      north 50    846.400  1773.560 Metal2
scan_en        north 51    848.320  1773.560 Metal2
scan_in[0]     north 52    850.720  1773.560 Metal2
scan_in[1]     north 53    852.640  1773.560 Metal2
scan_in[2]     north 54    854.560  1773.560 Metal2
scan_in[3]     north 55    856.480  1773.560 Metal2
scan_in[4]     north 56    858.400  1773.560 Metal2
clk            north 57    860.800  1773.560 Metal2
rst_n          north 58    862.720  1773.560 Metal2
scan_in[5]     north 59    864.640  1773.560 Metal2
scan_in[6]     north 60    866.560  1773.560 Metal2
scan_in[7]     north 61    868.960  1773.560 Metal2
scan_in[8]     north 62    870.880  1773.560 Metal2
scan_in[9]     north 63    872.800  1773.560 Metal2
scan_in[10]    north 64    874.720  1773.560 Metal2
scan_in[11]    north 65    877.120  1773.560 Metal2
scan_in[12]    north 66    879.040  1773.560 Metal2
scan_out[0]    north 67    880.960  1773.560 Metal2
scan_out[1]    north 68    882.880  1773.560 Metal2
scan_out[2]    north 69    885.280  1773.560 Metal2
scan_out[3]    north 70    887.200  1773.560 Metal2
scan_out[4]    north 71    889.120  1773.560 Metal2
scan_out[5]    north 72    891.040  1773.560 Metal2
scan_out[6]    north 73    893.440  1773.560 Metal2
scan_out[7]    north 74    895.360  1773.560 Metal2
scan_out[8]    north 75    897.280  1773.560 Metal2
scan_out[9]    north 76    899.200  1773.560 Metal2
scan_out[10]   north 77    901.600  1773.560 Metal2
scan_out[11]   north 78    903.520  1773.560 Metal2
scan_out[12]   north 79    905.440  1773.560 Metal2
apb_prdata[0]  north 80    907.360  1773.560 Metal2
apb_prdata[1]  north 81    909.760  1773.560 Metal2
apb_prdata[2]  north 82    911.680  1773.560 Metal2
apb_prdata[3]  north 83    913.600  1773.560 Metal2
apb_prdata[4]  north 84    915.520  1773.560 Metal2
apb_prdata[5]  north 85    917.440  1773.560 Metal2
apb_prdata[6]  north 86    919.840  1773.560 Metal2
apb_prdata[7]  north 87    921.760  1773.560 Metal2
apb_prdata[8]  north 88    923.680  1773.560 Metal2
apb_prdata[9]  north 89    925.600  1773.560 Metal2
apb_prdata[10] north 90    928.000  1773.560 Metal2
apb_prdata[11] north 91    929.920  1773.560 Metal2
apb_prdata[12] north 92    931.840  1773.560 Metal2
apb_prdata[13] north 93    933.760  1773.560 Metal2
apb_prdata[14] north 94    936.160  1773.560 Metal2
apb_prdata[15] north 95    938.080  1773.560 Metal2
apb_prdata[16] north 96    940.000  1773.560 Metal2
apb_prdata[17] north 97    941.920  1773.560 Metal2
apb_prdata[18] north 98    944.320  1773.560 Metal2
apb_prdata[19] north 99    946.240  1773.560 Metal2
apb_prdata[20] north 100   948.160  1773.560 Metal2
apb_prdata[21] north 101   950.080  1773.560 Metal2
apb_prdata[22] north 102   952.480  1773.560 Metal2
apb_prdata[23] north 103   954.400  1773.560 Metal2
apb_prdata[24] north 104   956.320  1773.560 Metal2
apb_prdata[25] north 105   958.240  1773.560 Metal2
apb_prdata[26] north 106   960.640  1773.560 Metal2
apb_prdata[27] north 107   962.560  1773.560 Metal2
apb_prdata[28] north 108   964.480  1773.560 Metal2
apb_prdata[29] north 109   966.400  1773.560 Metal2
apb_prdata[30] north 110   968.320  1773.560 Metal2
apb_prdata[31] north 111   970.720  1773.560 Metal2
apb_pready     north 112   972.640  1773.560 Metal2
apb_pslverr    north 113   974.560  1773.560 Metal2
res_data[0]    east  1     2656.760 257.620  Metal3
res_data[1]    east  2     2656.760 265.180  Metal3
res_data[2]    east  3     2656.760 272.740  Metal3
res_data[3]    east  4     2656.760 280.300  Metal3
res_data[4]    east  5     2656.760 287.440  Metal3
res_data[5]    east  6     2656.760 295.000  Metal3
res_data[6]    east  7     2656.760 302.560  Metal3
res_data[7]    east  8     2656.760 310.120  Metal3
res_data[8]    east  9     2656.760 317.260  Metal3
res_data[9]    east  10    2656.760 324.820  Metal3
res_data[10]   east  11    2656.760 332.380  Metal3
res_data[11]   east  12    2656.760 339.940  Metal3
res_data[12]   east  13    2656.760 347.080  Metal3
res_data[13]   east  14    2656.760 354.640  Metal3
res_data[14]   east  15    2656.760 362.200  Metal3
res_data[15]   east  16    2656.760 369.760  Metal3
res_data[16]   east  17    2656.760 376.900  Metal3
res_data[17]   east  18    2656.760 384.460  Metal3
res_data[18]   east  19    2656.760 392.020  Metal3
res_data[19]   east  20    2656.760 399.580  Metal3
res_data[20]   east  21    2656.760 406.720  Metal3
res_data[21]   east  22    2656.760 414.280  Metal3
res_data[22]   east  23    2656.760 421.840  Metal3
res_data[23]   east  24    2656.760 429.400  Metal3
res_data[24]   east  25    2656.760 436.540  Metal3
res_data[25]   east  26    2656.760 444.100  Metal3
res_data[26]   east  27    2656.760 451.660  Metal3
res_data[27]   east  28    2656.760 459.220  Metal3
res_data[28]   east  29    2656.760 466.360  Metal3
res_data[29]   east  30    2656.760 473.920  Metal3
res_data[30]   east  31    2656.760 481.480  Metal3
res_data[31]   east  32    2656.760 489.040  Metal3
res_data[32]   east  33    2656.760 496.180  Metal3
res_data[33]   east  34    2656.760 503.740  Metal3
res_data[34]   east  35    2656.760 511.300  Metal3
res_data[35]   east  36    2656.760 518.860  Metal3
res_data[36]   east  37    2656.760 526.000  Metal3
res_data[37]   east  38    2656.760 533.560  Metal3
res_data[38]   east  39    2656.760 541.120  Metal3
res_data[39]   east  40    2656.760 548.680  Metal3
res_data[40]   east  41    2656.760 555.820  Metal3
res_data[41]   east  42    2656.760 563.380  Metal3
res_data[42]   east  43    2656.760 570.940  Metal3
res_data[43]   east  44    2656.760 578.500  Metal3
res_data[44]   east  45    2656.760 585.640  Metal3
res_data[45]   east  46    2656.760 593.200  Metal3
res_data[46]   east  47    2656.760 600.760  Metal3
res_data[47]   east  48    2656.760 608.320  Metal3
res_data[48]   east  49    2656.760 615.460  Metal3
res_data[49]   east  50    2656.760 623.020  Metal3
res_data[50]   east  51    2656.760 630.580  Metal3
res_data[51]   east  52    2656.760 638.140  Metal3
res_data[52]   east  53    2656.760 645.280  Metal3
res_data[53]   east  54    2656.760 652.840  Metal3
res_data[54]   east  55    2656.760 660.400  Metal3
res_data[55]   east  56    2656.760 667.960  Metal3
res_data[56]   east  57    2656.760 675.100  Metal3
res_data[57]   east  58    2656.760 682.660  Metal3
res_data[58]   east  59    2656.760 690.220  Metal3
res_data[59]   east  60    2656.760 697.780  Metal3
res_data[60]   east  61    2656.760 704.920  Metal3
res_data[61]   east  62    2656.760 712.480  Metal3
res_data[62]   east  63    2656.760 720.040  Metal3
res_data[63]   east  64    2656.760 727.600  Metal3
res_valid      east  65    2656.760 735.160  Metal3
snap_data[0]   west  1     0.520    255.100  Metal3
snap_data[1]   west  2     0.520    257.200  Metal3
snap_data[2]   west  3     0.520    259.300  Metal3
snap_data[3]   west  4     0.520    261.400  Metal3
snap_data[4]   west  5     0.520    263.500  Metal3
snap_data[5]   west  6     0.520    265.600  Metal3
snap_data[6]   west  7     0.520    267.700  Metal3
snap_data[7]   west  8     0.520    270.220  Metal3
snap_data[8]   west  9     0.520    272.320  Metal3
snap_data[9]   west  10    0.520    274.420  Metal3
snap_data[10]  west  11    0.520    276.520  Metal3
snap_data[11]  west  12    0.520    278.620  Metal3
snap_data[12]  west  13    0.520    280.720  Metal3
snap_data[13]  west  14    0.520    282.820  Metal3
snap_data[14]  west  15    0.520    284.920  Metal3
snap_data[15]  west  16    0.520    287.020  Metal3
snap_data[16]  west  17    0.520    289.120  Metal3
snap_data[17]  west  18    0.520    291.220  Metal3
snap_data[18]  west  19    0.520    293.320  Metal3
snap_data[19]  west  20    0.520    295.420  Metal3
snap_data[20]  west  21    0.520    297.940  Metal3
snap_data[21]  west  22    0.520    300.040  Metal3
snap_data[22]  west  23    0.520    302.140  Metal3
snap_data[23]  west  24    0.520    304.240  Metal3
snap_data[24]  west  25    0.520    306.340  Metal3
snap_data[25]  west  26    0.520    308.440  Metal3
snap_data[26]  west  27    0.520    310.540  Metal3
snap_data[27]  west  28    0.520    312.640  Metal3
snap_data[28]  west  29    0.520    314.740  Metal3
snap_data[29]  west  30    0.520    316.840  Metal3
snap_data[30]  west  31    0.520    318.940  Metal3
snap_data[31]  west  32    0.520    321.040  Metal3
snap_data[32]  west  33    0.520    323.140  Metal3
snap_data[33]  west  34    0.520    325.660  Metal3
snap_data[34]  west  35    0.520    327.760  Metal3
snap_data[35]  west  36    0.520    329.860  Metal3
snap_data[36]  west  37    0.520    331.960  Metal3
snap_data[37]  west  38    0.520    334.060  Metal3
snap_data[38]  west  39    0.520    336.160  Metal3
snap_data[39]  west  40    0.520    338.260  Metal3
snap_data[40]  west  41    0.520    340.360  Metal3
snap_data[41]  west  42    0.520    342.460  Metal3
snap_data[42]  west  43    0.520    344.560  Metal3
snap_data[43]  west  44    0.520    346.660  Metal3
snap_data[44]  west  45    0.520    348.760  Metal3
snap_data[45]  west  46    0.520    350.860  Metal3
snap_data[46]  west  47    0.520    353.380  Metal3
snap_data[47]  west  48    0.520    355.480  Metal3
snap_data[48]  west  49    0.520    357.580  Metal3
snap_data[49]  west  50    0.520    359.680  Metal3
snap_data[50]  west  51    0.520    361.780  Metal3
snap_data[51]  west  52    0.520    363.880  Metal3
snap_data[52]  west  53    0.520    365.980  Metal3
snap_data[53]  west  54    0.520    368.080  Metal3
snap_data[54]  west  55    0.520    370.180  Metal3
snap_data[55]  west  56    0.520    372.280  Metal3
snap_data[56]  west  57    0.520    374.380  Metal3
snap_data[57]  west  58    0.520    376.480  Metal3
snap_data[58]  west  59    0.520    378.580  Metal3
snap_data[59]  west  60    0.520    381.100  Metal3
snap_data[60]  west  61    0.520    383.200  Metal3
snap_data[61]  west  62    0.520    385.300  Metal3
snap_data[62]  west  63    0.520    387.400  Metal3
snap_data[63]  west  64    0.520    389.500  Metal3
snap_data[64]  west  65    0.520    391.600  Metal3
snap_data[65]  west  66    0.520    393.700  Metal3
snap_data[66]  west  67    0.520    395.800  Metal3
snap_data[67]  west  68    0.520    397.900  Metal3
snap_data[68]  west  69    0.520    400.000  Metal3
snap_data[69]  west  70    0.520    402.100  Metal3
snap_data[70]  west  71    0.520    404.200  Metal3
snap_data[71]  west  72    0.520    406.300  Metal3
snap_data[72]  west  73    0.520    408.820  Metal3
snap_data[73]  west  74    0.520    410.920  Metal3
snap_data[74]  west  75    0.520    413.020  Metal3
snap_data[75]  west  76    0.520    415.120  Metal3
snap_data[76]  west  77    0.520    417.220  Metal3
snap_data[77]  west  78    0.520    419.320  Metal3
snap_data[78]  west  79    0.520    421.420  Metal3
snap_data[79]  west  80    0.520    423.520  Metal3
snap_data[80]  west  81    0.520    425.620  Metal3
snap_data[81]  west  82    0.520    427.720  Metal3
snap_data[82]  west  83    0.520    429.820  Metal3
snap_data[83]  west  84    0.520    431.920  Metal3
snap_data[84]  west  85    0.520    434.020  Metal3
snap_data[85]  west  86    0.520    436.540  Metal3
snap_data[86]  west  87    0.520    438.640  Metal3
snap_data[87]  west  88    0.520    440.740  Metal3
snap_data[88]  west  89    0.520    442.840  Metal3
snap_data[89]  west  90    0.520    444.940  Metal3
snap_data[90]  west  91    0.520    447.040  Metal3
snap_data[91]  west  92    0.520    449.140  Metal3
snap_data[92]  west  93    0.520    451.240  Metal3
snap_data[93]  west  94    0.520    453.340  Metal3
snap_data[94]  west  95    0.520    455.440  Metal3
snap_data[95]  west  96    0.520    457.540  Metal3
snap_data[96]  west  97    0.520    459.640  Metal3
snap_data[97]  west  98    0.520    461.740  Metal3
snap_data[98]  west  99    0.520    464.260  Metal3
snap_data[99]  west  100   0.520    466.360  Metal3
snap_data[100] west  101   0.520    468.460  Metal3
snap_data[101] west  102   0.520    470.560  Metal3
snap_data[102] west  103   0.520    472.660  Metal3
snap_data[103] west  104   0.520    474.760  Metal3
snap_data[104] west  105   0.520    476.860  Metal3
snap_data[105] west  106   0.520    478.960  Metal3
snap_data[106] west  107   0.520    481.060  Metal3
snap_data[107] west  108   0.520    483.160  Metal3
snap_data[108] west  109   0.520    485.260  Metal3
snap_data[109] west  110   0.520    487.360  Metal3
snap_data[110] west  111   0.520    489.880  Metal3
snap_data[111] west  112   0.520    491.980  Metal3
snap_data[112] west  113   0.520    494.080  Metal3
snap_data[113] west  114   0.520    496.180  Metal3
snap_data[114] west  115   0.520    498.280  Metal3
snap_data[115] west  116   0.520    500.380  Metal3
snap_data[116] west  117   0.520    502.480  Metal3
snap_data[117] west  118   0.520    504.580  Metal3
snap_data[118] west  119   0.520    506.680  Metal3
snap_data[119] west  120   0.520    508.780  Metal3
snap_data[120] west  121   0.520    510.880  Metal3
snap_data[121] west  122   0.520    512.980  Metal3
snap_data[122] west  123   0.520    515.080  Metal3
snap_data[123] west  124   0.520    517.600  Metal3
snap_data[124] west  125   0.520    519.700  Metal3
snap_data[125] west  126   0.520    521.800  Metal3
snap_data[126] west  127   0.520    523.900  Metal3
snap_data[127] west  128   0.520    526.000  Metal3
snap_data[128] west  129   0.520    528.100  Metal3
snap_data[129] west  130   0.520    530.200  Metal3
snap_data[130] west  131   0.520    532.300  Metal3
snap_data[131] west  132   0.520    534.400  Metal3
snap_data[132] west  133   0.520    536.500  Metal3
snap_data[133] west  134   0.520    538.600  Metal3
snap_data[134] west  135   0.520    540.700  Metal3
snap_data[135] west  136   0.520    542.800  Metal3
snap_data[136] west  137   0.520    545.320  Metal3
snap_data[137] west  138   0.520    547.420  Metal3
snap_data[138] west  139   0.520    549.520  Metal3
snap_data[139] west  140   0.520    551.620  Metal3
snap_data[140] west  141   0.520    553.720  Metal3
snap_data[141] west  142   0.520    555.820  Metal3
snap_data[142] west  143   0.520    557.920  Metal3
snap_data[143] west  144   0.520    560.020  Metal3
snap_data[144] west  145   0.520    562.120  Metal3
snap_data[145] west  146   0.520    564.220  Metal3
snap_data[146] west  147   0.520    566.320  Metal3
snap_data[147] west  148   0.520    568.420  Metal3
snap_data[148] west  149   0.520    570.520  Metal3
snap_data[149] west  150   0.520    573.040  Metal3
snap_data[150] west  151   0.520    575.140  Metal3
snap_data[151] west  152   0.520    577.240  Metal3
snap_data[152] west  153   0.520    579.340  Metal3
snap_data[153] west  154   0.520    581.440  Metal3
snap_data[154] west  155   0.520    583.540  Metal3
snap_data[155] west  156   0.520    585.640  Metal3
snap_data[156] west  157   0.520    587.740  Metal3
snap_data[157] west  158   0.520    589.840  Metal3
snap_data[158] west  159   0.520    591.940  Metal3
snap_data[159] west  160   0.520    594.040  Metal3
snap_group[0]  west  161   0.520    596.140  Metal3
snap_group[1]  west  162   0.520    598.240  Metal3
snap_group[2]  west  163   0.520    600.760  Metal3
snap_group[3]  west  164   0.520    602.860  Metal3
snap_group[4]  west  165   0.520    604.960  Metal3
snap_group[5]  west  166   0.520    607.060  Metal3
snap_valid     west  167   0.520    609.160  Metal3
============== ===== ===== ======== ======== ======
