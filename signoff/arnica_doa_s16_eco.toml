include = ["signoff/arnica_doa_s16.limits.toml", "signoff/arnica_doa_s16_feeds.toml"]
design = "design_s16.json"

# the grade's flow folder, and the constraints of each mode
[vars]
base = "build/s16/flow"
func_sdc = "constraints/arnica_doa_eco_func.sdc"
shift_sdc = "constraints/arnica_doa_shift.sdc"

[files]
synth = "$base/results/1_2_yosys.v"
def = "build/s16/revision/results/6_final.def"
gds = "build/s16/revision/results/6_final.gds"

# The revision (flow/revision.tcl) starts from the grade's final layout, moves the 65 result pins to the south edge
# and adds buffer chains on their nets. Fill gives way only where the new buffers stand, which placement does not
# count; scripts/compare_revision.tcl counts it apart and holds the macros, the clock network and the other pins too.
[frozen]
start = "$base/eco/results/6_final.def"
keep = ["ports", "logic", "clock_tree", "outline", "pins", "pin_order", "placement"]
except = ["res_valid", "res_data*"]
reason = "res_valid and res_data move from the east edge to the east end of the south edge (doc/revision.rst, Speed grade)"

# static drop from the workload run in functional mode, fed at the top level's straps (arnica_doa_s16_feeds.toml)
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
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["$shift_sdc"]

# scan chains are stitched in the layout; in functional mode the test inputs rest at 0
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement"

# Registers sit at word addresses and hold at most 16 bits (doc/interface.rst, Registers), so these inputs have no reader
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "apb_paddr[1:0] is ignored at word addresses, and no register or table word has bits above 15 (doc/interface.rst, Registers)"

# Clock domain crossings (doc/interface.rst, APB transfers and Resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.bridge_request", "u_regs.bridge_acknowledge"]
to = ["u_regs.u_request.meta", "u_apb.u_acknowledge.meta"]
reason = "four-phase request and acknowledge of the APB bridge, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.bridge_address", "u_apb.bridge_write", "u_apb.bridge_write_data"]
reason = "held by the pclk side from the rise of bridge_request until the acknowledge falls; the clk side reads them only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bridge_read_data", "u_regs.bridge_error"]
reason = "set by the clk side with the rise of bridge_acknowledge and held until the request falls; the pclk side reads them only once the synchronized acknowledge is high"

# The resets are released through two-flop synchronizers in each clock; in shift mode scan_mode bypasses them
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_reset_clk.meta", "u_reset_clk.release_n", "u_reset_pclk.meta", "u_reset_pclk.release_n", "u_preset_pclk.meta", "u_preset_pclk.release_n"]
modes = ["func"]
reason = "each reset is asserted at once and released through a two-flop synchronizer of its own clock, and rst_n through one of pclk too, whose output the pclk side synchronizes again as a level"

# In shift mode scan_mode takes both reset pins past their synchronizers to the flops' asynchronous resets
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "while the chains shift, scan_mode takes rst_n and presetn past the synchronizers to every flop's asynchronous reset, and the tester holds both inactive (doc/interface.rst, Test modes), so no reset edge meets a shift clock"
