# pictures of a finished layout: cells by unit, the clock tree, the global route's congestion
LAYOUT_DIR ?= $(BUILD)/flow
PICTURE_WORK := $(BUILD)/pictures/$(notdir $(LAYOUT_DIR))
PICTURE_DEF := $(LAYOUT_DIR)/eco/results/6_final.def
PICTURE_ROUTE := $(LAYOUT_DIR)/results/5_1_grt.odb
PICTURE_ROUTE_LOG := $(LAYOUT_DIR)/logs/5_1_grt.log
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
PICTURE_DRAW = $(PICTURE_PYTHON) scripts/picture_layout.py --lef $(PICTURE_LEFS) --run $(LAYOUT_DIR)
# a grade with two engines in the solve and root units shows each engine apart
PICTURE_UNIT_FLAGS := $(if $(filter arnica_doa,$(LEVEL)),,--engines)

.PHONY: pictures picture-units picture-clock picture-congestion
pictures: picture-units picture-clock picture-congestion

picture-units: $(PICTURE_DEF)
	$(PICTURE_DRAW) $(PICTURE_UNIT_FLAGS) --def $< --output runs/$(LEVEL)_units.png units

picture-clock: $(PICTURE_DEF)
	$(PICTURE_DRAW) --def $< --output runs/$(LEVEL)_clock_tree.png clock

# The router's database holds the usage and capacity of every gcell, which only the router reads, so it writes them out first.
# The overflow is given as the router's log states it after the last pass, in tracks on gcell edges, and the drawing stops
# unless the database's grid holds the same figure.
picture-congestion: $(PICTURE_ROUTE) $(PICTURE_DEF)
	mkdir -p $(PICTURE_WORK)
	LAYOUT_DB=$< CONGESTION_OUT=$(PICTURE_WORK)/congestion.tsv $(PNR_EXE) -threads $(THREADS) -exit flow/picture_congestion.tcl \
	  > $(PICTURE_WORK)/congestion.log 2>&1 || { tail -20 $(PICTURE_WORK)/congestion.log; exit 1; }
	overflow=$$(python3 tools/route_overflow.py $(PICTURE_ROUTE_LOG)) && \
	$(PICTURE_DRAW) --def $(PICTURE_DEF) --congestion $(PICTURE_WORK)/congestion.tsv --congestion-source $(patsubst $(LAYOUT_DIR)/%,%,$<) \
	  --router-overflow "$$overflow" --output runs/$(LEVEL)_congestion.png congestion

# cells, registers and area of each unit, from one synthesis that keeps the units apart
UNITS_SYNTH_DIR ?= $(BUILD)/synth/units_n$(SLOT_CYCLES)

.PHONY: synth-units
synth-units: $(RTL_FILES) tools/synth_units.tcl constraints/arnica_doa_func.sdc $(CLOCK_GATE_SDC)
	$(call synthesize_units,$(UNITS_SYNTH_DIR),$(SLOT_CYCLES))
	@awk '/^=== /{if (module != "") print module, cells, registers, area; module = $$2; registers = 0} \
	  / cells$$/{cells = $$1; area = $$2} /_dfrbp_|_sdfrbp_/{registers += $$1} \
	  END{print module, cells, registers, area}' $(UNITS_SYNTH_DIR)/synth_cells.txt
