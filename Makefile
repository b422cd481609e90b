SHELL := /bin/bash
.DEFAULT_GOAL := help

# The grade picks the design file, and with it the RTL's defines and the slot length. The base (GRADE empty,
# SLOT_CYCLES 24) builds under build/, the speed grade arnica_doa_s16 (GRADE=s16) under build/s16/.
GRADE ?=
ifeq ($(GRADE),)
LEVEL := arnica_doa
DESIGN_JSON := design.json
BUILD := build
SLOT_CYCLES ?= 24
else
LEVEL := arnica_doa_$(GRADE)
DESIGN_JSON := design_$(GRADE).json
BUILD := build/$(GRADE)
SLOT_CYCLES := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["defines"]["DOA_SLOT_CYCLES"])')
endif
RTL_DEFINES := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")).get("defines") or {}; print(" ".join(f"{k}={v}" for k, v in d.items()))')
# every tool takes its thread count from here, and CI pins it at 4
THREADS ?= 8
# the design file's files, then any unit file in rtl/ that it does not list yet
RTL_FILES := $(shell python3 -c 'import json, glob; f = json.load(open("$(DESIGN_JSON)"))["files"]; print(" ".join(f + sorted(set(glob.glob("rtl/*.sv")) - set(f))))')

include tools/tools.mk
-include tb/bench.mk
-include tests/checks.mk

.PHONY: help
help:
	@echo "make synth          synthesize the block at SLOT_CYCLES=$(SLOT_CYCLES)"
	@echo "make slot-sweep     synthesize at SLOT_CYCLES 12, 16 and 24 and count the cells"
	@echo "make size-record    count cells and registers by unit and engines by instance (GRADE=s16 for the speed grade)"
	@echo "make place-gp       run the flow through global placement and scan stitching, and check the result"
	@echo "make equivalence    prove the netlist after global placement equal to the RTL"
	@echo "make equivalence-final    prove the base's final routed netlist equal to the RTL"
	@echo "make equivalence-negative show the proof failing on two faulty copies of the placed netlist"
	@echo "make ci             run every check of CI on 4 threads and time each step"
	@echo "make revision       build the ECO revision with the result pins on the south edge from the final layout (GRADE=s16: the grade's)"
	@echo "make views          write the hand-off views of the layout and its revision under build/views (GRADE=s16: build/s16/views)"
	@echo "make views-check-negative show the views' LEF and Liberty checks failing on faulty copies"
	@echo "make clock-report   clock insertion delay and skew of the routed final layout (CLOCK_STAGE=4_cts: the tree stage)"
	@echo "make pictures       draw the cells by unit, the clock tree and the congestion map of the final layout"
	@echo "make signoff        rebuild both grades and their ECO revisions, sign the four off one at a time with a record, and run every own check"
	@echo "make release        apply the release bars to the four sign-off configurations"

# synthesis
SYNTH_DIR := $(BUILD)/synth/n$(SLOT_CYCLES)
SYNTH_NETLIST := $(SYNTH_DIR)/arnica_doa.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SCRIPT) flow/set_flops.py tools/kept_modules.py constraints/arnica_doa_func.sdc $(CLOCK_GATE_SDC)
	$(call synthesize,$(SYNTH_DIR),$(SLOT_CYCLES))

.PHONY: slot-sweep
slot-sweep:
	for n in 12 16 24; do $(MAKE) --no-print-directory synth SLOT_CYCLES=$$n || exit 1; done
	for n in 12 16 24; do printf "SLOT_CYCLES=%s " $$n; head -3 $(BUILD)/synth/n$$n/synth_results.txt | tail -2 | tr '\n' ' '; echo; done

# worst setup slack between the solve engines, the root engines and the angle unit on a placed database
HANDOFF_STAGE ?= 3_place

