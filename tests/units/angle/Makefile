ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

HERE := $(ROOT)/tests/units/angle
OUT := $(ROOT)/build/angle
SEED ?= 1

CORDIC_RTL := $(ROOT)/rtl/doa_pkg.sv $(ROOT)/rtl/doa_cordic_vec.sv $(ROOT)/rtl/doa_cordic_rot.sv

.PHONY: all cordic cordic-broken
all: cordic

# vectors
$(OUT)/vectors/cordic_vec.hex: $(HERE)/vectors.py $(ROOT)/model/doa_model.py
	python3 $(HERE)/vectors.py $(OUT)/vectors --seed $(SEED)

$(OUT)/broken/cordic_vec.hex: $(HERE)/vectors.py $(ROOT)/model/doa_model.py
	python3 $(HERE)/vectors.py $(OUT)/broken --seed $(SEED) --corrupt

# cordic pipelines
cordic: $(OUT)/vectors/cordic_vec.hex
	cd $(OUT) && $(SIM) $(SIM_FLAGS) $(CORDIC_RTL) $(HERE)/tb_cordic.sv --top tb_cordic +vectors=$(OUT)/vectors

# the bench must reject one wrong expected value
cordic-broken: $(OUT)/broken/cordic_vec.hex
	cd $(OUT) && ! $(SIM) $(SIM_FLAGS) $(CORDIC_RTL) $(HERE)/tb_cordic.sv --top tb_cordic +vectors=$(OUT)/broken
