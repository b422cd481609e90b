SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
SLOT_CYCLES ?= 24
# design.json's files, then any unit file in rtl/ that it does not list yet
RTL_FILES := $(shell python3 -c 'import json, glob; f = json.load(open("design.json"))["files"]; print(" ".join(f + sorted(set(glob.glob("rtl/*.sv")) - set(f))))')

include tools/tools.mk
-include tb/bench.mk

.PHONY: help
help:
	@echo "make synth          synthesize the block at SLOT_CYCLES=$(SLOT_CYCLES)"
	@echo "make slot-sweep     synthesize at SLOT_CYCLES 12, 16 and 24 and count the cells"

# synthesis
SYNTH_DIR := $(BUILD)/synth/n$(SLOT_CYCLES)
SYNTH_NETLIST := $(SYNTH_DIR)/arnica_doa.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SCRIPT) constraints/arnica_doa_func.sdc
	$(call synthesize,$(SYNTH_DIR),$(SLOT_CYCLES))

.PHONY: slot-sweep
slot-sweep:
	for n in 12 16 24; do $(MAKE) --no-print-directory synth SLOT_CYCLES=$$n || exit 1; done
	for n in 12 16 24; do printf "SLOT_CYCLES=%s " $$n; head -3 $(BUILD)/synth/n$$n/synth_results.txt | tail -2 | tr '\n' ' '; echo; done

# layout
FLOW_DIR ?= $(BUILD)/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_THREADS := 8
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_DIR) RESULTS_DIR=$(CURDIR)/$(FLOW_DIR)/results LOG_DIR=$(CURDIR)/$(FLOW_DIR)/logs \
  REPORTS_DIR=$(CURDIR)/$(FLOW_DIR)/reports OBJECTS_DIR=$(CURDIR)/$(FLOW_DIR)/objects \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(FLOW_NETLIST) OUTLINE_MK=$(CURDIR)/$(FLOW_DIR)/outline.mk \
  NUM_CORES=$(FLOW_THREADS) $(FLOW_TOOL_VARS)
RUN_STAGES = FLOW_DIR=$(FLOW_DIR) NETLIST=$(FLOW_NETLIST) PNR_EXE=$(PNR_EXE) ORFS_MAKE='$(ORFS_MAKE)' flow/run.sh

.PHONY: floorplan place-gp place
floorplan: $(FLOW_NETLIST)
	$(RUN_STAGES) floorplan

place-gp: $(FLOW_NETLIST)
	$(RUN_STAGES) place_gp

place: $(FLOW_NETLIST)
	$(RUN_STAGES) place_dp

# equivalence of the placed netlist to the RTL
EQUIV_STAGE ?= 3_3_place_gp
EQUIV_DIR := $(BUILD)/equivalence

.PHONY: equivalence
equivalence:
	mkdir -p $(FLOW_DIR)/netlist
	LAYOUT_DB=$(FLOW_DIR)/results/$(EQUIV_STAGE).odb NETLIST_OUT=$(FLOW_DIR)/netlist/$(EQUIV_STAGE).v \
	  $(PNR_EXE) -exit flow/netlist.tcl > $(FLOW_DIR)/netlist/$(EQUIV_STAGE).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/netlist/$(EQUIV_STAGE).log; exit 1; }
	$(call equivalence,$(EQUIV_DIR),$(FLOW_DIR)/netlist/$(EQUIV_STAGE).v,$(SYNTH_DIR)/stages,$(SLOT_CYCLES))

# early sign-off of the constraints on the placed design
EARLY_STAGE ?= 3_3_place_gp

.PHONY: early
early:
	LAYOUT_DB=$(FLOW_DIR)/results/$(EARLY_STAGE).odb DEF_OUT=$(FLOW_DIR)/results/$(EARLY_STAGE).def \
	  $(PNR_EXE) -exit flow/def.tcl > $(FLOW_DIR)/results/$(EARLY_STAGE).def.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/results/$(EARLY_STAGE).def.log; exit 1; }
	signoff run signoff/arnica_doa.toml -j $(FLOW_THREADS) --early $(FLOW_DIR)/results/$(EARLY_STAGE).def --out $(BUILD)/signoff/early

# floorplan and scan targets
CHECK_STAGE_DB ?= 3_place

.PHONY: check-floorplan
check-floorplan:
	CHECK_STAGE=floorplan LAYOUT_DB=$(FLOW_DIR)/results/2_1_floorplan.odb FLOW_CONFIG=flow/config.mk $(PNR_EXE) -exit scripts/check_floorplan.tcl
	CHECK_STAGE=placed LAYOUT_DB=$(FLOW_DIR)/results/$(CHECK_STAGE_DB).odb FLOW_CONFIG=flow/config.mk $(PNR_EXE) -exit scripts/check_floorplan.tcl

# continuous integration
.PHONY: bench-signoff ci
bench-signoff:
	signoff run signoff/arnica_doa.toml -j $(FLOW_THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench

ci: bench-signoff
	$(MAKE) --no-print-directory place-gp
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE_DB=3_3_place_gp

# layout picture of the placed design
PICTURE := runs/arnica_doa_placed.png

.PHONY: picture
picture:
	test -f $(FLOW_DIR)/results/3_place.def -a $(FLOW_DIR)/results/3_place.def -nt $(FLOW_DIR)/results/3_place.odb || LAYOUT_DB=$(FLOW_DIR)/results/3_place.odb DEF_OUT=$(FLOW_DIR)/results/3_place.def \
	  $(PNR_EXE) -exit flow/def.tcl > $(FLOW_DIR)/results/3_place.def.log 2>&1
	DEF_IN=$(FLOW_DIR)/results/3_place.def PICTURE_OUT=$(PICTURE) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl
