export DESIGN_NAME = arnica_doa
export DESIGN_NICKNAME = arnica_doa
export PLATFORM = ihp-sg13g2
export DESIGN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(DESIGN_DIR)/..)

# synthesized netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/n16/arnica_doa.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/arnica_doa_func.sdc
export FLOW_SDC = $(SDC_FILE)

# sram views, slow and fast corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast
# the pin script stands in the footprint hook, which must not pull in the pad views
export LOAD_ADDITIONAL_FILES = 0

# floorplan
OUTLINE_MK ?= $(PROJECT_DIR)/build/flow/outline.mk
-include $(OUTLINE_MK)
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 40 40
export TAPCELL_TCL = $(DESIGN_DIR)/tapcell.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export MAKE_TRACKS = $(DESIGN_DIR)/tracks.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2

# clock tree: an own trunk to the quadrant taps, trees below them, srams hung early
# The hook builds the tree, so the flow's own call only keeps it.
export PRE_CTS_TCL = $(DESIGN_DIR)/clock_tree.tcl
export CTS_ARGS = -keep_tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl
export SRAM_CLOCK_LEAD = 0.35
# routed wires moved the sram clock pins up to 0.1 ns against the flops, so the tree keeps them 0.1 ns inside the 0.5 ns skew budget
export CLOCK_SKEW_WINDOW = 0.4
# the window is measured on global routes, but the flow drops the routing layers at this stage
export CLOCK_ROUTING_LAYERS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

# timing repair, func and then shift hold with both modes timed
# Hold is repaired with 0.08 ns in hand, so that about 0.05 ns is left at the fast corner after routing.
export SHIFT_SDC = $(PROJECT_DIR)/constraints/arnica_doa_shift.sdc
export HOLD_SLACK_MARGIN = 0.08
# setup is repaired to 0.1 ns on the global routes, since routing and extraction took about 0.37 ns off the tree stage's figure
export SETUP_SLACK_MARGIN = 0.1

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(DESIGN_DIR)/fastroute.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export PRE_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/fill.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# a speed grade's own settings
-include $(DESIGN_DIR)/$(FLOW_LEVEL).mk
