SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
SLOT_CYCLES ?= 24
# every tool takes its thread count from here, and CI pins it at 4
THREADS ?= 8
# design.json's files, then any unit file in rtl/ that it does not list yet
RTL_FILES := $(shell python3 -c 'import json, glob; f = json.load(open("design.json"))["files"]; print(" ".join(f + sorted(set(glob.glob("rtl/*.sv")) - set(f))))')

include tools/tools.mk
-include tb/bench.mk
-include tests/checks.mk

.PHONY: help
help:
	@echo "make synth          synthesize the block at SLOT_CYCLES=$(SLOT_CYCLES)"
	@echo "make slot-sweep     synthesize at SLOT_CYCLES 12, 16 and 24 and count the cells"
	@echo "make place-gp       run the flow through global placement and scan stitching, and check the result"
	@echo "make equivalence    prove the netlist after global placement equal to the RTL"
	@echo "make equivalence-final    prove the base's final routed netlist equal to the RTL"
	@echo "make equivalence-negative show the proof failing on two faulty copies of the placed netlist"
	@echo "make ci             run every check of CI on 4 threads and time each step"
	@echo "make revision       build the ECO revision with the result pins on the south edge from the base's final layout"
	@echo "make views          write the hand-off views of the base and the revision under build/views"
	@echo "make pictures       draw the cells by unit, the clock tree and the congestion map of the final layout"
	@echo "make signoff        rebuild both revisions, sign each off with a record, and run every own check"
	@echo "make release        apply the release bars to both sign-off configurations"

# synthesis
SYNTH_DIR := $(BUILD)/synth/n$(SLOT_CYCLES)
SYNTH_NETLIST := $(SYNTH_DIR)/arnica_doa.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SCRIPT) flow/set_flops.py constraints/arnica_doa_func.sdc
	$(call synthesize,$(SYNTH_DIR),$(SLOT_CYCLES))

.PHONY: slot-sweep
slot-sweep:
	for n in 12 16 24; do $(MAKE) --no-print-directory synth SLOT_CYCLES=$$n || exit 1; done
	for n in 12 16 24; do printf "SLOT_CYCLES=%s " $$n; head -3 $(BUILD)/synth/n$$n/synth_results.txt | tail -2 | tr '\n' ' '; echo; done

# layout
FLOW_DIR ?= $(BUILD)/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_THREADS := $(THREADS)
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
	$(call check_placed,$(FLOW_DIR)/results/3_3_place_gp.odb,constraints/arnica_doa_func.sdc,$(FLOW_DIR)/logs/3_3_place_gp.check)

place: $(FLOW_NETLIST)
	$(RUN_STAGES) place_dp

# equivalence of the placed netlist to the RTL
# The layout is brought up to date first, so that the netlist and the reference come from the same RTL.
EQUIV_STAGE ?= 3_3_place_gp
EQUIV_DIR := $(BUILD)/equivalence
EQUIV_NETLIST = $(FLOW_DIR)/netlist/$(EQUIV_STAGE).v

.PHONY: equivalence
equivalence: place-gp
	mkdir -p $(FLOW_DIR)/netlist
	LAYOUT_DB=$(FLOW_DIR)/results/$(EQUIV_STAGE).odb NETLIST_OUT=$(FLOW_DIR)/netlist/$(EQUIV_STAGE).v \
	  $(PNR_EXE) -threads $(THREADS) -exit flow/netlist.tcl > $(FLOW_DIR)/netlist/$(EQUIV_STAGE).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/netlist/$(EQUIV_STAGE).log; exit 1; }
	@status=0; $(MAKE) --no-print-directory equivalence-proof || status=$$?; \
	  if grep -q '^equivalence_placed ' signoff/pending; then \
	    if [ $$status -eq 0 ]; then echo "equivalence: proved, so the row equivalence_placed must leave signoff/pending"; exit 1; fi; \
	    echo "PENDING equivalence: not proved (exit $$status), open in signoff/pending"; \
	  else \
	    exit $$status; \
	  fi

# an unproved or undecided check fails here; only the caller above may report it as open
.PHONY: equivalence-proof
equivalence-proof:
	$(call equivalence,$(EQUIV_DIR),$(EQUIV_NETLIST),$(SYNTH_DIR)/stages,$(SLOT_CYCLES))

# the base's final routed netlist, the one handed over, by the same recipe
.PHONY: equivalence-final equivalence-final-proof
equivalence-final:
	mkdir -p $(FLOW_DIR)/netlist
	LAYOUT_DB=$(FLOW_DIR)/eco/results/6_final.odb NETLIST_OUT=$(FLOW_DIR)/netlist/6_final.v \
	  $(PNR_EXE) -threads $(THREADS) -exit flow/netlist.tcl > $(FLOW_DIR)/netlist/6_final.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/netlist/6_final.log; exit 1; }
	@status=0; $(MAKE) --no-print-directory equivalence-final-proof || status=$$?; \
	  if grep -q '^equivalence_final ' signoff/pending; then \
	    if [ $$status -eq 0 ]; then echo "equivalence-final: proved, so the row equivalence_final must leave signoff/pending"; exit 1; fi; \
	    echo "PENDING equivalence-final: not proved (exit $$status), open in signoff/pending"; \
	  else \
	    exit $$status; \
	  fi

