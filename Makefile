SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
SLOT_CYCLES ?= 16
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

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
