ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

.DEFAULT_GOAL := all

OUT ?= $(ROOT)/build/track
ROT_RTL ?= $(ROOT)/rtl/doa_cordic_rot.sv
HERE := $(abspath .)
RTL := $(ROOT)/rtl/doa_pkg.sv $(ROOT)/rtl/doa_clock_gate.sv $(ROOT)/rtl/doa_sram_track.sv \
  $(ROT_RTL) $(ROOT)/rtl/doa_track.sv $(ROOT)/tests/units/cells/sg13g2_slgcp_1.v

# name: SLOT_CYCLES, then the generator's options
CASES := n12 n13 n16 n20 n24 reset wide
n12 := 12 --seed 1 --cycles 20000
n13 := 13 --seed 2 --cycles 20000
n16 := 16 --seed 3 --cycles 20000
n20 := 20 --seed 4 --cycles 20000
n24 := 24 --seed 5 --cycles 20000
reset := 12 --seed 6 --cycles 8000 --reset-at 3001
wide := 14 --seed 7 --cycles 20000 --groups 40

slot = $(word 1,$($(1)))
options = --slot-cycles $(word 1,$($(1))) $(wordlist 2,99,$($(1)))

.PHONY: all sram wrong-expectation $(CASES)
all: sram $(CASES)

sram:
	mkdir -p $(OUT)/sram
	cd $(OUT)/sram && $(SIM) $(SIM_FLAGS) $(RTL) $(SRAM_MODELS) $(HERE)/tb_sram_track.sv --top tb_sram_track

$(CASES):
	python3 $(HERE)/make_vectors.py $(call options,$@) --out $(OUT)/$@
	cd $(OUT)/$@ && $(SIM) $(SIM_FLAGS) $(RTL) $(SRAM_MODELS) $(HERE)/tb_track.sv --top tb_track -G SLOT_CYCLES=$(call slot,$@)

# one expected seed bit is flipped, and the bench must fail on it
wrong-expectation:
	python3 $(HERE)/make_vectors.py $(call options,n12) --cycles 2000 --out $(OUT)/$@
	python3 $(HERE)/corrupt.py $(OUT)/$@/expected.hex
	cd $(OUT)/$@ && ! $(SIM) $(SIM_FLAGS) $(RTL) $(SRAM_MODELS) $(HERE)/tb_track.sv --top tb_track -G SLOT_CYCLES=12
