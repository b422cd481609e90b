# made by flow/feed_points.py from build/s16/flow/eco/results/6_final.def
# top-level TopMetal2 straps every 150 um for each net, VDD at 37.5 um and VSS at
# 112.5 um above the die's lower edge, fed where they cross the block's TopMetal1 supply pins
[power]
sources.VDD = [
    ["TopMetal1", 71.56, 40.18],
    ["TopMetal1", 147.16, 40.18],
    ["TopMetal1", 222.76, 40.18],
    ["TopMetal1", 298.36, 40.18],
    ["TopMetal1", 373.96, 40.18],
    ["TopMetal1", 449.56, 40.18],
    ["TopMetal1", 525.16, 40.18],
    ["TopMetal1", 600.76, 40.18],
    ["TopMetal1", 676.36, 40.18],
    ["TopMetal1", 751.96, 40.18],
    ["TopMetal1", 827.56, 40.18],
    ["TopMetal1", 903.16, 40.18],
    ["TopMetal1", 978.76, 40.18],
    ["TopMetal1", 1054.36, 40.18],
    ["TopMetal1", 1129.96, 40.18],
    ["TopMetal1", 1205.56, 40.18],
    ["TopMetal1", 1281.16, 40.18],
    ["TopMetal1", 1356.76, 40.18],
    ["TopMetal1", 1432.36, 40.18],
    ["TopMetal1", 1507.96, 40.18],
    ["TopMetal1", 1583.56, 40.18],
    ["TopMetal1", 1659.16, 40.18],
    ["TopMetal1", 1734.76, 40.18],
    ["TopMetal1", 1810.36, 40.18],
    ["TopMetal1", 1885.96, 40.18],
    ["TopMetal1", 1961.56, 40.18],
    ["TopMetal1", 2037.16, 40.18],
    ["TopMetal1", 2112.76, 40.18],
    ["TopMetal1", 2188.36, 40.18],
    ["TopMetal1", 2263.96, 40.18],
    ["TopMetal1", 2339.56, 40.18],
    ["TopMetal1", 2415.16, 40.18],
    ["TopMetal1", 2490.76, 40.18],
    ["TopMetal1", 2566.36, 40.18],
    ["TopMetal1", 2641.96, 40.18],
    ["TopMetal1", 2717.56, 40.18],
    ["TopMetal1", 2793.16, 40.18],
    ["TopMetal1", 2868.76, 40.18],
    ["TopMetal1", 2944.36, 40.18],
    ["TopMetal1", 71.56, 190.18],
    ["TopMetal1", 147.16, 190.18],
    ["TopMetal1", 222.76, 190.18],
    ["TopMetal1", 298.36, 190.18],
    ["TopMetal1", 373.96, 190.18],
    ["TopMetal1", 449.56, 190.18],
    ["TopMetal1", 525.16, 190.18],
    ["TopMetal1", 600.76, 190.18],
    ["TopMetal1", 676.36, 190.18],
    ["TopMetal1", 751.96, 190.18],
    ["TopMetal1", 827.56, 190.18],
    ["TopMetal1", 903.16, 190.18],
    ["TopMetal1", 978.76, 190.18],
    ["TopMetal1", 1054.36, 190.18],
    ["TopMetal1", 1129.96, 190.18],
    ["TopMetal1", 1205.56, 190.18],
    ["TopMetal1", 1281.16, 190.18],
    ["TopMetal1", 1356.76, 190.18],
    ["TopMetal1", 1432.36, 190.18],
    ["TopMetal1", 1507.96, 190.18],
    ["TopMetal1", 1583.56, 190.18],
    ["TopMetal1", 1659.16, 190.18],
    ["TopMetal1", 1734.76, 190.18],
    ["TopMetal1", 1810.36, 190.18],
    ["TopMetal1", 1885.96, 190.18],
    ["TopMetal1", 1961.56, 190.18],
    ["TopMetal1", 2037.16, 190.18],
    ["TopMetal1", 2112.76, 190.18],
    ["TopMetal1", 2188.36, 190.18],
    ["TopMetal1", 2263.96, 190.18],
    ["TopMetal1", 2339.56, 190.18],
    ["TopMetal1", 2415.16, 190.18],
    ["TopMetal1", 2490.76, 190.18],
    ["TopMetal1", 2566.36, 190.18],
    ["TopMetal1", 2641.96, 190.18],
    ["TopMetal1", 2717.56, 190.18],
    ["TopMetal1", 2793.16, 190.18],
    ["TopMetal1", 2868.76, 190.18],
    ["TopMetal1", 2944.36, 190.18],
    ["TopMetal1", 71.56, 340.18],
    ["TopMetal1", 147.16, 340.18],
    ["TopMetal1", 222.76, 340.18],
    ["TopMetal1", 298.36, 340.18],
    ["TopMetal1", 373.96, 340.18],
    ["TopMetal1", 449.56, 340.18],
    ["TopMetal1", 525.16, 340.18],
    ["TopMetal1", 600.76, 340.18],
    ["TopMetal1", 676.36, 340.18],
    ["TopMetal1", 751.96, 340.18],
    ["TopMetal1", 827.56, 340.18],
    ["TopMetal1", 903.16, 340.18],
    ["TopMetal1", 978.76, 340.18],
    ["TopMetal1", 1054.36, 340.18],
    ["TopMetal1", 1129.96, 340.18],
    ["TopMetal1", 1205.56, 340.18],
    ["TopMetal1", 1281.16, 340.18],
    ["TopMetal1", 1356.76, 340.18],
    ["TopMetal1", 1432.36, 340.18],
    ["TopMetal1", 1507.96, 340.18],
    ["TopMetal1", 1583.56, 340.18],
    ["TopMetal1", 1659.16, 340.18],
    ["TopMetal1", 1734.76, 340.18],
    ["TopMetal1", 1810.36, 340.18],
    ["TopMetal1", 1885.96, 340.18],
    ["TopMetal1", 1961.56, 340.18],
    ["TopMetal1", 2037.16, 340.18],
    ["TopMetal1", 2112.76, 340.18],
    ["TopMetal1", 2188.36, 340.18],
    ["TopMetal1", 2263.96, 340.18],
    ["TopMetal1", 2339.56, 340.18],
    ["TopMetal1", 2415.16, 340.18],
    ["TopMetal1", 2490.76, 340.18],
    ["TopMetal1", 2566.36, 340.18],
    ["TopMetal1", 2641.96, 340.18],
    ["TopMetal1", 2717.56, 340.18],
    ["TopMetal1", 2793.16, 340.18],
    ["TopMetal1", 2868.76, 340.18],
    ["TopMetal1", 2944.36, 340.18],
    ["TopMetal1", 71.56, 490.18],
    ["TopMetal1", 147.16, 490.18],
    ["TopMetal1", 222.76, 490.18],
    ["TopMetal1", 298.36, 490.18],
    ["TopMetal1", 373.96, 490.18],
    ["TopMetal1", 449.56, 490.18],
    ["TopMetal1", 525.16, 490.18],
    ["TopMetal1", 600.76, 490.18],
    ["TopMetal1", 676.36, 490.18],
    ["TopMetal1", 751.96, 490.18],
    ["TopMetal1", 827.56, 490.18],
    ["TopMetal1", 903.16, 490.18],
    ["TopMetal1", 978.76, 490.18],
    ["TopMetal1", 1054.36, 490.18],
    ["TopMetal1", 1129.96, 490.18],
    ["TopMetal1", 1205.56, 490.18],
    ["TopMetal1", 1281.16, 490.18],
    ["TopMetal1", 1356.76, 490.18],
    ["TopMetal1", 1432.36, 490.18],
    ["TopMetal1", 1507.96, 490.18],
    ["TopMetal1", 1583.56, 490.18],
    ["TopMetal1", 1659.16, 490.18],
    ["TopMetal1", 1734.76, 490.18],
    ["TopMetal1", 1810.36, 490.18],
    ["TopMetal1", 1885.96, 490.18],
    ["TopMetal1", 1961.56, 490.18],
    ["TopMetal1", 2037.16, 490.18],
    ["TopMetal1", 2112.76, 490.18],
    ["TopMetal1", 2188.36, 490.18],
    ["TopMetal1", 2263.96, 490.18],
    ["TopMetal1", 2339.56, 490.18],
    ["TopMetal1", 2415.16, 490.18],
    ["TopMetal1", 2490.76, 490.18],
    ["TopMetal1", 2566.36, 490.18],
    ["TopMetal1", 2641.96, 490.18],
    ["TopMetal1", 2717.56, 490.18],
    ["TopMetal1", 2793.16, 490.18],
    ["TopMetal1", 2868.76, 490.18],
    ["TopMetal1", 2944.36, 490.18],
    ["TopMetal1", 71.56, 640.18],
    ["TopMetal1", 147.16, 640.18],
    ["TopMetal1", 222.76, 640.18],
    ["TopMetal1", 298.36, 640.18],
    ["TopMetal1", 373.96, 640.18],
    ["TopMetal1", 449.56, 640.18],
    ["TopMetal1", 525.16, 640.18],
    ["TopMetal1", 600.76, 640.18],
    ["TopMetal1", 676.36, 640.18],
    ["TopMetal1", 751.96, 640.18],
    ["TopMetal1", 827.56, 640.18],
    ["TopMetal1", 903.16, 640.18],
    ["TopMetal1", 978.76, 640.18],
    ["TopMetal1", 1054.36, 640.18],
    ["TopMetal1", 1129.96, 640.18],
    ["TopMetal1", 1205.56, 640.18],
    ["TopMetal1", 1281.16, 640.18],
    ["TopMetal1", 1356.76, 640.18],
    ["TopMetal1", 1432.36, 640.18],
    ["TopMetal1", 1507.96, 640.18],
    ["TopMetal1", 1583.56, 640.18],
    ["TopMetal1", 1659.16, 640.18],
    ["TopMetal1", 1734.76, 640.18],
    ["TopMetal1", 1810.36, 640.18],
    ["TopMetal1", 1885.96, 640.18],
    ["TopMetal1", 1961.56, 640.18],
    ["TopMetal1", 2037.16, 640.18],
    ["TopMetal1", 2112.76, 640.18],
    ["TopMetal1", 2188.36, 640.18],
    ["TopMetal1", 2263.96, 640.18],
    ["TopMetal1", 2339.56, 640.18],
    ["TopMetal1", 2415.16, 640.18],
    ["TopMetal1", 2490.76, 640.18],
    ["TopMetal1", 2566.36, 640.18],
    ["TopMetal1", 2641.96, 640.18],
    ["TopMetal1", 2717.56, 640.18],
    ["TopMetal1", 2793.16, 640.18],
    ["TopMetal1", 2868.76, 640.18],
    ["TopMetal1", 2944.36, 640.18],
    ["TopMetal1", 71.56, 790.18],
    ["TopMetal1", 147.16, 790.18],
    ["TopMetal1", 222.76, 790.18],
    ["TopMetal1", 298.36, 790.18],
    ["TopMetal1", 373.96, 790.18],
    ["TopMetal1", 449.56, 790.18],
    ["TopMetal1", 525.16, 790.18],
    ["TopMetal1", 600.76, 790.18],
    ["TopMetal1", 676.36, 790.18],
    ["TopMetal1", 751.96, 790.18],
    ["TopMetal1", 827.56, 790.18],
    ["TopMetal1", 903.16, 790.18],
    ["TopMetal1", 978.76, 790.18],
    ["TopMetal1", 1054.36, 790.18],
    ["TopMetal1", 1129.96, 790.18],
    ["TopMetal1", 1205.56, 790.18],
    ["TopMetal1", 1281.16, 790.18],
    ["TopMetal1", 1356.76, 790.18],
    ["TopMetal1", 1432.36, 790.18],
    ["TopMetal1", 1507.96, 790.18],
    ["TopMetal1", 1583.56, 790.18],
    ["TopMetal1", 1659.16, 790.18],
    ["TopMetal1", 1734.76, 790.18],
    ["TopMetal1", 1810.36, 790.18],
    ["TopMetal1", 1885.96, 790.18],
    ["TopMetal1", 1961.56, 790.18],
    ["TopMetal1", 2037.16, 790.18],
    ["TopMetal1", 2112.76, 790.18],
    ["TopMetal1", 2188.36, 790.18],
    ["TopMetal1", 2263.96, 790.18],
    ["TopMetal1", 2339.56, 790.18],
    ["TopMetal1", 2415.16, 790.18],
    ["TopMetal1", 2490.76, 790.18],
    ["TopMetal1", 2566.36, 790.18],
    ["TopMetal1", 2641.96, 790.18],
    ["TopMetal1", 2717.56, 790.18],
    ["TopMetal1", 2793.16, 790.18],
    ["TopMetal1", 2868.76, 790.18],
    ["TopMetal1", 2944.36, 790.18],
    ["TopMetal1", 71.56, 940.18],
    ["TopMetal1", 147.16, 940.18],
    ["TopMetal1", 222.76, 940.18],
    ["TopMetal1", 298.36, 940.18],
    ["TopMetal1", 373.96, 940.18],
    ["TopMetal1", 449.56, 940.18],
    ["TopMetal1", 525.16, 940.18],
    ["TopMetal1", 600.76, 940.18],
    ["TopMetal1", 676.36, 940.18],
    ["TopMetal1", 751.96, 940.18],
    ["TopMetal1", 827.56, 940.18],
    ["TopMetal1", 903.16, 940.18],
    ["TopMetal1", 978.76, 940.18],
    ["TopMetal1", 1054.36, 940.18],
    ["TopMetal1", 1129.96, 940.18],
    ["TopMetal1", 1205.56, 940.18],
    ["TopMetal1", 1281.16, 940.18],
    ["TopMetal1", 1356.76, 940.18],
    ["TopMetal1", 1432.36, 940.18],
    ["TopMetal1", 1507.96, 940.18],
    ["TopMetal1", 1583.56, 940.18],
    ["TopMetal1", 1659.16, 940.18],
    ["TopMetal1", 1734.76, 940.18],
    ["TopMetal1", 1810.36, 940.18],
    ["TopMetal1", 1885.96, 940.18],
    ["TopMetal1", 1961.56, 940.18],
    ["TopMetal1", 2037.16, 940.18],
    ["TopMetal1", 2112.76, 940.18],
    ["TopMetal1", 2188.36, 940.18],
    ["TopMetal1", 2263.96, 940.18],
    ["TopMetal1", 2339.56, 940.18],
    ["TopMetal1", 2415.16, 940.18],
    ["TopMetal1", 2490.76, 940.18],
    ["TopMetal1", 2566.36, 940.18],
    ["TopMetal1", 2641.96, 940.18],
    ["TopMetal1", 2717.56, 940.18],
    ["TopMetal1", 2793.16, 940.18],
    ["TopMetal1", 2868.76, 940.18],
    ["TopMetal1", 2944.36, 940.18],
    ["TopMetal1", 71.56, 1090.18],
    ["TopMetal1", 147.16, 1090.18],
    ["TopMetal1", 222.76, 1090.18],
    ["TopMetal1", 298.36, 1090.18],
    ["TopMetal1", 373.96, 1090.18],
    ["TopMetal1", 449.56, 1090.18],
    ["TopMetal1", 525.16, 1090.18],
    ["TopMetal1", 600.76, 1090.18],
    ["TopMetal1", 676.36, 1090.18],
    ["TopMetal1", 751.96, 1090.18],
    ["TopMetal1", 827.56, 1090.18],
    ["TopMetal1", 903.16, 1090.18],
    ["TopMetal1", 978.76, 1090.18],
    ["TopMetal1", 1054.36, 1090.18],
    ["TopMetal1", 1129.96, 1090.18],
    ["TopMetal1", 1205.56, 1090.18],
    ["TopMetal1", 1281.16, 1090.18],
    ["TopMetal1", 1356.76, 1090.18],
    ["TopMetal1", 1432.36, 1090.18],
    ["TopMetal1", 1507.96, 1090.18],
    ["TopMetal1", 1583.56, 1090.18],
    ["TopMetal1", 1659.16, 1090.18],
    ["TopMetal1", 1734.76, 1090.18],
    ["TopMetal1", 1810.36, 1090.18],
    ["TopMetal1", 1885.96, 1090.18],
    ["TopMetal1", 1961.56, 1090.18],
    ["TopMetal1", 2037.16, 1090.18],
    ["TopMetal1", 2112.76, 1090.18],
    ["TopMetal1", 2188.36, 1090.18],
    ["TopMetal1", 2263.96, 1090.18],
    ["TopMetal1", 2339.56, 1090.18],
    ["TopMetal1", 2415.16, 1090.18],
    ["TopMetal1", 2490.76, 1090.18],
    ["TopMetal1", 2566.36, 1090.18],
    ["TopMetal1", 2641.96, 1090.18],
    ["TopMetal1", 2717.56, 1090.18],
    ["TopMetal1", 2793.16, 1090.18],
    ["TopMetal1", 2868.76, 1090.18],
    ["TopMetal1", 2944.36, 1090.18],
    ["TopMetal1", 71.56, 1240.18],
    ["TopMetal1", 147.16, 1240.18],
    ["TopMetal1", 222.76, 1240.18],
    ["TopMetal1", 298.36, 1240.18],
    ["TopMetal1", 373.96, 1240.18],
    ["TopMetal1", 449.56, 1240.18],
    ["TopMetal1", 525.16, 1240.18],
    ["TopMetal1", 600.76, 1240.18],
    ["TopMetal1", 676.36, 1240.18],
    ["TopMetal1", 751.96, 1240.18],
    ["TopMetal1", 827.56, 1240.18],
    ["TopMetal1", 903.16, 1240.18],
    ["TopMetal1", 978.76, 1240.18],
    ["TopMetal1", 1054.36, 1240.18],
    ["TopMetal1", 1129.96, 1240.18],
    ["TopMetal1", 1205.56, 1240.18],
    ["TopMetal1", 1281.16, 1240.18],
    ["TopMetal1", 1356.76, 1240.18],
    ["TopMetal1", 1432.36, 1240.18],
    ["TopMetal1", 1507.96, 1240.18],
    ["TopMetal1", 1583.56, 1240.18],
    ["TopMetal1", 1659.16, 1240.18],
    ["TopMetal1", 1734.76, 1240.18],
    ["TopMetal1", 1810.36, 1240.18],
    ["TopMetal1", 1885.96, 1240.18],
    ["TopMetal1", 1961.56, 1240.18],
    ["TopMetal1", 2037.16, 1240.18],
    ["TopMetal1", 2112.76, 1240.18],
    ["TopMetal1", 2188.36, 1240.18],
    ["TopMetal1", 2263.96, 1240.18],
    ["TopMetal1", 2339.56, 1240.18],
    ["TopMetal1", 2415.16, 1240.18],
    ["TopMetal1", 2490.76, 1240.18],
    ["TopMetal1", 2566.36, 1240.18],
    ["TopMetal1", 2641.96, 1240.18],
    ["TopMetal1", 2717.56, 1240.18],
    ["TopMetal1", 2793.16, 1240.18],
    ["TopMetal1", 2868.76, 1240.18],
    ["TopMetal1", 2944.36, 1240.18],
    ["TopMetal1", 71.56, 1390.18],
    ["TopMetal1", 147.16, 1390.18],
    ["TopMetal1", 222.76, 1390.18],
    ["TopMetal1", 298.36, 1390.18],
    ["TopMetal1", 373.96, 1390.18],
    ["TopMetal1", 449.56, 1390.18],
    ["TopMetal1", 525.16, 1390.18],
    ["TopMetal1", 600.76, 1390.18],
    ["TopMetal1", 676.36, 1390.18],
    ["TopMetal1", 751.96, 1390.18],
    ["TopMetal1", 827.56, 1390.18],
    ["TopMetal1", 903.16, 1390.18],
    ["TopMetal1", 978.76, 1390.18],
    ["TopMetal1", 1054.36, 1390.18],
    ["TopMetal1", 1129.96, 1390.18],
    ["TopMetal1", 1205.56, 1390.18],
    ["TopMetal1", 1281.16, 1390.18],
    ["TopMetal1", 1356.76, 1390.18],
    ["TopMetal1", 1432.36, 1390.18],
    ["TopMetal1", 1507.96, 1390.18],
    ["TopMetal1", 1583.56, 1390.18],
    ["TopMetal1", 1659.16, 1390.18],
    ["TopMetal1", 1734.76, 1390.18],
    ["TopMetal1", 1810.36, 1390.18],
    ["TopMetal1", 1885.96, 1390.18],
    ["TopMetal1", 1961.56, 1390.18],
    ["TopMetal1", 2037.16, 1390.18],
    ["TopMetal1", 2112.76, 1390.18],
    ["TopMetal1", 2188.36, 1390.18],
    ["TopMetal1", 2263.96, 1390.18],
    ["TopMetal1", 2339.56, 1390.18],
    ["TopMetal1", 2415.16, 1390.18],
    ["TopMetal1", 2490.76, 1390.18],
    ["TopMetal1", 2566.36, 1390.18],
    ["TopMetal1", 2641.96, 1390.18],
    ["TopMetal1", 2717.56, 1390.18],
    ["TopMetal1", 2793.16, 1390.18],
    ["TopMetal1", 2868.76, 1390.18],
    ["TopMetal1", 2944.36, 1390.18],
    ["TopMetal1", 71.56, 1540.18],
    ["TopMetal1", 147.16, 1540.18],
    ["TopMetal1", 222.76, 1540.18],
    ["TopMetal1", 298.36, 1540.18],
    ["TopMetal1", 373.96, 1540.18],
    ["TopMetal1", 449.56, 1540.18],
    ["TopMetal1", 525.16, 1540.18],
    ["TopMetal1", 600.76, 1540.18],
    ["TopMetal1", 676.36, 1540.18],
    ["TopMetal1", 751.96, 1540.18],
    ["TopMetal1", 827.56, 1540.18],
    ["TopMetal1", 903.16, 1540.18],
    ["TopMetal1", 978.76, 1540.18],
    ["TopMetal1", 1054.36, 1540.18],
    ["TopMetal1", 1129.96, 1540.18],
    ["TopMetal1", 1205.56, 1540.18],
    ["TopMetal1", 1281.16, 1540.18],
    ["TopMetal1", 1356.76, 1540.18],
    ["TopMetal1", 1432.36, 1540.18],
    ["TopMetal1", 1507.96, 1540.18],
    ["TopMetal1", 1583.56, 1540.18],
    ["TopMetal1", 1659.16, 1540.18],
    ["TopMetal1", 1734.76, 1540.18],
    ["TopMetal1", 1810.36, 1540.18],
    ["TopMetal1", 1885.96, 1540.18],
    ["TopMetal1", 1961.56, 1540.18],
    ["TopMetal1", 2037.16, 1540.18],
    ["TopMetal1", 2112.76, 1540.18],
    ["TopMetal1", 2188.36, 1540.18],
    ["TopMetal1", 2263.96, 1540.18],
    ["TopMetal1", 2339.56, 1540.18],
    ["TopMetal1", 2415.16, 1540.18],
    ["TopMetal1", 2490.76, 1540.18],
    ["TopMetal1", 2566.36, 1540.18],
    ["TopMetal1", 2641.96, 1540.18],
    ["TopMetal1", 2717.56, 1540.18],
    ["TopMetal1", 2793.16, 1540.18],
    ["TopMetal1", 2868.76, 1540.18],
    ["TopMetal1", 2944.36, 1540.18],
    ["TopMetal1", 71.56, 1690.18],
    ["TopMetal1", 147.16, 1690.18],
    ["TopMetal1", 222.76, 1690.18],
    ["TopMetal1", 298.36, 1690.18],
    ["TopMetal1", 373.96, 1690.18],
    ["TopMetal1", 449.56, 1690.18],
    ["TopMetal1", 525.16, 1690.18],
    ["TopMetal1", 600.76, 1690.18],
    ["TopMetal1", 676.36, 1690.18],
    ["TopMetal1", 751.96, 1690.18],
    ["TopMetal1", 827.56, 1690.18],
    ["TopMetal1", 903.16, 1690.18],
    ["TopMetal1", 978.76, 1690.18],
    ["TopMetal1", 1054.36, 1690.18],
    ["TopMetal1", 1129.96, 1690.18],
    ["TopMetal1", 1205.56, 1690.18],
    ["TopMetal1", 1281.16, 1690.18],
    ["TopMetal1", 1356.76, 1690.18],
    ["TopMetal1", 1432.36, 1690.18],
    ["TopMetal1", 1507.96, 1690.18],
    ["TopMetal1", 1583.56, 1690.18],
    ["TopMetal1", 1659.16, 1690.18],
    ["TopMetal1", 1734.76, 1690.18],
    ["TopMetal1", 1810.36, 1690.18],
    ["TopMetal1", 1885.96, 1690.18],
    ["TopMetal1", 1961.56, 1690.18],
    ["TopMetal1", 2037.16, 1690.18],
    ["TopMetal1", 2112.76, 1690.18],
    ["TopMetal1", 2188.36, 1690.18],
    ["TopMetal1", 2263.96, 1690.18],
    ["TopMetal1", 2339.56, 1690.18],
    ["TopMetal1", 2415.16, 1690.18],
    ["TopMetal1", 2490.76, 1690.18],
    ["TopMetal1", 2566.36, 1690.18],
    ["TopMetal1", 2641.96, 1690.18],
    ["TopMetal1", 2717.56, 1690.18],
    ["TopMetal1", 2793.16, 1690.18],
    ["TopMetal1", 2868.76, 1690.18],
    ["TopMetal1", 2944.36, 1690.18],
    ["TopMetal1", 71.56, 1840.18],
    ["TopMetal1", 147.16, 1840.18],
    ["TopMetal1", 222.76, 1840.18],
    ["TopMetal1", 298.36, 1840.18],
    ["TopMetal1", 373.96, 1840.18],
    ["TopMetal1", 449.56, 1840.18],
    ["TopMetal1", 525.16, 1840.18],
    ["TopMetal1", 600.76, 1840.18],
    ["TopMetal1", 676.36, 1840.18],
    ["TopMetal1", 751.96, 1840.18],
    ["TopMetal1", 827.56, 1840.18],
    ["TopMetal1", 903.16, 1840.18],
    ["TopMetal1", 978.76, 1840.18],
    ["TopMetal1", 1054.36, 1840.18],
    ["TopMetal1", 1129.96, 1840.18],
    ["TopMetal1", 1205.56, 1840.18],
    ["TopMetal1", 1281.16, 1840.18],
    ["TopMetal1", 1356.76, 1840.18],
    ["TopMetal1", 1432.36, 1840.18],
    ["TopMetal1", 1507.96, 1840.18],
    ["TopMetal1", 1583.56, 1840.18],
    ["TopMetal1", 1659.16, 1840.18],
    ["TopMetal1", 1734.76, 1840.18],
    ["TopMetal1", 1810.36, 1840.18],
    ["TopMetal1", 1885.96, 1840.18],
    ["TopMetal1", 1961.56, 1840.18],
    ["TopMetal1", 2037.16, 1840.18],
    ["TopMetal1", 2112.76, 1840.18],
    ["TopMetal1", 2188.36, 1840.18],
    ["TopMetal1", 2263.96, 1840.18],
    ["TopMetal1", 2339.56, 1840.18],
    ["TopMetal1", 2415.16, 1840.18],
    ["TopMetal1", 2490.76, 1840.18],
    ["TopMetal1", 2566.36, 1840.18],
    ["TopMetal1", 2641.96, 1840.18],
    ["TopMetal1", 2717.56, 1840.18],
    ["TopMetal1", 2793.16, 1840.18],
    ["TopMetal1", 2868.76, 1840.18],
    ["TopMetal1", 2944.36, 1840.18],
]
sources.VSS = [
    ["TopMetal1", 33.76, 115.18],
    ["TopMetal1", 109.36, 115.18],
    ["TopMetal1", 184.96, 115.18],
    ["TopMetal1", 260.56, 115.18],
    ["TopMetal1", 336.16, 115.18],
    ["TopMetal1", 411.76, 115.18],
    ["TopMetal1", 487.36, 115.18],
    ["TopMetal1", 562.96, 115.18],
    ["TopMetal1", 638.56, 115.18],
    ["TopMetal1", 714.16, 115.18],
    ["TopMetal1", 789.76, 115.18],
    ["TopMetal1", 865.36, 115.18],
    ["TopMetal1", 940.96, 115.18],
    ["TopMetal1", 1016.56, 115.18],
    ["TopMetal1", 1092.16, 115.18],
    ["TopMetal1", 1167.76, 115.18],
    ["TopMetal1", 1243.36, 115.18],
    ["TopMetal1", 1318.96, 115.18],
    ["TopMetal1", 1394.56, 115.18],
    ["TopMetal1", 1470.16, 115.18],
    ["TopMetal1", 1545.76, 115.18],
    ["TopMetal1", 1621.36, 115.18],
    ["TopMetal1", 1696.96, 115.18],
    ["TopMetal1", 1772.56, 115.18],
    ["TopMetal1", 1848.16, 115.18],
    ["TopMetal1", 1923.76, 115.18],
    ["TopMetal1", 1999.36, 115.18],
    ["TopMetal1", 2074.96, 115.18],
    ["TopMetal1", 2150.56, 115.18],
    ["TopMetal1", 2226.16, 115.18],
    ["TopMetal1", 2301.76, 115.18],
    ["TopMetal1", 2377.36, 115.18],
    ["TopMetal1", 2452.96, 115.18],
    ["TopMetal1", 2528.56, 115.18],
    ["TopMetal1", 2604.16, 115.18],
    ["TopMetal1", 2679.76, 115.18],
    ["TopMetal1", 2755.36, 115.18],
    ["TopMetal1", 2830.96, 115.18],
    ["TopMetal1", 2906.56, 115.18],
    ["TopMetal1", 33.76, 265.18],
    ["TopMetal1", 109.36, 265.18],
    ["TopMetal1", 184.96, 265.18],
    ["TopMetal1", 260.56, 265.18],
    ["TopMetal1", 336.16, 265.18],
    ["TopMetal1", 411.76, 265.18],
    ["TopMetal1", 487.36, 265.18],
    ["TopMetal1", 562.96, 265.18],
    ["TopMetal1", 638.56, 265.18],
    ["TopMetal1", 714.16, 265.18],
    ["TopMetal1", 789.76, 265.18],
    ["TopMetal1", 865.36, 265.18],
    ["TopMetal1", 940.96, 265.18],
    ["TopMetal1", 1016.56, 265.18],
    ["TopMetal1", 1092.16, 265.18],
    ["TopMetal1", 1167.76, 265.18],
    ["TopMetal1", 1243.36, 265.18],
    ["TopMetal1", 1318.96, 265.18],
    ["TopMetal1", 1394.56, 265.18],
    ["TopMetal1", 1470.16, 265.18],
    ["TopMetal1", 1545.76, 265.18],
    ["TopMetal1", 1621.36, 265.18],
    ["TopMetal1", 1696.96, 265.18],
    ["TopMetal1", 1772.56, 265.18],
    ["TopMetal1", 1848.16, 265.18],
    ["TopMetal1", 1923.76, 265.18],
    ["TopMetal1", 1999.36, 265.18],
    ["TopMetal1", 2074.96, 265.18],
    ["TopMetal1", 2150.56, 265.18],
    ["TopMetal1", 2226.16, 265.18],
    ["TopMetal1", 2301.76, 265.18],
    ["TopMetal1", 2377.36, 265.18],
    ["TopMetal1", 2452.96, 265.18],
    ["TopMetal1", 2528.56, 265.18],
    ["TopMetal1", 2604.16, 265.18],
    ["TopMetal1", 2679.76, 265.18],
    ["TopMetal1", 2755.36, 265.18],
    ["TopMetal1", 2830.96, 265.18],
    ["TopMetal1", 2906.56, 265.18],
    ["TopMetal1", 33.76, 415.18],
    ["TopMetal1", 109.36, 415.18],
    ["TopMetal1", 184.96, 415.18],
    ["TopMetal1", 260.56, 415.18],
    ["TopMetal1", 336.16, 415.18],
    ["TopMetal1", 411.76, 415.18],
    ["TopMetal1", 487.36, 415.18],
    ["TopMetal1", 562.96, 415.18],
    ["TopMetal1", 638.56, 415.18],
    ["TopMetal1", 714.16, 415.18],
    ["TopMetal1", 789.76, 415.18],
    ["TopMetal1", 865.36, 415.18],
    ["TopMetal1", 940.96, 415.18],
    ["TopMetal1", 1016.56, 415.18],
    ["TopMetal1", 1092.16, 415.18],
    ["TopMetal1", 1167.76, 415.18],
    ["TopMetal1", 1243.36, 415.18],
    ["TopMetal1", 1318.96, 415.18],
    ["TopMetal1", 1394.56, 415.18],
    ["TopMetal1", 1470.16, 415.18],
    ["TopMetal1", 1545.76, 415.18],
    ["TopMetal1", 1621.36, 415.18],
    ["TopMetal1", 1696.96, 415.18],
    ["TopMetal1", 1772.56, 415.18],
    ["TopMetal1", 1848.16, 415.18],
    ["TopMetal1", 1923.76, 415.18],
    ["TopMetal1", 1999.36, 415.18],
    ["TopMetal1", 2074.96, 415.18],
    ["TopMetal1", 2150.56, 415.18],
    ["TopMetal1", 2226.16, 415.18],
    ["TopMetal1", 2301.76, 415.18],
    ["TopMetal1", 2377.36, 415.18],
    ["TopMetal1", 2452.96, 415.18],
    ["TopMetal1", 2528.56, 415.18],
    ["TopMetal1", 2604.16, 415.18],
    ["TopMetal1", 2679.76, 415.18],
    ["TopMetal1", 2755.36, 415.18],
    ["TopMetal1", 2830.96, 415.18],
    ["TopMetal1", 2906.56, 415.18],
    ["TopMetal1", 33.76, 565.18],
    ["TopMetal1", 109.36, 565.18],
    ["TopMetal1", 184.96, 565.18],
    ["TopMetal1", 260.56, 565.18],
    ["TopMetal1", 336.16, 565.18],
    ["TopMetal1", 411.76, 565.18],
    ["TopMetal1", 487.36, 565.18],
    ["TopMetal1", 562.96, 565.18],
    ["TopMetal1", 638.56, 565.18],
    ["TopMetal1", 714.16, 565.18],
    ["TopMetal1", 789.76, 565.18],
    ["TopMetal1", 865.36, 565.18],
    ["TopMetal1", 940.96, 565.18],
    ["TopMetal1", 1016.56, 565.18],
    ["TopMetal1", 1092.16, 565.18],
    ["TopMetal1", 1167.76, 565.18],
    ["TopMetal1", 1243.36, 565.18],
    ["TopMetal1", 1318.96, 565.18],
    ["TopMetal1", 1394.56, 565.18],
    ["TopMetal1", 1470.16, 565.18],
    ["TopMetal1", 1545.76, 565.18],
    ["TopMetal1", 1621.36, 565.18],
    ["TopMetal1", 1696.96, 565.18],
    ["TopMetal1", 1772.56, 565.18],
    ["TopMetal1", 1848.16, 565.18],
    ["TopMetal1", 1923.76, 565.18],
    ["TopMetal1", 1999.36, 565.18],
    ["TopMetal1", 2074.96, 565.18],
    ["TopMetal1", 2150.56, 565.18],
    ["TopMetal1", 2226.16, 565.18],
    ["TopMetal1", 2301.76, 565.18],
    ["TopMetal1", 2377.36, 565.18],
    ["TopMetal1", 2452.96, 565.18],
    ["TopMetal1", 2528.56, 565.18],
    ["TopMetal1", 2604.16, 565.18],
    ["TopMetal1", 2679.76, 565.18],
    ["TopMetal1", 2755.36, 565.18],
    ["TopMetal1", 2830.96, 565.18],
    ["TopMetal1", 2906.56, 565.18],
    ["TopMetal1", 33.76, 715.18],
    ["TopMetal1", 109.36, 715.18],
    ["TopMetal1", 184.96, 715.18],
    ["TopMetal1", 260.56, 715.18],
    ["TopMetal1", 336.16, 715.18],
    ["TopMetal1", 411.76, 715.18],
    ["TopMetal1", 487.36, 715.18],
    ["TopMetal1", 562.96, 715.18],
    ["TopMetal1", 638.56, 715.18],
    ["TopMetal1", 714.16, 715.18],
    ["TopMetal1", 789.76, 715.18],
    ["TopMetal1", 865.36, 715.18],
    ["TopMetal1", 940.96, 715.18],
    ["TopMetal1", 1016.56, 715.18],
    ["TopMetal1", 1092.16, 715.18],
    ["TopMetal1", 1167.76, 715.18],
    ["TopMetal1", 1243.36, 715.18],
    ["TopMetal1", 1318.96, 715.18],
    ["TopMetal1", 1394.56, 715.18],
    ["TopMetal1", 1470.16, 715.18],
    ["TopMetal1", 1545.76, 715.18],
    ["TopMetal1", 1621.36, 715.18],
    ["TopMetal1", 1696.96, 715.18],
    ["TopMetal1", 1772.56, 715.18],
    ["TopMetal1", 1848.16, 715.18],
    ["TopMetal1", 1923.76, 715.18],
    ["TopMetal1", 1999.36, 715.18],
    ["TopMetal1", 2074.96, 715.18],
    ["TopMetal1", 2150.56, 715.18],
    ["TopMetal1", 2226.16, 715.18],
    ["TopMetal1", 2301.76, 715.18],
    ["TopMetal1", 2377.36, 715.18],
    ["TopMetal1", 2452.96, 715.18],
    ["TopMetal1", 2528.56, 715.18],
    ["TopMetal1", 2604.16, 715.18],
    ["TopMetal1", 2679.76, 715.18],
    ["TopMetal1", 2755.36, 715.18],
    ["TopMetal1", 2830.96, 715.18],
    ["TopMetal1", 2906.56, 715.18],
    ["TopMetal1", 33.76, 865.18],
    ["TopMetal1", 109.36, 865.18],
    ["TopMetal1", 184.96, 865.18],
    ["TopMetal1", 260.56, 865.18],
    ["TopMetal1", 336.16, 865.18],
    ["TopMetal1", 411.76, 865.18],
    ["TopMetal1", 487.36, 865.18],
    ["TopMetal1", 562.96, 865.18],
    ["TopMetal1", 638.56, 865.18],
    ["TopMetal1", 714.16, 865.18],
    ["TopMetal1", 789.76, 865.18],
    ["TopMetal1", 865.36, 865.18],
    ["TopMetal1", 940.96, 865.18],
    ["TopMetal1", 1016.56, 865.18],
    ["TopMetal1", 1092.16, 865.18],
    ["TopMetal1", 1167.76, 865.18],
    ["TopMetal1", 1243.36, 865.18],
    ["TopMetal1", 1318.96, 865.18],
    ["TopMetal1", 1394.56, 865.18],
    ["TopMetal1", 1470.16, 865.18],
    ["TopMetal1", 1545.76, 865.18],
    ["TopMetal1", 1621.36, 865.18],
    ["TopMetal1", 1696.96, 865.18],
    ["TopMetal1", 1772.56, 865.18],
    ["TopMetal1", 1848.16, 865.18],
    ["TopMetal1", 1923.76, 865.18],
    ["TopMetal1", 1999.36, 865.18],
    ["TopMetal1", 2074.96, 865.18],
    ["TopMetal1", 2150.56, 865.18],
    ["TopMetal1", 2226.16, 865.18],
    ["TopMetal1", 2301.76, 865.18],
    ["TopMetal1", 2377.36, 865.18],
    ["TopMetal1", 2452.96, 865.18],
    ["TopMetal1", 2528.56, 865.18],
    ["TopMetal1", 2604.16, 865.18],
    ["TopMetal1", 2679.76, 865.18],
    ["TopMetal1", 2755.36, 865.18],
    ["TopMetal1", 2830.96, 865.18],
    ["TopMetal1", 2906.56, 865.18],
    ["TopMetal1", 33.76, 1015.18],
    ["TopMetal1", 109.36, 1015.18],
    ["TopMetal1", 184.96, 1015.18],
    ["TopMetal1", 260.56, 1015.18],
    ["TopMetal1", 336.16, 1015.18],
    ["TopMetal1", 411.76, 1015.18],
    ["TopMetal1", 487.36, 1015.18],
    ["TopMetal1", 562.96, 1015.18],
    ["TopMetal1", 638.56, 1015.18],
    ["TopMetal1", 714.16, 1015.18],
    ["TopMetal1", 789.76, 1015.18],
    ["TopMetal1", 865.36, 1015.18],
    ["TopMetal1", 940.96, 1015.18],
    ["TopMetal1", 1016.56, 1015.18],
    ["TopMetal1", 1092.16, 1015.18],
    ["TopMetal1", 1167.76, 1015.18],
    ["TopMetal1", 1243.36, 1015.18],
    ["TopMetal1", 1318.96, 1015.18],
    ["TopMetal1", 1394.56, 1015.18],
    ["TopMetal1", 1470.16, 1015.18],
    ["TopMetal1", 1545.76, 1015.18],
    ["TopMetal1", 1621.36, 1015.18],
    ["TopMetal1", 1696.96, 1015.18],
    ["TopMetal1", 1772.56, 1015.18],
    ["TopMetal1", 1848.16, 1015.18],
    ["TopMetal1", 1923.76, 1015.18],
    ["TopMetal1", 1999.36, 1015.18],
    ["TopMetal1", 2074.96, 1015.18],
    ["TopMetal1", 2150.56, 1015.18],
    ["TopMetal1", 2226.16, 1015.18],
    ["TopMetal1", 2301.76, 1015.18],
    ["TopMetal1", 2377.36, 1015.18],
    ["TopMetal1", 2452.96, 1015.18],
    ["TopMetal1", 2528.56, 1015.18],
    ["TopMetal1", 2604.16, 1015.18],
    ["TopMetal1", 2679.76, 1015.18],
    ["TopMetal1", 2755.36, 1015.18],
    ["TopMetal1", 2830.96, 1015.18],
    ["TopMetal1", 2906.56, 1015.18],
    ["TopMetal1", 33.76, 1165.18],
    ["TopMetal1", 109.36, 1165.18],
    ["TopMetal1", 184.96, 1165.18],
    ["TopMetal1", 260.56, 1165.18],
    ["TopMetal1", 336.16, 1165.18],
    ["TopMetal1", 411.76, 1165.18],
    ["TopMetal1", 487.36, 1165.18],
    ["TopMetal1", 562.96, 1165.18],
    ["TopMetal1", 638.56, 1165.18],
    ["TopMetal1", 714.16, 1165.18],
    ["TopMetal1", 789.76, 1165.18],
    ["TopMetal1", 865.36, 1165.18],
    ["TopMetal1", 940.96, 1165.18],
    ["TopMetal1", 1016.56, 1165.18],
    ["TopMetal1", 1092.16, 1165.18],
    ["TopMetal1", 1167.76, 1165.18],
    ["TopMetal1", 1243.36, 1165.18],
    ["TopMetal1", 1318.96, 1165.18],
    ["TopMetal1", 1394.56, 1165.18],
    ["TopMetal1", 1470.16, 1165.18],
    ["TopMetal1", 1545.76, 1165.18],
    ["TopMetal1", 1621.36, 1165.18],
    ["TopMetal1", 1696.96, 1165.18],
    ["TopMetal1", 1772.56, 1165.18],
    ["TopMetal1", 1848.16, 1165.18],
    ["TopMetal1", 1923.76, 1165.18],
    ["TopMetal1", 1999.36, 1165.18],
    ["TopMetal1", 2074.96, 1165.18],
    ["TopMetal1", 2150.56, 1165.18],
    ["TopMetal1", 2226.16, 1165.18],
    ["TopMetal1", 2301.76, 1165.18],
    ["TopMetal1", 2377.36, 1165.18],
    ["TopMetal1", 2452.96, 1165.18],
    ["TopMetal1", 2528.56, 1165.18],
    ["TopMetal1", 2604.16, 1165.18],
    ["TopMetal1", 2679.76, 1165.18],
    ["TopMetal1", 2755.36, 1165.18],
    ["TopMetal1", 2830.96, 1165.18],
    ["TopMetal1", 2906.56, 1165.18],
    ["TopMetal1", 33.76, 1315.18],
    ["TopMetal1", 109.36, 1315.18],
    ["TopMetal1", 184.96, 1315.18],
    ["TopMetal1", 260.56, 1315.18],
    ["TopMetal1", 336.16, 1315.18],
    ["TopMetal1", 411.76, 1315.18],
    ["TopMetal1", 487.36, 1315.18],
    ["TopMetal1", 562.96, 1315.18],
    ["TopMetal1", 638.56, 1315.18],
    ["TopMetal1", 714.16, 1315.18],
    ["TopMetal1", 789.76, 1315.18],
    ["TopMetal1", 865.36, 1315.18],
    ["TopMetal1", 940.96, 1315.18],
    ["TopMetal1", 1016.56, 1315.18],
    ["TopMetal1", 1092.16, 1315.18],
    ["TopMetal1", 1167.76, 1315.18],
    ["TopMetal1", 1243.36, 1315.18],
    ["TopMetal1", 1318.96, 1315.18],
    ["TopMetal1", 1394.56, 1315.18],
    ["TopMetal1", 1470.16, 1315.18],
    ["TopMetal1", 1545.76, 1315.18],
    ["TopMetal1", 1621.36, 1315.18],
    ["TopMetal1", 1696.96, 1315.18],
    ["TopMetal1", 1772.56, 1315.18],
    ["TopMetal1", 1848.16, 1315.18],
    ["TopMetal1", 1923.76, 1315.18],
    ["TopMetal1", 1999.36, 1315.18],
    ["TopMetal1", 2074.96, 1315.18],
    ["TopMetal1", 2150.56, 1315.18],
    ["TopMetal1", 2226.16, 1315.18],
    ["TopMetal1", 2301.76, 1315.18],
    ["TopMetal1", 2377.36, 1315.18],
    ["TopMetal1", 2452.96, 1315.18],
    ["TopMetal1", 2528.56, 1315.18],
    ["TopMetal1", 2604.16, 1315.18],
    ["TopMetal1", 2679.76, 1315.18],
    ["TopMetal1", 2755.36, 1315.18],
    ["TopMetal1", 2830.96, 1315.18],
    ["TopMetal1", 2906.56, 1315.18],
    ["TopMetal1", 33.76, 1465.18],
    ["TopMetal1", 109.36, 1465.18],
    ["TopMetal1", 184.96, 1465.18],
    ["TopMetal1", 260.56, 1465.18],
    ["TopMetal1", 336.16, 1465.18],
    ["TopMetal1", 411.76, 1465.18],
    ["TopMetal1", 487.36, 1465.18],
    ["TopMetal1", 562.96, 1465.18],
    ["TopMetal1", 638.56, 1465.18],
    ["TopMetal1", 714.16, 1465.18],
    ["TopMetal1", 789.76, 1465.18],
    ["TopMetal1", 865.36, 1465.18],
    ["TopMetal1", 940.96, 1465.18],
    ["TopMetal1", 1016.56, 1465.18],
    ["TopMetal1", 1092.16, 1465.18],
    ["TopMetal1", 1167.76, 1465.18],
    ["TopMetal1", 1243.36, 1465.18],
    ["TopMetal1", 1318.96, 1465.18],
    ["TopMetal1", 1394.56, 1465.18],
    ["TopMetal1", 1470.16, 1465.18],
    ["TopMetal1", 1545.76, 1465.18],
    ["TopMetal1", 1621.36, 1465.18],
    ["TopMetal1", 1696.96, 1465.18],
    ["TopMetal1", 1772.56, 1465.18],
    ["TopMetal1", 1848.16, 1465.18],
    ["TopMetal1", 1923.76, 1465.18],
    ["TopMetal1", 1999.36, 1465.18],
    ["TopMetal1", 2074.96, 1465.18],
    ["TopMetal1", 2150.56, 1465.18],
    ["TopMetal1", 2226.16, 1465.18],
    ["TopMetal1", 2301.76, 1465.18],
    ["TopMetal1", 2377.36, 1465.18],
    ["TopMetal1", 2452.96, 1465.18],
    ["TopMetal1", 2528.56, 1465.18],
    ["TopMetal1", 2604.16, 1465.18],
    ["TopMetal1", 2679.76, 1465.18],
    ["TopMetal1", 2755.36, 1465.18],
    ["TopMetal1", 2830.96, 1465.18],
    ["TopMetal1", 2906.56, 1465.18],
    ["TopMetal1", 33.76, 1615.18],
    ["TopMetal1", 109.36, 1615.18],
    ["TopMetal1", 184.96, 1615.18],
    ["TopMetal1", 260.56, 1615.18],
    ["TopMetal1", 336.16, 1615.18],
    ["TopMetal1", 411.76, 1615.18],
    ["TopMetal1", 487.36, 1615.18],
    ["TopMetal1", 562.96, 1615.18],
    ["TopMetal1", 638.56, 1615.18],
    ["TopMetal1", 714.16, 1615.18],
    ["TopMetal1", 789.76, 1615.18],
    ["TopMetal1", 865.36, 1615.18],
    ["TopMetal1", 940.96, 1615.18],
    ["TopMetal1", 1016.56, 1615.18],
    ["TopMetal1", 1092.16, 1615.18],
    ["TopMetal1", 1167.76, 1615.18],
    ["TopMetal1", 1243.36, 1615.18],
    ["TopMetal1", 1318.96, 1615.18],
    ["TopMetal1", 1394.56, 1615.18],
    ["TopMetal1", 1470.16, 1615.18],
    ["TopMetal1", 1545.76, 1615.18],
    ["TopMetal1", 1621.36, 1615.18],
    ["TopMetal1", 1696.96, 1615.18],
    ["TopMetal1", 1772.56, 1615.18],
    ["TopMetal1", 1848.16, 1615.18],
    ["TopMetal1", 1923.76, 1615.18],
    ["TopMetal1", 1999.36, 1615.18],
    ["TopMetal1", 2074.96, 1615.18],
    ["TopMetal1", 2150.56, 1615.18],
    ["TopMetal1", 2226.16, 1615.18],
    ["TopMetal1", 2301.76, 1615.18],
    ["TopMetal1", 2377.36, 1615.18],
    ["TopMetal1", 2452.96, 1615.18],
    ["TopMetal1", 2528.56, 1615.18],
    ["TopMetal1", 2604.16, 1615.18],
    ["TopMetal1", 2679.76, 1615.18],
    ["TopMetal1", 2755.36, 1615.18],
    ["TopMetal1", 2830.96, 1615.18],
    ["TopMetal1", 2906.56, 1615.18],
    ["TopMetal1", 33.76, 1765.18],
    ["TopMetal1", 109.36, 1765.18],
    ["TopMetal1", 184.96, 1765.18],
    ["TopMetal1", 260.56, 1765.18],
    ["TopMetal1", 336.16, 1765.18],
    ["TopMetal1", 411.76, 1765.18],
    ["TopMetal1", 487.36, 1765.18],
    ["TopMetal1", 562.96, 1765.18],
    ["TopMetal1", 638.56, 1765.18],
    ["TopMetal1", 714.16, 1765.18],
    ["TopMetal1", 789.76, 1765.18],
    ["TopMetal1", 865.36, 1765.18],
    ["TopMetal1", 940.96, 1765.18],
    ["TopMetal1", 1016.56, 1765.18],
    ["TopMetal1", 1092.16, 1765.18],
    ["TopMetal1", 1167.76, 1765.18],
    ["TopMetal1", 1243.36, 1765.18],
    ["TopMetal1", 1318.96, 1765.18],
    ["TopMetal1", 1394.56, 1765.18],
    ["TopMetal1", 1470.16, 1765.18],
    ["TopMetal1", 1545.76, 1765.18],
    ["TopMetal1", 1621.36, 1765.18],
    ["TopMetal1", 1696.96, 1765.18],
    ["TopMetal1", 1772.56, 1765.18],
    ["TopMetal1", 1848.16, 1765.18],
    ["TopMetal1", 1923.76, 1765.18],
    ["TopMetal1", 1999.36, 1765.18],
    ["TopMetal1", 2074.96, 1765.18],
    ["TopMetal1", 2150.56, 1765.18],
    ["TopMetal1", 2226.16, 1765.18],
    ["TopMetal1", 2301.76, 1765.18],
    ["TopMetal1", 2377.36, 1765.18],
    ["TopMetal1", 2452.96, 1765.18],
    ["TopMetal1", 2528.56, 1765.18],
    ["TopMetal1", 2604.16, 1765.18],
    ["TopMetal1", 2679.76, 1765.18],
    ["TopMetal1", 2755.36, 1765.18],
    ["TopMetal1", 2830.96, 1765.18],
    ["TopMetal1", 2906.56, 1765.18],
    ["TopMetal1", 33.76, 1915.18],
    ["TopMetal1", 109.36, 1915.18],
    ["TopMetal1", 184.96, 1915.18],
    ["TopMetal1", 260.56, 1915.18],
    ["TopMetal1", 336.16, 1915.18],
    ["TopMetal1", 411.76, 1915.18],
    ["TopMetal1", 487.36, 1915.18],
    ["TopMetal1", 562.96, 1915.18],
    ["TopMetal1", 638.56, 1915.18],
    ["TopMetal1", 714.16, 1915.18],
    ["TopMetal1", 789.76, 1915.18],
    ["TopMetal1", 865.36, 1915.18],
    ["TopMetal1", 940.96, 1915.18],
    ["TopMetal1", 1016.56, 1915.18],
    ["TopMetal1", 1092.16, 1915.18],
    ["TopMetal1", 1167.76, 1915.18],
    ["TopMetal1", 1243.36, 1915.18],
    ["TopMetal1", 1318.96, 1915.18],
    ["TopMetal1", 1394.56, 1915.18],
    ["TopMetal1", 1470.16, 1915.18],
    ["TopMetal1", 1545.76, 1915.18],
    ["TopMetal1", 1621.36, 1915.18],
    ["TopMetal1", 1696.96, 1915.18],
    ["TopMetal1", 1772.56, 1915.18],
    ["TopMetal1", 1848.16, 1915.18],
    ["TopMetal1", 1923.76, 1915.18],
    ["TopMetal1", 1999.36, 1915.18],
    ["TopMetal1", 2074.96, 1915.18],
    ["TopMetal1", 2150.56, 1915.18],
    ["TopMetal1", 2226.16, 1915.18],
    ["TopMetal1", 2301.76, 1915.18],
    ["TopMetal1", 2377.36, 1915.18],
    ["TopMetal1", 2452.96, 1915.18],
    ["TopMetal1", 2528.56, 1915.18],
    ["TopMetal1", 2604.16, 1915.18],
    ["TopMetal1", 2679.76, 1915.18],
    ["TopMetal1", 2755.36, 1915.18],
    ["TopMetal1", 2830.96, 1915.18],
    ["TopMetal1", 2906.56, 1915.18],
]
