ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

.DEFAULT_GOAL := all

HERE := $(ROOT)/tests/units/solve
OUT := $(ROOT)/build/solve
SEED ?= 1
COUNT ?= 4000

SOLVE_RTL := $(ROOT)/rtl/doa_pkg.sv $(ROOT)/tests/units/cells/sg13g2_slgcp_1.v \
  $(ROOT)/rtl/doa_clock_gate.sv $(ROOT)/rtl/doa_recip.sv \
  $(ROOT)/rtl/doa_solve_engine.sv $(ROOT)/rtl/doa_solve.sv
BENCH := $(SOLVE_RTL) $(HERE)/tb_solve.sv --top tb_solve

.PHONY: all solve12 solve16 solve24 solve-broken
all: solve12 solve16 solve24 solve-broken

# vectors
$(OUT)/vectors/solve_in.hex: $(HERE)/solve_vectors.py $(ROOT)/model/doa_model.py $(ROOT)/tests/cases/scene.py
	python3 $(HERE)/solve_vectors.py $(OUT)/vectors --seed $(SEED) --count $(COUNT)

$(OUT)/broken/solve_in.hex: $(HERE)/solve_vectors.py $(ROOT)/model/doa_model.py $(ROOT)/tests/cases/scene.py
	python3 $(HERE)/solve_vectors.py $(OUT)/broken --seed $(SEED) --count 200 --corrupt

# back to back at the shortest and longest slots and the default
solve12 solve16 solve24: solve%: $(OUT)/vectors/solve_in.hex
	cd $(OUT) && $(SIM) $(SIM_FLAGS) -GSLOT_CYCLES=$* $(BENCH) +vectors=$(OUT)/vectors

# the bench must reject one wrong expected value
solve-broken: $(OUT)/broken/solve_in.hex
	cd $(OUT) && if $(SIM) $(SIM_FLAGS) $(BENCH) +vectors=$(OUT)/broken > broken.log 2>&1; then \
	  echo "solve bench passed a wrong expected value"; exit 1; fi
	grep " passed, 1 failed" $(OUT)/broken.log
