ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

.DEFAULT_GOAL := all

HERE := $(ROOT)/tests/units/angle
OUT := $(ROOT)/build/angle
SEED ?= 1
SLOTS := 12 16 24

CORDIC_RTL := $(ROOT)/rtl/doa_pkg.sv $(ROOT)/rtl/doa_cordic_vec.sv $(ROOT)/rtl/doa_cordic_rot.sv
ANGLE_RTL := $(ROOT)/rtl/doa_pkg.sv $(ROOT)/rtl/doa_clock_gate.sv $(ROOT)/rtl/doa_cordic_vec.sv \
  $(ROOT)/rtl/doa_sram_table.sv $(ROOT)/rtl/doa_angle.sv
CELLS := $(ROOT)/tests/units/cells/sg13g2_slgcp_1.v
GENERATOR := $(HERE)/vectors.py $(ROOT)/model/doa_model.py $(ROOT)/tests/cases/scene.py

table_kind = $(if $(filter 16,$(1)),asin,random)

.PHONY: all cordic angle broken $(addprefix angle-,$(SLOTS))
all: cordic angle broken

angle: $(addprefix angle-,$(SLOTS))

# vectors, one set for each slot length
$(OUT)/n%/angle.hex: $(GENERATOR)
	python3 $(HERE)/vectors.py $(OUT)/n$* --seed $(SEED)$* --slot-cycles $* --table $(call table_kind,$*)

$(OUT)/broken/angle.hex: $(GENERATOR)
	python3 $(HERE)/vectors.py $(OUT)/broken --seed $(SEED) --cases 300 --corrupt

# cordic pipelines
cordic: $(OUT)/n16/angle.hex
	cd $(OUT) && $(SIM) $(SIM_FLAGS) $(CORDIC_RTL) $(HERE)/tb_cordic.sv --top tb_cordic +vectors=$(OUT)/n16

# angle unit, snapshots back to back
$(addprefix angle-,$(SLOTS)): angle-%: $(OUT)/n%/angle.hex
	cd $(OUT) && $(SIM) $(SIM_FLAGS) $(ANGLE_RTL) $(CELLS) $(SRAM_MODELS) $(HERE)/tb_angle.sv \
	  --top tb_angle -G SLOT_CYCLES=$* +vectors=$(OUT)/n$* +seed=$(SEED)$*

# both benches must reject a wrong expected value
broken: $(OUT)/broken/angle.hex
	cd $(OUT) && ! $(SIM) $(SIM_FLAGS) $(CORDIC_RTL) $(HERE)/tb_cordic.sv --top tb_cordic +vectors=$(OUT)/broken
	cd $(OUT) && ! $(SIM) $(SIM_FLAGS) $(ANGLE_RTL) $(CELLS) $(SRAM_MODELS) $(HERE)/tb_angle.sv \
	  --top tb_angle -G SLOT_CYCLES=12 +vectors=$(OUT)/broken +seed=$(SEED)
