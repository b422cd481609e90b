CHECK_CELLS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/, sg13g2_udp.v sg13g2_stdcell.v)

# no control output unknown after reset, in a four-state simulation of the RTL
.PHONY: xcheck
xcheck:
	mkdir -p $(BUILD)/xcheck
	$(SIM) $(SIM_FLAGS) $(SRAM_MODELS) $(CHECK_CELLS) $(RTL_FILES) tests/xcheck/xcheck_tb.sv --top xcheck_tb \
	  > $(BUILD)/xcheck/xcheck.log 2>&1; status=$$?; grep '^XCHECK' $(BUILD)/xcheck/xcheck.log | tail -5; \
	  [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(BUILD)/xcheck/xcheck.log

# the same check on the final netlist, whose clock gates hold latches that start unknown
XCHECK_NETLIST = $(FLOW_DIR)/eco/results/6_final.v

.PHONY: xcheck-final
xcheck-final:
	@[ -f $(XCHECK_NETLIST) ] || { echo "xcheck-final: no $(XCHECK_NETLIST); run make eco"; exit 1; }
	mkdir -p $(BUILD)/xcheck
	$(SIM) $(SIM_FLAGS) -DXCHECK_NETLIST $(SRAM_MODELS) $(CHECK_CELLS) $(XCHECK_NETLIST) tests/xcheck/xcheck_tb.sv --top xcheck_tb \
	  > $(BUILD)/xcheck/xcheck_final.log 2>&1; status=$$?; grep '^XCHECK' $(BUILD)/xcheck/xcheck_final.log | tail -5; \
	  [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(BUILD)/xcheck/xcheck_final.log

# Survivor 17 (the stream shifter's lower saturation compare with bit 42 of its operand set): the
# shifter and that mutant agree on every operand within the bound that the bench's shifter probe
# checks, and differ on one within 2^26 times it, which shows that the proof can fail.
.PHONY: mutant-bound
mutant-bound:
	tests/mutants/scale_fb_bound.sh $(BUILD)/mutants/bound/proof 0 proof
	tests/mutants/scale_fb_bound.sh $(BUILD)/mutants/bound/negative 26 counterexample
