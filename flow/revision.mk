# ECO revision: the result pins on the south edge, on the base's final layout
# REVISION_BASE names the base's final results; its flow folder gives the outline and the synthesized netlist.
REVISION_BASE ?= $(FLOW_DIR)/eco/results
REVISION_FLOW = $(patsubst %/eco/results,%,$(REVISION_BASE))
REVISION_DIR := $(BUILD)/revision
REVISION_BASE_SDC ?= constraints/arnica_doa_func.sdc
REVISION_SDC ?= constraints/arnica_doa_eco_func.sdc
REVISION_RESULTS := $(REVISION_DIR)/results

$(REVISION_SDC): $(REVISION_BASE_SDC) flow/revision_sdc.sh
	flow/revision_sdc.sh $< $@

ORFS_REVISION_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(REVISION_DIR) RESULTS_DIR=$(CURDIR)/$(REVISION_RESULTS) LOG_DIR=$(CURDIR)/$(REVISION_DIR)/logs \
  REPORTS_DIR=$(CURDIR)/$(REVISION_DIR)/reports OBJECTS_DIR=$(CURDIR)/$(REVISION_DIR)/objects \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(REVISION_FLOW)/results/1_2_yosys.v OUTLINE_MK=$(CURDIR)/$(REVISION_FLOW)/outline.mk \
  NUM_CORES=$(THREADS) FLOW_LEVEL=$(LEVEL) $(FLOW_TOOL_VARS)

# The grade's plan keeps its south edge free east of x 1,650 of the core; the base's free edge scales with its core.
REVISION_FREE_X_arnica_doa_s16 := 1650
REVISION_FREE_X := $(REVISION_FREE_X_$(LEVEL))

.PHONY: revision
revision: $(REVISION_SDC)
	BASE_DIR=$(REVISION_BASE) REVISION_DIR=$(REVISION_DIR) PNR_EXE=$(PNR_EXE) ORFS_REVISION_MAKE='$(ORFS_REVISION_MAKE)' \
	  REVISION_THREADS=$(THREADS) REVISION_SDC=$(REVISION_SDC) $(if $(REVISION_FREE_X),REVISION_FREE_X=$(REVISION_FREE_X)) SLOW_LIBS="$(CORNER_LIBS_slow)" FAST_LIBS="$(CORNER_LIBS_fast)" \
	  BUFFER_CELL=sg13g2_buf_4 BUFFER_SPACING=200 HOLD_SLACK_MARGIN=0.05 MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_DIR=$(CURDIR)/flow flow/revision.sh

$(REVISION_RESULTS)/6_final.def $(REVISION_RESULTS)/6_final.v: revision

# clock network, macros, other pins and the count of changed cells against the base
REVISION_CELL_CAP := 1000
REVISION_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAM_NAMES),$(SRAM_LIB_DIR)/lef/$(sram).lef)
# $(call compare_revision,revision_def,report)
define compare_revision
LEFS="$(REVISION_LEFS)" BASE_DEF=$(REVISION_BASE)/6_final.def REVISION_DEF=$(1) REPORT=$(2) CELL_CAP=$(REVISION_CELL_CAP) \
  $(PNR_EXE) -threads $(THREADS) -exit scripts/compare_revision.tcl > $(2).log 2>&1
endef

.PHONY: revision-compare
revision-compare: $(REVISION_RESULTS)/6_final.def
	mkdir -p $(REVISION_DIR)/reports
	@status=0; $(call compare_revision,$<,$(REVISION_DIR)/reports/compare.rpt) || status=$$?; \
	  grep -h '^compare' $(REVISION_DIR)/reports/compare.rpt.log; exit $$status

# four doctored copies of the revision, each of which the comparison must fail
REVISION_NEGATIVE_DIR := $(REVISION_DIR)/negative
# the gated grade's copied bank gates are clock cells too
REVISION_FAULTS := resized removed moved leaf $(if $(GRADE),gate)

.PHONY: revision-compare-negative
revision-compare-negative: $(REVISION_RESULTS)/6_final.def
	mkdir -p $(REVISION_NEGATIVE_DIR)
	LEFS="$(REVISION_LEFS)" DEF_IN=$< OUT_DIR=$(REVISION_NEGATIVE_DIR) $(PNR_EXE) -threads $(THREADS) -exit tests/revision/doctor.tcl \
	  > $(REVISION_NEGATIVE_DIR)/doctor.log 2>&1 || { tail -20 $(REVISION_NEGATIVE_DIR)/doctor.log; exit 1; }
	@failed=0; for fault in $(REVISION_FAULTS); do \
	  if $(call compare_revision,$(REVISION_NEGATIVE_DIR)/$$fault.def,$(REVISION_NEGATIVE_DIR)/$$fault.rpt); then \
	    echo "revision-compare-negative: $$fault passed the comparison"; failed=1; \
	  elif ! grep -q '^compare: FAIL' $(REVISION_NEGATIVE_DIR)/$$fault.rpt.log; then \
	    echo "revision-compare-negative: $$fault ended without a verdict"; tail -5 $(REVISION_NEGATIVE_DIR)/$$fault.rpt.log; failed=1; \
	  else \
	    echo "revision-compare-negative: $$fault fails as it must: $$(grep -h '^difference' $(REVISION_NEGATIVE_DIR)/$$fault.rpt | head -1)"; \
	  fi; \
	done; exit $$failed

