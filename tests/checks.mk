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

# Reset crossings of the register bridge. The bench holds two copies of the block, one taking rst_n or presetn 30 ps
# before an edge of the other clock and one 30 ps after it, and compares the registers of the half that samples at
# that edge.
BRIDGE_DIR := $(BUILD)/tb_bridge
BRIDGE_TOP := bridge_reset_tb
BRIDGE_FILES := tb/bridge_reset_tb.sv

.PHONY: bench-reset-crossing bench-reset-crossing-negative

bench-reset-crossing:
	@mkdir -p $(BRIDGE_DIR)
	@$(SIM) $(SIM_FLAGS) $(SRAM_MODELS) $(BENCH_CELLS) $(RTL_FILES) $(BRIDGE_FILES) --top $(BRIDGE_TOP) \
	  > $(BRIDGE_DIR)/bridge_reset.log 2>&1; \
	status=$$?; verdict=$$(grep '^BENCH' $(BRIDGE_DIR)/bridge_reset.log | tail -1); \
	if [ $$status -eq 0 ] && echo "$$verdict" | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $(BRIDGE_DIR)/bridge_reset.log; then \
	  echo "bench-reset-crossing: pass, $${verdict#BENCH PASS }"; \
	else \
	  echo "bench-reset-crossing: FAIL with exit $$status, $$(grep -c 'BENCH FAIL' $(BRIDGE_DIR)/bridge_reset.log) failure lines (see $(BRIDGE_DIR)/bridge_reset.log)"; \
	  exit 1; \
	fi

# The check must fail on each faulty copy of the bridge with a line that names the register the fault reaches: the
# acknowledge synchronizer of the pclk half also cleared by rst_n, the read data of the clk half cleared by rst_n,
# the clk half reset by the presetn pin as well, and the whole pclk half held in reset by rst_n.
BRIDGE_NEGATIVE_DIR := $(BRIDGE_DIR)/negative
BRIDGE_FAULT_ACKNOWLEDGE := '/doa_sync u_acknowledge (/,/);/s/\.rst_n(presetn_sync_n)/.rst_n(presetn_sync_n \& ~clock_domain_reset)/'
BRIDGE_FAULT_READ_DATA := '0,/always_ff @(posedge clk) begin/s//always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      bridge_read_data <= 0;\n      bridge_error <= 0;\n    end else/'
BRIDGE_FAULT_REGS_PRESET := '/) u_regs (/,/);/s/\.rst_n(clk_rst_n)/.rst_n(clk_rst_n \& presetn)/'
BRIDGE_FAULT_APB_HELD := 's/\.presetn_sync_n(pclk_presetn)/.presetn_sync_n(pclk_presetn \& pclk_rst_n)/'

# $(call bridge_fault,name,rtl file,sed script,register named in a failure line)
define bridge_fault
mkdir -p $(BRIDGE_NEGATIVE_DIR)/$(1)
sed $(3) rtl/$(2) > $(BRIDGE_NEGATIVE_DIR)/$(1)/$(2)
! cmp -s rtl/$(2) $(BRIDGE_NEGATIVE_DIR)/$(1)/$(2) || { echo "bench-reset-crossing-negative: the $(1) edit left rtl/$(2) unchanged"; exit 1; }
@$(SIM) $(SIM_FLAGS) $(SRAM_MODELS) $(BENCH_CELLS) $(subst rtl/$(2),$(BRIDGE_NEGATIVE_DIR)/$(1)/$(2),$(RTL_FILES)) \
  $(BRIDGE_FILES) --top $(BRIDGE_TOP) > $(BRIDGE_NEGATIVE_DIR)/$(1)/bridge_reset.log 2>&1; \
if [ $$? -ne 0 ] && grep -q 'BENCH FAIL $(4):' $(BRIDGE_NEGATIVE_DIR)/$(1)/bridge_reset.log; then \
  echo "$(1): fails, $$(grep -m 1 'BENCH FAIL $(4):' $(BRIDGE_NEGATIVE_DIR)/$(1)/bridge_reset.log)"; \
else \
  echo "$(1): FAIL, the check passed or named no $(4) (see $(BRIDGE_NEGATIVE_DIR)/$(1)/bridge_reset.log)"; exit 1; \
fi
endef

bench-reset-crossing-negative:
	rm -rf $(BRIDGE_NEGATIVE_DIR) && mkdir -p $(BRIDGE_NEGATIVE_DIR)
	$(call bridge_fault,acknowledge,doa_apb.sv,$(BRIDGE_FAULT_ACKNOWLEDGE),u_apb.apb_pready)
	$(call bridge_fault,read_data,doa_regs.sv,$(BRIDGE_FAULT_READ_DATA),u_apb.apb_prdata)
	$(call bridge_fault,regs_preset,arnica_doa.sv,$(BRIDGE_FAULT_REGS_PRESET),u_angle.pending)
	$(call bridge_fault,apb_held,arnica_doa.sv,$(BRIDGE_FAULT_APB_HELD),apb_pready)
	@echo "bench-reset-crossing-negative: pass, the check fails on all four faulty copies"