.PHONY: handoff-report
handoff-report:
	LAYOUT_DB=$(FLOW_DIR)/results/$(HANDOFF_STAGE).odb LAYOUT_SDC=constraints/arnica_doa_func.sdc \
	  $(PNR_EXE) -threads $(THREADS) -exit scripts/handoff_report.tcl 2>&1 | grep -E 'slack|no cells|no timed|^wns|^tns'

# cells and registers by unit, engines by instance
.PHONY: size-record
size-record: synth synth-units
	python3 scripts/size_record.py $(BUILD)/synth/units_n$(SLOT_CYCLES)/synth_cells.txt $(SYNTH_NETLIST)

# layout
FLOW_DIR ?= $(BUILD)/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_THREADS := $(THREADS)
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_DIR) RESULTS_DIR=$(CURDIR)/$(FLOW_DIR)/results LOG_DIR=$(CURDIR)/$(FLOW_DIR)/logs \
  REPORTS_DIR=$(CURDIR)/$(FLOW_DIR)/reports OBJECTS_DIR=$(CURDIR)/$(FLOW_DIR)/objects \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(FLOW_NETLIST) OUTLINE_MK=$(CURDIR)/$(FLOW_DIR)/outline.mk \
  NUM_CORES=$(FLOW_THREADS) FLOW_LEVEL=$(LEVEL) $(FLOW_TOOL_VARS)
# a grade's own flow settings, read after the base's
LEVEL_CONFIG := $(wildcard flow/$(LEVEL).mk)
RUN_STAGES = FLOW_DIR=$(FLOW_DIR) NETLIST=$(FLOW_NETLIST) PNR_EXE=$(PNR_EXE) FLOW_LEVEL=$(LEVEL) LEVEL_CONFIG='$(LEVEL_CONFIG)' \
  ORFS_MAKE='$(ORFS_MAKE)' flow/run.sh

.PHONY: floorplan place-gp place
floorplan: $(FLOW_NETLIST)
	$(RUN_STAGES) floorplan

place-gp: $(FLOW_NETLIST)
	$(RUN_STAGES) place_gp
	$(call check_placed,$(FLOW_DIR)/results/3_3_place_gp.odb,constraints/arnica_doa_func.sdc,$(FLOW_DIR)/logs/3_3_place_gp.check)

place: $(FLOW_NETLIST)
	$(RUN_STAGES) place_dp

# equivalence to the RTL, in two steps
# The RTL is proved equal to the synthesized netlist once for each synthesis, and each later netlist to the
# synthesized one. A netlist counts as proved only with both steps, on the same synthesized netlist.
EQUIV_STAGE ?= 3_3_place_gp
EQUIV_RTL_DIR := $(BUILD)/equivalence_rtl
EQUIV_SYNTH = $(FLOW_DIR)/netlist/1_synth.v

# $(call write_netlist,layout_db,netlist): a saved stage's netlist without the scan outputs
define write_netlist
mkdir -p $(dir $(2))
LAYOUT_DB=$(1) NETLIST_OUT=$(2) $(PNR_EXE) -threads $(THREADS) -exit flow/netlist.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# $(call proved_or_pending,label,row,proof target): an open row turns a failed proof into PENDING, and a proof removes it
define proved_or_pending
@status=0; $(MAKE) --no-print-directory $(3) || status=$$?; \
  if grep -q '^$(2) ' signoff/pending; then \
    if [ $$status -eq 0 ]; then echo "$(1): proved, so the row $(2) must leave signoff/pending"; exit 1; fi; \
    echo "PENDING $(1): not proved (exit $$status), open in signoff/pending"; \
  else \
    exit $$status; \
  fi
endef

# The first step is long, so its verdict is kept with the checksums of what it read and reused while they hold.
.PHONY: equivalence-rtl equivalence-rtl-proof equivalence-rtl-run equivalence-step
equivalence-rtl:
	$(call proved_or_pending,equivalence-rtl,equivalence_rtl,equivalence-rtl-proof)

