ROOT := ../../..
include $(ROOT)/tools/tools.mk

.DEFAULT_GOAL := all

BUILD := $(ROOT)/build/units/window
RTL := $(ROOT)/rtl
CELLS := $(ROOT)/tests/units/cells/sg13g2_slgcp_1.v
SLOTS := 12 16 24
SEED ?= 1

WINDOW_FILES := $(RTL)/doa_pkg.sv $(RTL)/doa_clock_gate.sv $(RTL)/doa_sram_snap.sv \
  $(RTL)/doa_window.sv $(CELLS) $(SRAM_MODELS) tb_window.sv
RESULT_FILES := $(RTL)/doa_pkg.sv $(RTL)/doa_clock_gate.sv $(RTL)/doa_result.sv $(CELLS) tb_result.sv

.PHONY: all window result fails
all: window result

window:
	for n in $(SLOTS); do \
	  python3 window_vectors.py $(BUILD)/n$$n --slot-cycles $$n --seed $$(( $(SEED) + n )) || exit 1; \
	  $(SIM) $(SIM_FLAGS) $(WINDOW_FILES) --top tb_window -G SLOT_CYCLES=$$n -G 'VECTORS="$(BUILD)/n'$$n'"' || exit 1; \
	done

result:
	python3 result_vectors.py $(BUILD)/result --seed $(SEED)
	$(SIM) $(SIM_FLAGS) $(RESULT_FILES) --top tb_result -G 'VECTORS="$(BUILD)/result"'

# a wrong expected value must make the bench fail
fails:
	python3 window_vectors.py $(BUILD)/corrupt --corrupt
	! $(SIM) $(SIM_FLAGS) $(WINDOW_FILES) --top tb_window -G 'VECTORS="$(BUILD)/corrupt"'
