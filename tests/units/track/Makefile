ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

OUT ?= $(ROOT)/build/track
ROT_RTL ?= $(ROOT)/rtl/doa_cordic_rot.sv
HERE := $(abspath .)
RTL := $(ROOT)/rtl/doa_pkg.sv $(ROOT)/rtl/doa_clock_gate.sv $(ROOT)/rtl/doa_sram_track.sv \
  $(ROT_RTL) $(ROOT)/rtl/doa_track.sv $(ROOT)/tests/units/cells/sg13g2_slgcp_1.v

# name: generator options
CASES := n12 n13 n16 n20 n24 reset wide
n12 := --seed 1 --slot-cycles 12 --cycles 20000
n13 := --seed 2 --slot-cycles 13 --cycles 20000
n16 := --seed 3 --slot-cycles 16 --cycles 20000
n20 := --seed 4 --slot-cycles 20 --cycles 20000
n24 := --seed 5 --slot-cycles 24 --cycles 20000
reset := --seed 6 --slot-cycles 12 --cycles 8000 --reset-at 3001
wide := --seed 7 --slot-cycles 14 --cycles 20000 --groups 40

.PHONY: all sram wrong-expectation $(CASES)
all: sram $(CASES)

sram:
	mkdir -p $(OUT)/sram
	cd $(OUT)/sram && $(SIM) $(SIM_FLAGS) $(RTL) $(SRAM_MODELS) $(HERE)/tb_sram_track.sv --top tb_sram_track

$(CASES):
	python3 $(HERE)/make_vectors.py $($@) --out $(OUT)/$@
	cd $(OUT)/$@ && $(SIM) $(SIM_FLAGS) $(RTL) $(SRAM_MODELS) $(HERE)/tb_track.sv --top tb_track

# one expected seed bit is flipped, and the bench must fail on it
wrong-expectation:
	python3 $(HERE)/make_vectors.py $(n12) --cycles 2000 --out $(OUT)/$@
	python3 $(HERE)/corrupt.py $(OUT)/$@/expected.hex
	cd $(OUT)/$@ && ! $(SIM) $(SIM_FLAGS) $(RTL) $(SRAM_MODELS) $(HERE)/tb_track.sv --top tb_track