equivalence-final-proof:
	$(call equivalence,$(BUILD)/equivalence_final,$(FLOW_DIR)/netlist/6_final.v,$(SYNTH_DIR)/stages,$(SLOT_CYCLES))

# two faulty copies of the placed netlist, each of which must end with a difference
EQUIV_NEGATIVE_DIR := $(BUILD)/equivalence_negative
EQUIV_FAULT_REGISTERS := gate:g_lane[1].operand_q[5] inverter:u_engine.phase[0]

.PHONY: equivalence-negative
equivalence-negative:
	rm -rf $(EQUIV_NEGATIVE_DIR) && mkdir -p $(EQUIV_NEGATIVE_DIR)/netlists
	python3 tests/equivalence/doctor.py $(FLOW_DIR)/netlist/$(EQUIV_STAGE).v $(EQUIV_NEGATIVE_DIR)/netlists
	@failed=0; for entry in $(EQUIV_FAULT_REGISTERS); do \
	  fault=$${entry%%:*}; register=$${entry#*:}; \
	  $(MAKE) --no-print-directory equivalence-proof EQUIV_DIR=$(EQUIV_NEGATIVE_DIR)/$$fault \
	    EQUIV_NETLIST=$(EQUIV_NEGATIVE_DIR)/netlists/$$fault.v > $(EQUIV_NEGATIVE_DIR)/$$fault.log 2>&1; \
	  if result=$$(python3 tools/equivalence_difference.py $(EQUIV_NEGATIVE_DIR)/$$fault/equivalence.json "$$register" 2>&1); then \
	    echo "equivalence-negative: $$fault fails as it must: $$result"; \
	  else \
	    echo "equivalence-negative: $$fault did not end with a difference on $$register: $$result"; failed=1; \
	  fi; \
	done; exit $$failed

# early sign-off of the constraints on the placed design
EARLY_STAGE ?= 3_3_place_gp

.PHONY: early
early:
	LAYOUT_DB=$(FLOW_DIR)/results/$(EARLY_STAGE).odb DEF_OUT=$(FLOW_DIR)/results/$(EARLY_STAGE).def \
	  $(PNR_EXE) -threads $(THREADS) -exit flow/def.tcl > $(FLOW_DIR)/results/$(EARLY_STAGE).def.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/results/$(EARLY_STAGE).def.log; exit 1; }
	$(call signoff_run,--early $(FLOW_DIR)/results/$(EARLY_STAGE).def,$(BUILD)/signoff/early)

# floorplan and scan targets
CHECK_STAGE_DB ?= 3_place

.PHONY: check-floorplan
check-floorplan:
	CHECK_STAGE=floorplan LAYOUT_DB=$(FLOW_DIR)/results/2_1_floorplan.odb FLOW_CONFIG=flow/config.mk $(PNR_EXE) -threads $(THREADS) -exit scripts/check_floorplan.tcl
	CHECK_STAGE=placed LAYOUT_DB=$(FLOW_DIR)/results/$(CHECK_STAGE_DB).odb FLOW_CONFIG=flow/config.mk $(PNR_EXE) -threads $(THREADS) -exit scripts/check_floorplan.tcl

# sign-off runs pass on exit 0 with a partial or open verdict
define signoff_run
mkdir -p $(2)
set -o pipefail; signoff run signoff/arnica_doa.toml -j $(THREADS) $(1) --out $(2) | tee $(2).log
tail -1 $(2).log | grep -Eq '^SIGNOFF (PARTIAL|OPEN) '
endef

# continuous integration
comma := ,
CI_STEPS := bench-signoff bench xcheck synth place-gp equivalence early place check-floorplan

.PHONY: bench-signoff ci
bench-signoff:
	$(call signoff_run,--only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,$(BUILD)/signoff/bench)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step THREADS=4; then \
	    result=passed; passed=$$((passed + 1)); \
	  else \
	    result=FAILED; failed=$$((failed + 1)); \
	  fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# layout picture of the placed design
PICTURE := runs/arnica_doa_placed.png

.PHONY: picture
picture:
	test -f $(FLOW_DIR)/results/3_place.def -a $(FLOW_DIR)/results/3_place.def -nt $(FLOW_DIR)/results/3_place.odb || LAYOUT_DB=$(FLOW_DIR)/results/3_place.odb DEF_OUT=$(FLOW_DIR)/results/3_place.def \
	  $(PNR_EXE) -threads $(THREADS) -exit flow/def.tcl > $(FLOW_DIR)/results/3_place.def.log 2>&1
	DEF_IN=$(FLOW_DIR)/results/3_place.def PICTURE_OUT=$(PICTURE) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl
-include flow/backend.mk
include flow/revision.mk
include flow/views.mk
include flow/pictures.mk
include flow/signoff.mk
