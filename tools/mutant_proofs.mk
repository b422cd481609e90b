# references and checker jobs for the survivors of the mutation run
MUTANT_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
MUTANT_EQUIV_THREADS ?= 4
MUTANT_EQUIV_WALL_S ?= 1200

# $(call mutant_reference,out_file,rtl_files)
define mutant_reference
gatesyn ref --top arnica_doa $(addprefix --lib ,$(MUTANT_LIBS)) --remove-port scan_out -G SLOT_CYCLES=24 \
  -o $(1) --findings $(basename $(1)).found $(2) > $(basename $(1)).log 2>&1 \
  || { tail -20 $(basename $(1)).log; exit 1; }
endef

# $(call mutant_equivalence,work_dir,golden_reference,mutant_reference)
# The checker takes word cells in the golden alone, so the mutant is lowered to gate cells first, with its x at 0.
# Its registers are free and both designs start from a reset, since the mutant loads some registers at extra edges.
define mutant_equivalence
rm -rf $(1) && mkdir -p $(1)/inputs
cp $(2) $(1)/inputs/golden.v
cp $(2).boxes $(1)/inputs/golden.v.boxes
yosys -q -l $(1)/lower.log -p "$(foreach lib,$(MUTANT_LIBS),read_liberty -lib $(lib);) read_verilog -icells $(3); \
  hierarchy -top arnica_doa; setundef -zero; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $(1)/inputs/mutant.v" > /dev/null
sed -i 's#/\* [^*]* \*/##g' $(1)/inputs/mutant.v
{ echo "input_paths:"; \
  echo "  - ['inputs/golden.v', 'inputs/golden.v.boxes']"; \
  echo "  - ['inputs/mutant.v', 'inputs/golden.v.boxes']"; \
  echo "verilog_design1_top: 'arnica_doa'"; \
  echo "verilog_design2_top: 'arnica_doa'"; \
  echo "liberty_files: [$(shell echo $(MUTANT_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"; \
  echo "coarse_cells: true"; \
  echo "fine_cells: both"; \
  echo "golden_x: dont_care"; \
  echo "mode: reset"; \
  echo "reset: {rst_n: 0, presetn: 0}"; \
  echo "reset_cycles: 3"; \
  echo "clock: ['clk', 'pclk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0, scan_mode: 0}"; \
  echo "threads: $(MUTANT_EQUIV_THREADS)"; \
  echo "budget_wall_s: $(MUTANT_EQUIV_WALL_S)"; \
  echo "report_json: 'equivalence.json'"; \
  echo "log_file: 'equivalence.log'"; } > $(1)/job.yaml
cd $(1) && cd "$$(pwd -P)" && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; grep -h 'Verdict' eqcheck.out; exit $$status
endef
