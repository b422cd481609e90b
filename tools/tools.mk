# simulator
SIM := poppy sim
SIM_FLAGS := --threads 1 -DFUNCTIONAL --timescale 1ns/1ps
SRAM_MODELS := $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/*_core_behavioral*.v) \
  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
    RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_512x16_c2_bm_bist.v)

# synthesis
SYNTH_THREADS := 8
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION = $(shell gatesyn --version)

# $(call synthesize,out_dir,slot_cycles)
define synthesize
mkdir -p $(1)
SYNTH_RTL="$(RTL_FILES)" gatesyn --run-record $(1)/synth.run.json $(SYNTH_SCRIPT) $(1) $(2) $(SYNTH_THREADS) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }
grep -h "FLOW-040" $(1)/synth.log
endef

# router and flow
PNR_EXE := $(shell command -v laypnr)
FLOW_TOOL_VARS := OPENROAD_EXE=$(PNR_EXE)
