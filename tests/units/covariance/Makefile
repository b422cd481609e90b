ROOT := ../../..
include $(ROOT)/tools/tools.mk

.DEFAULT_GOAL := all

BUILD := $(ROOT)/build/units/covariance
RTL := $(ROOT)/rtl
SLOTS := 12 13 16 24
SEED ?= 1

FILES := $(RTL)/doa_pkg.sv $(RTL)/doa_clock_gate.sv $(RTL)/doa_sram_sum.sv $(RTL)/doa_covariance.sv \
  $(ROOT)/tests/units/cells/sg13g2_slgcp_1.v $(SRAM_MODELS) tb_covariance.sv

.PHONY: all fails
all:
	for n in $(SLOTS); do \
	  python3 covariance_vectors.py $(BUILD)/n$$n --slot-cycles $$n --seed $$(( $(SEED) + n )) || exit 1; \
	  $(SIM) $(SIM_FLAGS) $(FILES) --top tb_covariance -G 'VECTORS="$(BUILD)/n'$$n'"' || exit 1; \
	done

# a wrong expected value must make the bench fail
fails:
	python3 covariance_vectors.py $(BUILD)/corrupt --corrupt
	! $(SIM) $(SIM_FLAGS) $(FILES) --top tb_covariance -G 'VECTORS="$(BUILD)/corrupt"'