# Short rst_n pulses of 1.5 to 40 ns at every phase around a register or table write, with a read set up in the
# cycle after the write ends and a read-back once the clk domain has recovered. An order section releases presetn
# and rst_n in either order, from power-up too, and uses the bus at once.
PULSE_DIR := $(BUILD)/tb_reset_pulse
PULSE_TOP := reset_pulse_tb
PULSE_FILES := tb/reset_pulse_tb.sv

.PHONY: bench-reset-pulse grade-bench-reset-pulse

bench-reset-pulse:
	@mkdir -p $(PULSE_DIR)
	@$(SIM) $(SIM_FLAGS) $(SRAM_MODELS) $(BENCH_CELLS) $(RTL_FILES) $(PULSE_FILES) --top $(PULSE_TOP) \
	  > $(PULSE_DIR)/reset_pulse.log 2>&1; \
	status=$$?; verdict=$$(grep '^BENCH' $(PULSE_DIR)/reset_pulse.log | tail -1); \
	if [ $$status -eq 0 ] && echo "$$verdict" | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $(PULSE_DIR)/reset_pulse.log; then \
	  echo "bench-reset-pulse: pass, $${verdict#BENCH PASS }"; \
	else \
	  echo "bench-reset-pulse: FAIL with exit $$status, $$(grep -c 'BENCH FAIL' $(PULSE_DIR)/reset_pulse.log) failure lines (see $(PULSE_DIR)/reset_pulse.log)"; \
	  exit 1; \
	fi

grade-bench-reset-pulse:
	$(MAKE) --no-print-directory bench-reset-pulse GRADE=s16

# The check must fail on each faulty copy of the pclk half with a line of the named kind: the request reset by presetn
# alone, so that it can rise in the two pclk edges before the pclk half learns of rst_n, and the synchronizer of the
# clk domain's reset cleared by presetn, so that it misses a fall of rst_n that presetn overlaps.
PULSE_NEGATIVE_DIR := $(PULSE_DIR)/negative
PULSE_FAULT_REQUEST := 's/negedge request_reset_n/negedge presetn_sync_n/; s/if (!request_reset_n)/if (!presetn_sync_n)/'
PULSE_FAULT_DOMAIN_RESET := '/doa_sync u_domain_reset (/,/);/s/\.rst_n(1.b1)/.rst_n(presetn_sync_n)/'

# $(call pulse_fault,name,sed script,text of a failure line)
define pulse_fault
mkdir -p $(PULSE_NEGATIVE_DIR)/$(1)
sed $(2) rtl/doa_apb.sv > $(PULSE_NEGATIVE_DIR)/$(1)/doa_apb.sv
! cmp -s rtl/doa_apb.sv $(PULSE_NEGATIVE_DIR)/$(1)/doa_apb.sv || { echo "bench-reset-pulse-negative: the $(1) edit left rtl/doa_apb.sv unchanged"; exit 1; }
@$(SIM) $(SIM_FLAGS) $(SRAM_MODELS) $(BENCH_CELLS) $(subst rtl/doa_apb.sv,$(PULSE_NEGATIVE_DIR)/$(1)/doa_apb.sv,$(RTL_FILES)) \
  $(PULSE_FILES) --top $(PULSE_TOP) > $(PULSE_NEGATIVE_DIR)/$(1)/reset_pulse.log 2>&1; \
if [ $$? -ne 0 ] && grep -q 'BENCH FAIL .*$(3)' $(PULSE_NEGATIVE_DIR)/$(1)/reset_pulse.log; then \
  echo "$(1): fails, $$(grep -m 1 'BENCH FAIL .*$(3)' $(PULSE_NEGATIVE_DIR)/$(1)/reset_pulse.log | cut -c1-160)"; \
else \
  echo "$(1): FAIL, the check passed or gave no line with '$(3)' (see $(PULSE_NEGATIVE_DIR)/$(1)/reset_pulse.log)"; exit 1; \
fi
endef

.PHONY: bench-reset-pulse-negative
bench-reset-pulse-negative:
	rm -rf $(PULSE_NEGATIVE_DIR) && mkdir -p $(PULSE_NEGATIVE_DIR)
	$(call pulse_fault,request_presetn,$(PULSE_FAULT_REQUEST),write landed)
	$(call pulse_fault,domain_reset_presetn,$(PULSE_FAULT_DOMAIN_RESET),after the resets)
	@echo "bench-reset-pulse-negative: pass, the check fails on both faulty copies"
