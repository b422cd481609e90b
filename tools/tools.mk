# simulator
SIM := poppy sim
SIM_FLAGS := --threads 1 -DFUNCTIONAL --timescale 1ns/1ps
SRAM_MODELS := $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/*_core_behavioral*.v) \
  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
    RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_512x16_c2_bm_bist.v)

# synthesis
SYNTH_THREADS := $(THREADS)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION = $(shell gatesyn --version)

# $(call synthesize,out_dir,slot_cycles)
define synthesize
mkdir -p $(1)
SYNTH_RTL="$(RTL_FILES)" gatesyn --run-record $(1)/synth.run.json $(SYNTH_SCRIPT) $(1) $(2) $(SYNTH_THREADS) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }
grep -h "FLOW-040" $(1)/synth.log
python3 flow/set_flops.py $(1)/arnica_doa_mapped.v $(1)/arnica_doa.v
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
EQUIV_THREADS := $(THREADS)
EQUIV_WALL_S := 900
# the stages leave more points open than a search without them (4,960 against 2,118 after 900 s), so they guide no proof
EQUIV_HINTS :=
SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Registers pair one to one by name, so the claim holds from any state and needs no reset or search for a relation.
# Every register bit of the reference is then accounted for by the register record, and an unpaired one fails.
# The RTL is proved equal to the synthesized netlist once, and each later netlist to the synthesized one, which is
# the same claim by transitivity, since both steps pair the same register names and hold the same inputs.
# $(call equivalence,work_dir,netlist,stages_dir,slot_cycles): the check refuses paths through links, so it runs from the resolved work folder with its inputs one folder below
define equivalence
rm -rf $(1) && mkdir -p $(1)/inputs
gatesyn ref --top arnica_doa $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out -G SLOT_CYCLES=$(4) \
  -o $(1)/inputs/reference.v --findings $(1)/inputs/reference.found $(RTL_FILES) > $(1)/reference.log 2>&1 \
  || { tail -20 $(1)/reference.log; exit 1; }
cp $(2) $(1)/inputs/netlist.v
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
cd $(1) && cd "$$(pwd -P)" && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; grep -h 'Verdict' eqcheck.out; \
  python3 $(CURDIR)/tools/register_pairing.py inputs/reference.v inputs/stages/ladder.txt inputs/netlist.v equivalence.json pairing.tsv \
  || status=1; exit $$status
endef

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
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_STEP_WALL_S)"; \
  echo "report_json: 'equivalence.json'"; \
  echo "log_file: 'equivalence.log'"; } > $(1)/job.yaml
cd $(1) && cd "$$(pwd -P)" && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; grep -h 'Verdict' eqcheck.out; exit $$status
endef
