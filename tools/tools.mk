# simulator
SIM := poppy sim
SIM_FLAGS := --threads 1 -DFUNCTIONAL --timescale 1ns/1ps
SRAM_MODELS := $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/*_core_behavioral*.v) \
  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
    RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_512x16_c2_bm_bist.v)
