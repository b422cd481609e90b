# floorplan
# The core is wider than the base's, so the north pins take the gap east of u_sum1, nearer the centre line and the
# clock trunk's end.
export NORTH_PIN_WINDOW = north_east_window
# Every wire between the snapshot and sum bands passes east of the west stack, where both vertical layers
# overflowed at the covariance cells' own density. The placer leaves the channel nearly empty at 30% and at 50% alike,
# and at 30% the cells kept out of it packed the solve engines' matrix selection against its east side.
export WEST_CHANNEL_DENSITY = 50
# u_track's pin edge stood 0.02 um above a gcell line, so global routes into its pins ran over the macro from its west
# end, up to 600 um for a 50 um net. It is raised by whole rows until its pins have 1 um of the gcell below them.
export ROUTING_GCELL = 7.2
export MACRO_PIN_CLEARANCE = 1.0

# placement
# The engines' cores overflowed Metal2 at a target density of 0.60. At 0.55 the placer still read the densest 1% of
# its routes at 1.015 of their target and the solve engines' cores overflowed, so cells swell from 0.9 of it.
export PLACE_DENSITY = 0.55
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
# The twelve clk chains share the grade's 10,678 clk flops.
export SCAN_CHAIN_LIMIT = 890
# Hops between clock subtrees set the base's worst hold, so the stitch keeps each hop within one subtree where it can.
export SCAN_BY_SUBTREE = 1

# clock tree
# Nine in ten flops lie behind the clock gates, so the gates take their own branches from the trunk's end.
export CLOCK_GATES_FROM_TRUNK = 1
# The routed tree read 2.740 ns at u_covariance's flops against 2.7 ns. Its deepest gated trees, u_covariance's and
# u_track's, started with two buf_8 levels at 0.07 to 0.15 ns edges on the placement estimate.
export CLOCK_GATE_TREE_EDGE = 0.07

# repair
# The sign-off found scan_en meeting a gate at the pin, and a scan_en buffer 3% over its capacitance limit.
export BUFFER_SCAN_ENABLE = 1
export CAP_MARGIN = 10
# Hold repair in shift put buf_1 cells on scan_en that reached 336 fF, and the flow's repair_design runs only in func,
# where scan_en is held at 0, so the tree is repaired in shift too.
export SHIFT_REPAIR_DESIGN = 1
# The sign-off read a nand4_1 of the solve engine's matrix selection, driving 400 um at a 1.6 ns edge, 0.22 ns slower
# than the flow's extraction did, so repair keeps every edge within half the library's limit of 2.5 ns.
export SLEW_MARGIN = 50
# The same selection read 0.12 ns short at sign-off where the tree stage had left +0.04 ns on the global routes.
export SETUP_SLACK_MARGIN = 0.35
# The sign-off read hold into u_table's data pins at +0.029 ns where the tree stage had left 0.1 ns on the global
# routes, so hold into the SRAMs is repaired to 0.2 ns.
export SRAM_HOLD_MARGIN = 0.2
# A hop between clock subtrees read 35 to 40 ps less hold at the base's sign-off than on the global routes.
export SCAN_HOLD_MARGIN = 0.15

# register-bank clock gates
# Synthesis gives a bank one gate for each eight flops in bit order. After global placement the flops are dealt out
# to the bank's gates again by location, and each gate takes a leaf's place in the tree.
export CLOCK_GATE_LEAF_SIZE = 8
# A gate drives 33 fF at the typical corner with a 0.15 ns edge, the clock pins' limit there, so a leaf's flops and
# wire stay within 32 fF.
export CLOCK_GATE_LEAF_CAP = 0.032
