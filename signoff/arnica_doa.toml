include = ["signoff/arnica_doa.limits.toml", "signoff/arnica_doa_feeds.toml"]
design = "design.json"

[files]
synth = "build/flow/results/1_2_yosys.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

# static drop from the workload run in functional mode, fed at the top level's straps (arnica_doa_feeds.toml)
[power]
mode = "func"

# the kit's extra rules are left out, as a release of a block over 10,000 cells does
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/arnica_doa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arnica_doa_shift.sdc"]

# scan chains are stitched in the layout; in functional mode the test inputs rest at 0
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement"
