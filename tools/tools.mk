# simulator
SIM := poppy sim
SIM_FLAGS := --threads 1 -DFUNCTIONAL $(addprefix -D,$(RTL_DEFINES)) --timescale 1ns/1ps
SRAM_MODELS := $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/*_core_behavioral*.v) \
  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
    RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_512x16_c2_bm_bist.v)

# synthesis
SYNTH_THREADS := $(THREADS)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION = $(shell gatesyn --version)

# the arithmetic modules that synthesis keeps as borders with the ports of the text, each built where it stands
KEPT_MODULES := doa_part doa_scale_fb doa_scale_r5 doa_blend doa_cmul

# register-bank clock gates, the speed grade only
# Banks of four flops and more get gates, eight flops at most to a gate. The pclk domain, the clk side of the APB
# bridge and the reset synchronizers keep their multiplexers, and so does every bank whose enable comes later than the
# gate's lead allows (constraints/arnica_doa_s16_synth.sdc).
ifeq ($(LEVEL),arnica_doa_s16)
# the proof takes each gate with its flops as the enable that synthesis turned into it
EQUIV_CLOCK_GATES := echo "clock_gates: as_enables";
# The block is proved in two hops: the RTL against the block with each inferred gate taken back into the enables of
# its flops, with the unit gates compared as cells as in the base, then that block against the gated one. In one hop
# with every gate taken as an enable, the unit gate in front of the solve engines folds its enable into the
# multiply-accumulate product[2], and 59 of its points stayed undecided at 900 s. The register record names the gate
# in front of each flop.
EQUIV_GATE_RECORD = $(SYNTH_DIR)/registers.tsv
CLOCK_GATE_SDC := constraints/arnica_doa_s16_synth.sdc
SYNTH_GATING := CLOCK_GATE_MIN_BITS=4 CLOCK_GATE_MAX_BITS=8 CLOCK_GATE_SDC=$(CLOCK_GATE_SDC) \
  CLOCK_GATE_EXCEPT="u_apb u_regs u_reset_clk u_reset_pclk u_preset_pclk"
endif

# $(call synthesize,out_dir,slot_cycles): the flat netlist for the layout, the hierarchical one for the proof,
# and the check that the flat one holds the same cells by name
define synthesize
mkdir -p $(1)
SYNTH_RTL="$(RTL_FILES)" SYNTH_DEFINES="$(RTL_DEFINES)" KEPT_MODULES="$(KEPT_MODULES)" $(SYNTH_GATING) gatesyn --run-record $(1)/synth.run.json $(SYNTH_SCRIPT) $(1) $(2) $(SYNTH_THREADS) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }
grep -h "FLOW-040" $(1)/synth.log
python3 flow/set_flops.py $(1)/arnica_doa_mapped_hier.v $(1)/arnica_doa_hier.v
python3 flow/set_flops.py $(1)/arnica_doa_mapped.v $(1)/arnica_doa.v
python3 tools/kept_modules.py flat $(1)/arnica_doa_hier.v $(1)/arnica_doa.v
endef

# $(call synthesize_units,out_dir,slot_cycles): the cell report by unit alone; it writes no netlist
define synthesize_units
mkdir -p $(1)
SYNTH_RTL="$(RTL_FILES)" SYNTH_DEFINES="$(RTL_DEFINES)" $(SYNTH_GATING) gatesyn --run-record $(1)/synth.run.json tools/synth_units.tcl $(1) $(2) $(SYNTH_THREADS) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }
grep -h "FLOW-040" $(1)/synth.log
endef

# router and flow
PNR_EXE := $(shell command -v laypnr)
FLOW_TOOL_VARS := OPENROAD_EXE=$(PNR_EXE)

# $(call check_placed,layout_db,sdc,record): clocked and timed endpoints, macros and supply after global placement
# Under --no-guess a constraint that matches nothing or an unconstrained endpoint stops the run, which then ends with 2.
define check_placed
LAYOUT_DB=$(1) LAYOUT_SDC=$(2) $(PNR_EXE) -threads $(THREADS) --no-guess --run-record $(3).json -exit tools/check_placed.tcl > $(3).log 2>&1; \
  status=$$?; grep -h '^Check \|^The run ends\|ERROR' $(3).log; exit $$status
endef

# equivalence check
# The thread count is pinned, the same in CI and in make signoff.
EQUIV_THREADS := 8
EQUIV_WALL_S := 900
EQUIV_MODULE_WALL_S := 300
# the stages guide no proof: the flat first step left more points open with them (runs/equivalence.rst)
EQUIV_HINTS :=
SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
CELL_LIB = $(firstword $(SLOW_LIBS))

# Registers pair one to one by name, so the claim holds from any state and needs no reset or search for a relation.
# Every register bit of the reference is then accounted for by the register record, and an unpaired one fails.
# The RTL is proved equal to the synthesized netlist once, in parts (doc/plan.rst, Arithmetic kept apart): the flow's
# synthesized netlist holds the cells of the hierarchical one by name (tools/kept_modules.py flat), the block is
# proved with every kept instance a box at its pins in both designs, and each kept module's netlist against its
# RTL alone. Each later netlist is proved equal to the synthesized one, which is the same claim by transitivity,
# since the steps pair the same register names and hold the same inputs.
# $(call equivalence,work_dir,hierarchical_netlist,stages_dir,slot_cycles,flow_netlist): the check refuses paths
# through links, so it runs from the resolved work folder with its inputs one folder below
define equivalence
rm -rf $(1) && mkdir -p $(1)/inputs
python3 tools/kept_modules.py flat $(2) $(5) --removed-port scan_out | tee $(1)/flat.log; [ $${PIPESTATUS[0]} -eq 0 ]
python3 tools/kept_modules.py split $(2) $(1)/parts --removed-port scan_out
gatesyn ref --top arnica_doa $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$(KEPT_MODULES)) --remove-port scan_out \
  -G SLOT_CYCLES=$(4) $(addprefix -D ,$(RTL_DEFINES)) -o $(1)/inputs/reference.v --findings $(1)/inputs/reference.found $(RTL_FILES) > $(1)/reference.log 2>&1 \
  || { tail -20 $(1)/reference.log; exit 1; }
$(if $(EQUIV_GATE_RECORD),cp $(EQUIV_GATE_RECORD) $(1)/inputs/registers.tsv && python3 tools/register_pairing.py enables $(1)/inputs/reference.v $(1)/inputs/registers.tsv $(1)/parts/block.v $(1)/inputs/netlist.v,cp $(1)/parts/block.v $(1)/inputs/netlist.v)
cp -r $(3) $(1)/inputs/stages
{ echo "input_paths:"; \
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
  echo "verilog_design1_top: 'arnica_doa'"; \
  echo "verilog_design2_top: 'arnica_doa'"; \
  echo "liberty_files: [$(shell echo $(SLOW_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"; \
  echo "registers: paired"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk', 'pclk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  $(if $(EQUIV_HINTS),echo "hints: ['inputs/stages']";) \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  echo "report_json: 'equivalence.json'"; \
  echo "log_file: 'equivalence.log'"; } > $(1)/job.yaml
$(if $(EQUIV_GATE_RECORD),$(call equivalence_gates,$(1)/gates,$(1)/inputs/netlist.v,$(1)/parts/block.v,$(1)/inputs/reference.v.boxes))
cd $(1) && cd "$$(pwd -P)" && start=$$(date +%s%N); eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  echo "block: exit $$status, $$(( ($$(date +%s%N) - start) / 1000000 )) ms, $$(grep -h 'Verdict' eqcheck.out | sed 's/.*Verdict: //' | cut -c1-120)"; \
  if [ -d gates ]; then \
    start=$$(date +%s%N); (cd gates && eqcheck --config job.yaml > eqcheck.out 2>&1); gates=$$?; \
    grep -h 'Verdict' gates/eqcheck.out | sed 's/.*Verdict: //' | cut -c1-120 > gates/verdict; \
    echo "gates: exit $$gates, $$(( ($$(date +%s%N) - start) / 1000000 )) ms, $$(cat gates/verdict)"; \
    [ $$gates -eq 0 ] || status=1; \
  fi; \
  python3 $(CURDIR)/tools/register_pairing.py inputs/reference.v inputs/stages/ladder.txt $(if $(EQUIV_GATE_RECORD),parts/block.v,inputs/netlist.v) equivalence.json pairing.tsv $(if $(EQUIV_GATE_RECORD),inputs/registers.tsv) \
  || status=1; \
  modules=0; $(MAKE) --no-print-directory -C $(CURDIR) module-proofs MODULE_PROOF_DIR=$(1) || modules=$$?; \
  [ $$status -eq 0 ] && [ $$modules -eq 0 ]
endef

# $(call equivalence_gates,work_dir,golden_block,gated_block,boxes): the block with every inferred clock gate taken as
# an enable against the same block with the enables in multiplexers, registers paired by name
define equivalence_gates
mkdir -p $(1)/inputs
cp $(2) $(1)/inputs/golden.v
cp $(3) $(1)/inputs/netlist.v
cp $(4) $(1)/inputs/reference.v.boxes
{ echo "input_paths:"; \
  echo "  - ['inputs/golden.v', 'inputs/reference.v.boxes']"; \
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
  echo "verilog_design1_top: 'arnica_doa'"; \
  echo "verilog_design2_top: 'arnica_doa'"; \
  echo "liberty_files: [$(shell echo $(SLOW_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"; \
  echo "registers: paired"; \
  echo "clock: ['clk', 'pclk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  $(EQUIV_CLOCK_GATES) \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_STEP_WALL_S)"; \
  echo "report_json: 'equivalence.json'"; \
  echo "log_file: 'equivalence.log'"; } > $(1)/job.yaml
endef

# $(call equivalence_job,work_dir): the job already written in work_dir, run again on its inputs
equivalence_job = cd $(1) && cd "$$(pwd -P)" && eqcheck --config job.yaml > eqcheck.out 2>&1

# $(call module_proof,work_dir,module,netlist): one kept module's netlist against its RTL alone
define module_proof
rm -rf $(1) && mkdir -p $(1)/inputs
gatesyn ref --top $(2) --lib $(CELL_LIB) $(addprefix -D ,$(RTL_DEFINES)) -o $(1)/inputs/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1 \
  || { tail -20 $(1)/reference.log; exit 1; }
cp $(3) $(1)/inputs/netlist.v
{ echo "input_paths:"; \
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
  echo "  - ['inputs/netlist.v']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: ['$(CELL_LIB)']"; \
  echo "registers: paired"; \
  echo "coarse_cells: true"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_MODULE_WALL_S)"; \
  echo "report_json: 'equivalence.json'"; \
  echo "log_file: 'equivalence.log'"; } > $(1)/job.yaml
cd $(1) && cd "$$(pwd -P)" && start=$$(date +%s%N); eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  echo "$$(( ($$(date +%s%N) - start) / 1000000 ))" > wall_ms; exit $$status
endef

# every kept variant of the hierarchical netlist, each against the RTL of its module; the record is modules.tsv
.PHONY: module-proofs module-proof
module-proofs:
	@mkdir -p $(MODULE_PROOF_DIR)/modules; failed=0; printf 'variant\tmodule\tinstances\texit\twall_ms\tverdict\n' > $(MODULE_PROOF_DIR)/modules.tsv; \
	while IFS=$$'\t' read -r variant module instances; do \
	  file=$${variant//\$$/_}; status=0; \
	  $(MAKE) --no-print-directory module-proof PROOF_DIR=$(MODULE_PROOF_DIR)/modules/$$file PROOF_MODULE=$$module \
	    PROOF_NETLIST=$(MODULE_PROOF_DIR)/parts/modules/$$file.v > $(MODULE_PROOF_DIR)/modules/$$file.log 2>&1 || status=$$?; \
	  verdict=$$(grep -h 'Verdict' $(MODULE_PROOF_DIR)/modules/$$file/eqcheck.out 2>/dev/null | sed 's/.*Verdict: //' | cut -c1-60); \
	  printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$$variant" "$$module" "$$instances" "$$status" \
	    "$$(cat $(MODULE_PROOF_DIR)/modules/$$file/wall_ms 2>/dev/null || echo none)" "$${verdict:-no verdict}" >> $(MODULE_PROOF_DIR)/modules.tsv; \
	  [ $$status -eq 0 ] || failed=1; \
	done < <(tail -n +2 $(MODULE_PROOF_DIR)/parts/modules.tsv); \
	[ -s $(MODULE_PROOF_DIR)/parts/modules.tsv ] || failed=1; \
	cut -c1-200 $(MODULE_PROOF_DIR)/modules.tsv; exit $$failed

module-proof:
	@mkdir -p $(dir $(PROOF_DIR))
	$(call module_proof,$(PROOF_DIR),$(PROOF_MODULE),$(PROOF_NETLIST))

# $(call equivalence_step,work_dir,golden_netlist,netlist): one gate netlist against another, registers paired by name
EQUIV_STEP_WALL_S := 300
define equivalence_step
rm -rf $(1) && mkdir -p $(1)/inputs
cp $(2) $(1)/inputs/golden.v
cp $(3) $(1)/inputs/netlist.v
{ echo "input_paths: ['inputs/golden.v', 'inputs/netlist.v']"; \
  echo "verilog_design1_top: 'arnica_doa'"; \
  echo "verilog_design2_top: 'arnica_doa'"; \
  echo "liberty_files: [$(shell echo $(SLOW_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"; \
  echo "registers: paired"; \
  echo "clock: ['clk', 'pclk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  $(EQUIV_CLOCK_GATES) \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_STEP_WALL_S)"; \
  echo "report_json: 'equivalence.json'"; \
  echo "log_file: 'equivalence.log'"; } > $(1)/job.yaml
cd $(1) && cd "$$(pwd -P)" && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; grep -h 'Verdict' eqcheck.out; exit $$status
endef
