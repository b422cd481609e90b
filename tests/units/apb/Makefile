ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

.DEFAULT_GOAL := all

OUT ?= $(ROOT)/build/apb
HERE := $(abspath .)
RTL := $(ROOT)/rtl/doa_pkg.sv $(ROOT)/rtl/doa_sync.sv $(ROOT)/rtl/doa_reset_sync.sv \
  $(ROOT)/rtl/doa_apb.sv $(ROOT)/rtl/doa_regs.sv
SEEDS := 1 2 3 4

.PHONY: all wrong-expectation $(SEEDS)
all: $(SEEDS)

$(SEEDS):
	mkdir -p $(OUT)/seed$@
	cd $(OUT)/seed$@ && $(SIM) $(SIM_FLAGS) $(RTL) $(HERE)/tb_apb.sv --top tb_apb --seed $@

# the bench expects the wrong block identifier and must fail
wrong-expectation:
	mkdir -p $(OUT)/$@
	sed 's/32.h41444F41/32'"'"'h41444F42/' $(HERE)/tb_apb.sv > $(OUT)/$@/tb_apb.sv
	cd $(OUT)/$@ && ! $(SIM) $(SIM_FLAGS) $(RTL) $(OUT)/$@/tb_apb.sv --top tb_apb --seed 1