equivalence-rtl-proof:
	$(call write_netlist,$(FLOW_DIR)/results/1_synth.odb,$(EQUIV_SYNTH))
	@key=$$(cat $(EQUIV_SYNTH) $(SYNTH_DIR)/arnica_doa_hier.v $(EQUIV_GATE_RECORD) $(RTL_FILES) tools/tools.mk tools/register_pairing.py tools/kept_modules.py | sha256sum | cut -c1-16); \
	  if [ -f $(EQUIV_RTL_DIR)/verdict ] && [ "$$(cut -d' ' -f1 $(EQUIV_RTL_DIR)/verdict)" = "$$key" ]; then \
	    echo "equivalence-rtl: kept verdict for these inputs: $$(cut -d' ' -f2- $(EQUIV_RTL_DIR)/verdict)"; \
	    [ "$$(cut -d' ' -f2 $(EQUIV_RTL_DIR)/verdict)" = 0 ]; exit $$?; \
	  fi; \
	  status=0; $(MAKE) --no-print-directory equivalence-rtl-run || status=$$?; \
	  echo "$$key $$status block $$(grep -h 'Verdict' $(EQUIV_RTL_DIR)/eqcheck.out | sed 's/.*Verdict: //' | cut -c1-100);$(if $(EQUIV_GATE_RECORD), gates $$(cut -c1-40 $(EQUIV_RTL_DIR)/gates/verdict 2>/dev/null);) modules $$(tail -n +2 $(EQUIV_RTL_DIR)/modules.tsv 2>/dev/null | awk -F'\t' '$$4 == 0' | wc -l) of $$(tail -n +2 $(EQUIV_RTL_DIR)/modules.tsv 2>/dev/null | wc -l) proved" > $(EQUIV_RTL_DIR)/verdict; \
	  exit $$status

equivalence-rtl-run:
	$(call equivalence,$(EQUIV_RTL_DIR),$(SYNTH_DIR)/arnica_doa_hier.v,$(SYNTH_DIR)/stages,$(SLOT_CYCLES),$(EQUIV_SYNTH))

equivalence-step:
	$(call equivalence_step,$(STEP_DIR),$(EQUIV_SYNTH),$(STEP_NETLIST))

# $(call netlist_proof,work_dir,netlist): both steps; the second runs even when the first is open, for its own figure
netlist_proof = @status=0; $(MAKE) --no-print-directory equivalence-rtl-proof || status=$$?; \
  step=0; $(MAKE) --no-print-directory equivalence-step STEP_DIR=$(1) STEP_NETLIST=$(2) || step=$$?; \
  echo "equivalence: RTL to the synthesized netlist exit $$status, the synthesized netlist to $(2) exit $$step"; \
  [ $$status -eq 0 ] && [ $$step -eq 0 ]

# the placed netlist, in CI
# The layout is brought up to date first, so that the netlists and the reference come from the same RTL.
EQUIV_DIR := $(BUILD)/equivalence
EQUIV_NETLIST = $(FLOW_DIR)/netlist/$(EQUIV_STAGE).v

.PHONY: equivalence equivalence-proof
equivalence: place-gp
	$(call proved_or_pending,equivalence,equivalence_placed,equivalence-proof)

equivalence-proof:
	$(call write_netlist,$(FLOW_DIR)/results/$(EQUIV_STAGE).odb,$(EQUIV_NETLIST))
	$(call netlist_proof,$(EQUIV_DIR),$(EQUIV_NETLIST))

# the base's final routed netlist, the one handed over
.PHONY: equivalence-final equivalence-final-proof
equivalence-final:
	$(call proved_or_pending,equivalence-final,equivalence_final,equivalence-final-proof)

equivalence-final-proof:
	$(call write_netlist,$(FLOW_DIR)/eco/results/6_final.odb,$(FLOW_DIR)/netlist/6_final.v)
	$(call netlist_proof,$(BUILD)/equivalence_final,$(FLOW_DIR)/netlist/6_final.v)