# the revision's netlist against the RTL, without the scan outputs, which the RTL ties low
.PHONY: revision-equivalence
revision-equivalence: $(REVISION_RESULTS)/6_final.v
	mkdir -p $(REVISION_DIR)/netlist
	LAYOUT_DB=$(REVISION_RESULTS)/6_final.odb NETLIST_OUT=$(REVISION_DIR)/netlist/6_final.v \
	  $(PNR_EXE) -threads $(THREADS) -exit flow/netlist.tcl > $(REVISION_DIR)/netlist/6_final.log 2>&1 \
	  || { tail -20 $(REVISION_DIR)/netlist/6_final.log; exit 1; }
	@status=0; $(MAKE) --no-print-directory revision-equivalence-proof || status=$$?; \
	  if grep -q '^equivalence_revision ' signoff/pending; then \
	    if [ $$status -eq 0 ]; then echo "revision-equivalence: proved, so the row equivalence_revision must leave signoff/pending"; exit 1; fi; \
	    echo "PENDING revision-equivalence: not proved (exit $$status), open in signoff/pending"; \
	  else \
	    exit $$status; \
	  fi

# an unproved or undecided check fails here; only the caller above may report it as open
.PHONY: revision-equivalence-proof
revision-equivalence-proof:
	$(call netlist_proof,$(REVISION_DIR)/equivalence,$(REVISION_DIR)/netlist/6_final.v)

# two faulty copies of the revision's final netlist, each of which the second step must refuse with a difference on
# the register behind its fault
REVISION_EQUIV_NEGATIVE_DIR := $(REVISION_DIR)/equivalence_negative

.PHONY: revision-equivalence-negative
revision-equivalence-negative: $(REVISION_RESULTS)/6_final.v
	$(call write_netlist,$(REVISION_RESULTS)/6_final.odb,$(REVISION_DIR)/netlist/6_final.v)
	$(call write_netlist,$(FLOW_DIR)/results/1_synth.odb,$(EQUIV_SYNTH))
	rm -rf $(REVISION_EQUIV_NEGATIVE_DIR) && mkdir -p $(REVISION_EQUIV_NEGATIVE_DIR)/netlists
	python3 tests/equivalence/doctor.py $(REVISION_DIR)/netlist/6_final.v $(REVISION_EQUIV_NEGATIVE_DIR)/netlists
	@failed=0; for entry in $(EQUIV_FAULT_REGISTERS); do \
	  fault=$${entry%%:*}; register=$${entry#*:}; \
	  $(MAKE) --no-print-directory equivalence-step STEP_DIR=$(REVISION_EQUIV_NEGATIVE_DIR)/$$fault \
	    STEP_NETLIST=$(REVISION_EQUIV_NEGATIVE_DIR)/netlists/$$fault.v > $(REVISION_EQUIV_NEGATIVE_DIR)/$$fault.log 2>&1; \
	  if result=$$(python3 tools/equivalence_difference.py $(REVISION_EQUIV_NEGATIVE_DIR)/$$fault/equivalence.json "$$register" 2>&1); then \
	    echo "revision-equivalence-negative: $$fault fails as it must: $$result"; \
	  else \
	    echo "revision-equivalence-negative: $$fault did not end with a difference on $$register: $$result"; failed=1; \
	  fi; \
	done; exit $$failed

# insertion delay and skew on the revision's own extraction
.PHONY: revision-clock
revision-clock: $(REVISION_RESULTS)/6_final.def
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=revision CLOCK_DESIGN=$< CLOCK_PARASITICS=$(REVISION_RESULTS)/6_final.spef

# the south-east corner, with the cells that the base lacks and the result nets marked
REVISION_PICTURE := runs/$(LEVEL)_revision_se.png
REVISION_PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: revision-picture
revision-picture: $(REVISION_RESULTS)/6_final.def
	$(REVISION_PICTURE_PYTHON) scripts/revision_picture.py --lef $(REVISION_LEFS) --run $(REVISION_DIR) --def $< \
	  --base-def $(REVISION_BASE)/6_final.def --output $(REVISION_PICTURE)

.PHONY: revision-signoff
revision-signoff: revision
	mkdir -p $(REVISION_DIR)/signoff
	set -o pipefail; signoff run signoff/$(LEVEL)_eco.toml -D base=$(REVISION_FLOW) -j $(THREADS) --out $(REVISION_DIR)/signoff \
	  | tee $(REVISION_DIR)/signoff.log
