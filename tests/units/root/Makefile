include ../../../tools/tools.mk

.DEFAULT_GOAL := all

TOP_DIR := ../../..
BUILD ?= $(TOP_DIR)/build/root
PYTHON ?= python3
COUNT ?= 4000
CORRUPT ?= -1
SLOTS := 12 16 24

SOURCES := $(TOP_DIR)/rtl/doa_pkg.sv $(TOP_DIR)/rtl/doa_clock_gate.sv $(TOP_DIR)/rtl/doa_recip.sv \
  $(TOP_DIR)/rtl/doa_root_engine.sv $(TOP_DIR)/rtl/doa_root.sv ../cells/sg13g2_slgcp_1.v tb_root.sv

.PHONY: all bad-vector $(SLOTS:%=slot%)

all: $(SLOTS:%=slot%)

$(SLOTS:%=slot%): slot%:
	mkdir -p $(BUILD)
	$(PYTHON) vectors.py --slot-cycles $* --count $(COUNT) --seed $* --corrupt $(CORRUPT) \
	  --out $(BUILD)/vectors_$*.hex
	$(SIM) $(SIM_FLAGS) --top tb_root -G SLOT_CYCLES=$* $(SOURCES) \
	  +vectors=$(BUILD)/vectors_$*.hex +count=$(COUNT)

# the bench must reject one flipped expected bit
bad-vector:
	! $(MAKE) --no-print-directory slot16 COUNT=200 CORRUPT=7