# two faulty copies of the placed netlist, each of which must end with a difference on the register behind its fault
EQUIV_NEGATIVE_DIR := $(BUILD)/equivalence_negative
EQUIV_FAULT_REGISTERS := gate:g_lane[1].operand_q[5] inverter:u_engine.phase[0]

.PHONY: equivalence-negative
equivalence-negative:
	$(call write_netlist,$(FLOW_DIR)/results/1_synth.odb,$(EQUIV_SYNTH))
	rm -rf $(EQUIV_NEGATIVE_DIR) && mkdir -p $(EQUIV_NEGATIVE_DIR)/netlists
	python3 tests/equivalence/doctor.py $(EQUIV_NETLIST) $(EQUIV_NEGATIVE_DIR)/netlists
	@failed=0; for entry in $(EQUIV_FAULT_REGISTERS); do \
	  fault=$${entry%%:*}; register=$${entry#*:}; \
	  $(MAKE) --no-print-directory equivalence-step STEP_DIR=$(EQUIV_NEGATIVE_DIR)/$$fault \
	    STEP_NETLIST=$(EQUIV_NEGATIVE_DIR)/netlists/$$fault.v > $(EQUIV_NEGATIVE_DIR)/$$fault.log 2>&1; \
	  if result=$$(python3 tools/equivalence_difference.py $(EQUIV_NEGATIVE_DIR)/$$fault/equivalence.json "$$register" 2>&1); then \
	    echo "equivalence-negative: $$fault fails as it must: $$result"; \
	  else \
	    echo "equivalence-negative: $$fault did not end with a difference on $$register: $$result"; failed=1; \
	  fi; \
	done; exit $$failed

# the speed grade's register-bank gates: one that opens on the inverse of its enable must end with a difference on a
# register behind it, in the placed netlist against the synthesized one and in the block's gate hop
EQUIV_GATE_REGISTER := u_root.g_engine[0].u_engine.g_lane[1].operand_q[5]

.PHONY: equivalence-gate-negative
equivalence-gate-negative:
	@[ -f $(EQUIV_RTL_DIR)/gates/job.yaml ] || { echo "equivalence-gate-negative: no gate hop in $(EQUIV_RTL_DIR); run make equivalence-rtl"; exit 1; }
	$(call write_netlist,$(FLOW_DIR)/results/1_synth.odb,$(EQUIV_SYNTH))
	$(call write_netlist,$(FLOW_DIR)/results/$(EQUIV_STAGE).odb,$(EQUIV_NETLIST))
	rm -rf $(EQUIV_NEGATIVE_DIR)/gate_enable $(EQUIV_NEGATIVE_DIR)/gate_block && mkdir -p $(EQUIV_NEGATIVE_DIR)/netlists $(EQUIV_NEGATIVE_DIR)/gate_block
	python3 tests/equivalence/doctor_gate.py $(EQUIV_NETLIST) $(EQUIV_NEGATIVE_DIR)/netlists '$(EQUIV_GATE_REGISTER)'
	cp -r $(EQUIV_RTL_DIR)/gates/inputs $(EQUIV_RTL_DIR)/gates/job.yaml $(EQUIV_NEGATIVE_DIR)/gate_block/
	python3 tests/equivalence/doctor_gate.py $(EQUIV_RTL_DIR)/parts/block.v $(EQUIV_NEGATIVE_DIR)/gate_block/inputs '$(EQUIV_GATE_REGISTER)'
	mv $(EQUIV_NEGATIVE_DIR)/gate_block/inputs/gate_enable.v $(EQUIV_NEGATIVE_DIR)/gate_block/inputs/netlist.v
	@failed=0; \
	$(MAKE) --no-print-directory equivalence-step STEP_DIR=$(EQUIV_NEGATIVE_DIR)/gate_enable \
	  STEP_NETLIST=$(EQUIV_NEGATIVE_DIR)/netlists/gate_enable.v > $(EQUIV_NEGATIVE_DIR)/gate_enable.log 2>&1; \
	($(call equivalence_job,$(EQUIV_NEGATIVE_DIR)/gate_block)); \
	for fault in gate_enable gate_block; do \
	  if result=$$(python3 tools/equivalence_difference.py $(EQUIV_NEGATIVE_DIR)/$$fault/equivalence.json '$(EQUIV_GATE_REGISTER)' 2>&1); then \
	    echo "equivalence-gate-negative: $$fault fails as it must: $$result"; \
	  else \
	    echo "equivalence-gate-negative: $$fault did not end with a difference on $(EQUIV_GATE_REGISTER): $$result"; failed=1; \
	  fi; \
	done; exit $$failed

# the proof in parts on two faulty copies: a gate of the kept complex multiplier for the module's proof, and two
# pins of one box swapped for the block's proof; each must end with a difference
.PHONY: equivalence-parts-negative
equivalence-parts-negative:
	@[ -f $(EQUIV_RTL_DIR)/parts/block.v ] || { echo "equivalence-parts-negative: no parts in $(EQUIV_RTL_DIR); run make equivalence-rtl"; exit 1; }
	rm -rf $(EQUIV_NEGATIVE_DIR)/parts && mkdir -p $(EQUIV_NEGATIVE_DIR)/parts/netlists
	python3 tests/equivalence/doctor_parts.py $(EQUIV_RTL_DIR)/parts $(EQUIV_NEGATIVE_DIR)/parts/netlists
	@failed=0; \
	$(MAKE) --no-print-directory module-proof PROOF_DIR=$(EQUIV_NEGATIVE_DIR)/parts/module PROOF_MODULE=doa_cmul \
	  PROOF_NETLIST=$(EQUIV_NEGATIVE_DIR)/parts/netlists/module.v > $(EQUIV_NEGATIVE_DIR)/parts/module.log 2>&1; \
	if result=$$(python3 tools/equivalence_difference.py $(EQUIV_NEGATIVE_DIR)/parts/module/equivalence.json "" 2>&1); then \
	  echo "equivalence-parts-negative: module fails as it must: $$result"; \
	else echo "equivalence-parts-negative: module did not end with a difference: $$result"; failed=1; fi; \
	rm -rf $(EQUIV_NEGATIVE_DIR)/parts/block && cp -r $(EQUIV_RTL_DIR)/inputs $(EQUIV_NEGATIVE_DIR)/parts/block_inputs && \
	mkdir -p $(EQUIV_NEGATIVE_DIR)/parts/block && mv $(EQUIV_NEGATIVE_DIR)/parts/block_inputs $(EQUIV_NEGATIVE_DIR)/parts/block/inputs && \
	$(if $(EQUIV_GATE_RECORD),python3 tools/register_pairing.py enables $(EQUIV_RTL_DIR)/inputs/reference.v $(EQUIV_RTL_DIR)/inputs/registers.tsv \
	  $(EQUIV_NEGATIVE_DIR)/parts/netlists/block.v $(EQUIV_NEGATIVE_DIR)/parts/block/inputs/netlist.v,cp $(EQUIV_NEGATIVE_DIR)/parts/netlists/block.v $(EQUIV_NEGATIVE_DIR)/parts/block/inputs/netlist.v) && \
	cp $(EQUIV_RTL_DIR)/job.yaml $(EQUIV_NEGATIVE_DIR)/parts/block/job.yaml && \
	($(call equivalence_job,$(EQUIV_NEGATIVE_DIR)/parts/block)); \
	if result=$$(python3 tools/equivalence_difference.py $(EQUIV_NEGATIVE_DIR)/parts/block/equivalence.json "u_new_part" 2>&1); then \
	  echo "equivalence-parts-negative: block fails as it must: $$result"; \
	else echo "equivalence-parts-negative: block did not end with a difference on u_new_part: $$result"; failed=1; fi; \
	exit $$failed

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
	CHECK_STAGE=floorplan LAYOUT_DB=$(FLOW_DIR)/results/2_1_floorplan.odb FLOW_LEVEL=$(LEVEL) FLOW_CONFIG="flow/config.mk $(LEVEL_CONFIG)" \
	  $(PNR_EXE) -threads $(THREADS) -exit scripts/check_floorplan.tcl
	CHECK_STAGE=placed LAYOUT_DB=$(FLOW_DIR)/results/$(CHECK_STAGE_DB).odb FLOW_LEVEL=$(LEVEL) FLOW_CONFIG="flow/config.mk $(LEVEL_CONFIG)" \
	  $(PNR_EXE) -threads $(THREADS) -exit scripts/check_floorplan.tcl

# sign-off runs pass on exit 0 with a partial or open verdict
define signoff_run
mkdir -p $(2)
set -o pipefail; signoff run signoff/$(LEVEL).toml -j $(THREADS) $(1) --out $(2) | tee $(2).log
tail -1 $(2).log | grep -Eq '^SIGNOFF (PARTIAL|OPEN) '
endef

# continuous integration
comma := ,
CI_STEPS := bench-signoff bench bench-fb-bound-negative bench-reset-crossing bench-reset-crossing-negative bench-reset-pulse \
  bench-reset-pulse-negative mutant-bound xcheck synth place-gp equivalence early place check-floorplan grade-bench-signoff \
  grade-bench-reset-crossing grade-bench-reset-pulse grade-proof grade-early

.PHONY: bench-signoff ci grade-bench-signoff grade-bench-reset-crossing grade-bench-reset-pulse grade-proof grade-early synth-flow
bench-signoff:
	$(call signoff_run,--only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,$(BUILD)/signoff/bench)

# the speed grade in CI: its source checks, its synthesis with the RTL proved in parts, and its constraints held to
# its limits on the synthesized netlist
grade-bench-signoff:
	$(MAKE) --no-print-directory bench-signoff GRADE=s16

grade-bench-reset-crossing:
	$(MAKE) --no-print-directory bench-reset-crossing GRADE=s16

grade-proof:
	$(MAKE) --no-print-directory synth-flow equivalence-rtl GRADE=s16

grade-early:
	$(MAKE) --no-print-directory synth-flow GRADE=s16
	$(MAKE) --no-print-directory early-synth GRADE=s16

# the flow's first stage alone, whose netlist the proof and the early check read
synth-flow: $(FLOW_NETLIST)
	$(RUN_STAGES) synth

.PHONY: early-synth
early-synth:
	$(call signoff_run,--early $(FLOW_DIR)/results/1_2_yosys.v,$(BUILD)/signoff/early)

# The grade's steps read and write only build/s16, so they run as a second lane beside the base's, each on 4 threads.
# The grade's lane prints its output when it ends, and a step that leaves no line of its own counts as failed.
ci:
	@mkdir -p $(BUILD)/ci; \
	lane() { \
	  for step in "$$@"; do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step THREADS=4; then result=passed; else result=FAILED; fi; \
	    echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	  done; \
	}; \
	lane $(filter grade-%,$(CI_STEPS)) > $(BUILD)/ci/grade.log 2>&1 & grade=$$!; \
	lane $(filter-out grade-%,$(CI_STEPS)) 2>&1 | tee $(BUILD)/ci/base.log; \
	wait $$grade; \
	cat $(BUILD)/ci/grade.log; \
	passed=$$(cat $(BUILD)/ci/base.log $(BUILD)/ci/grade.log | grep -c '^ci: [^ ]* passed in '); \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# layout picture of the placed design
PICTURE := runs/$(LEVEL)_placed.png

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
