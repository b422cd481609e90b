# floorplan
# The core is wider than the base's, so the north pins take the gap east of u_sum1, nearer the centre line and the
# clock trunk's end.
export NORTH_PIN_WINDOW = north_east_window
# Wires between the bands and between the units above and below u_track overflowed in the die's 20 um margin beside
# the macros at the core's edge, so u_snap2, u_sum2 and u_track stand 40 um off it.
export MACRO_EDGE_CHANNEL = 40
# Every wire between the snapshot and sum bands passes east of the west stack, where both vertical layers
# overflowed at the covariance cells' own density.
export WEST_CHANNEL_DENSITY = 30

# placement
# The engines' cores overflowed Metal2 at a target density of 0.60. At 0.55 the placer still read the densest 1% of
# its routes at 1.015 of their target and the solve engines' cores overflowed, so cells swell from 0.9 of it.
export PLACE_DENSITY = 0.55
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
# The placer judged its routes on the whole of each layer, where the router holds back most of Metal2 for pin access,
# so the solve engines' matrix selection stayed over; the router's adjustments are set before placement.
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/fastroute.tcl
# The twelve clk chains share the grade's 10,678 clk flops.
export SCAN_CHAIN_LIMIT = 890
# Hops between clock subtrees set the base's worst hold, so the stitch keeps each hop within one subtree where it can.
export SCAN_BY_SUBTREE = 1

# clock tree and repair
export SCAN_HOLD_MARGIN = 0.15
# Nine in ten flops lie behind the clock gates, so the gates take their own branches from the trunk's end.
export CLOCK_GATES_FROM_TRUNK = 1
