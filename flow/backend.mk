# clock tree, routing and the final layout, each stage after the one before
.PHONY: cts grt route final
cts grt route final: $(FLOW_NETLIST)
	$(RUN_STAGES) $@

SIDE_THREADS := 2
# the ECO stage writes the final layout here
ECO_DIR := $(FLOW_DIR)/eco

# clock insertion delay and skew of a saved stage, one corner a session
# The routed final layout with its extraction is the default. An earlier stage is read with placement estimates,
# which read the grade's clk 0.67 ns later than its extraction at the slow corner, or with the global routes.
CLOCK_STAGE ?= eco
ifeq ($(CLOCK_STAGE),eco)
CLOCK_DESIGN ?= $(ECO_DIR)/results/6_final.def
CLOCK_PARASITICS ?= $(ECO_DIR)/results/6_final.spef
else
CLOCK_DESIGN ?= $(FLOW_DIR)/results/$(CLOCK_STAGE).def
CLOCK_PARASITICS ?= placement
endif
CLOCK_LATENCY_LIMIT ?= 2.7
CLOCK_SKEW_LIMIT ?= 0.6
CLOCK_DIR := $(BUILD)/clock/$(CLOCK_STAGE)
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
CORNER_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(SRAM_NAMES),$(SRAM_LIB_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
CORNER_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach sram,$(SRAM_NAMES),$(SRAM_LIB_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

$(FLOW_DIR)/results/%.def: $(FLOW_DIR)/results/%.odb
	LAYOUT_DB=$< DEF_OUT=$@ $(PNR_EXE) -threads $(SIDE_THREADS) -exit flow/def.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# The final layout is read as it stands, since the rule of the ECO's DEF would run the flow again first.
.PHONY: clock-report
clock-report: $(filter-out $(ECO_DIR)/results/%,$(CLOCK_DESIGN))
	mkdir -p $(CLOCK_DIR)
	@status=0; $(foreach corner,slow fast,$(foreach clock,clk pclk, \
	  CORNER_LIBS="$(CORNER_LIBS_$(corner))" TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  CELL_LEFS="$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAM_NAMES),$(SRAM_LIB_DIR)/lef/$(sram).lef)" \
	  DESIGN=$(CLOCK_DESIGN) SDC_FILE=constraints/arnica_doa_func.sdc PARASITICS=$(CLOCK_PARASITICS) PLATFORM_DIR=$(PLATFORM_DIR) STAGE=$(CLOCK_STAGE) \
	  CLOCK=$(clock) LATENCY_LIMIT=$(CLOCK_LATENCY_LIMIT) SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) REPORT=$(CLOCK_DIR)/$(corner).$(clock).tsv \
	  $(PNR_EXE) -threads $(SIDE_THREADS) -exit scripts/clock_report.tcl > $(CLOCK_DIR)/$(corner).$(clock).log 2>&1 || status=1; \
	  echo "$(corner): $$(grep -h '^clock\|^CLOCK' $(CLOCK_DIR)/$(corner).$(clock).log | tr '\n' ' ')";)) \
	exit $$status

# scan shift through every chain of the routed netlist
SCAN_NETLIST ?= $(ECO_DIR)/results/6_final.v
SCAN_LENGTHS ?= $(FLOW_DIR)/results/scan_lengths.hex
SCAN_DIR := $(BUILD)/scan
CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# The kit's models give every cell a delay of zero, so flops behind a deeper branch of the tree would take the new value of their
# neighbours. A run-time copy gives clock to output 0.1 ns.
.PHONY: scan-shift
scan-shift:
	mkdir -p $(SCAN_DIR)
	sed 's/\((posedge CLK => (Q[_N]* : D))\) = (0.0,0.0)/\1 = (0.1,0.1)/' $(CELL_MODEL_DIR)/sg13g2_stdcell.v > $(SCAN_DIR)/cells.v
	$(SIM) $(SIM_FLAGS) -notimingchecks $(SRAM_MODELS) $(CELL_MODEL_DIR)/sg13g2_udp.v $(SCAN_DIR)/cells.v $(SCAN_NETLIST) \
	  tests/scan/scan_shift_tb.sv --top scan_shift_tb +lengths=$(SCAN_LENGTHS) > $(SCAN_DIR)/scan_shift.log 2>&1; status=$$?; \
	  grep '^SCAN' $(SCAN_DIR)/scan_shift.log; [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/scan_shift.log

# picture of the routed layout with its grid
ROUTED_PICTURE := runs/$(LEVEL)_routed.png

.PHONY: picture-routed
picture-routed: $(ECO_DIR)/results/6_final.def
	DEF_IN=$< PICTURE_OUT=$(ROUTED_PICTURE) PICTURE_GRID=1 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# the ECO stage passes the routed block on to $(FLOW_DIR)/eco/results, where the final layout is read from
.PHONY: eco
eco: final
	FLOW_DIR=$(FLOW_DIR) flow/eco.sh

$(ECO_DIR)/results/6_final.def: eco

# every result from the committed files: the final layout, the project's own checks on it, its picture and the whole sign-off
.PHONY: rebuild
rebuild: eco
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=eco CLOCK_DESIGN=$(ECO_DIR)/results/6_final.def CLOCK_PARASITICS=$(ECO_DIR)/results/6_final.spef
	$(MAKE) --no-print-directory scan-shift
	$(MAKE) --no-print-directory picture-routed
	mkdir -p $(BUILD)/signoff/full
	set -o pipefail; signoff run signoff/arnica_doa.toml -j $(THREADS) --out $(BUILD)/signoff/full | tee $(BUILD)/signoff/full.log

# the scan_en tree in shift mode: its buffers, and the arrival and slew at each kind of pin it ends on
SCAN_ENABLE_DESIGN ?= $(ECO_DIR)/results/6_final.def
SCAN_ENABLE_PARASITICS ?= $(ECO_DIR)/results/6_final.spef
SCAN_ENABLE_DIR ?= $(BUILD)/scan_enable
# buffers are held to the capacitance margin that the flow's repair keeps, a grade's own setting first
CAP_MARGIN ?= $(or $(lastword $(shell sed -n 's/^export CAP_MARGIN *= *//p' flow/config.mk $(LEVEL_CONFIG))),0)

.PHONY: scan-enable-report
scan-enable-report: $(SCAN_ENABLE_DESIGN)
	mkdir -p $(SCAN_ENABLE_DIR)
	@status=0; $(foreach corner,slow fast, \
	  CORNER_LIBS="$(CORNER_LIBS_$(corner))" TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  CELL_LEFS="$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAM_NAMES),$(SRAM_LIB_DIR)/lef/$(sram).lef)" \
	  DESIGN=$< SDC_FILE=constraints/arnica_doa_shift.sdc PARASITICS=$(SCAN_ENABLE_PARASITICS) REPORT=$(SCAN_ENABLE_DIR)/$(corner).tsv CAP_MARGIN=$(CAP_MARGIN) \
	  $(PNR_EXE) -threads $(SIDE_THREADS) -exit scripts/scan_enable_report.tcl > $(SCAN_ENABLE_DIR)/$(corner).log 2>&1 || status=1; \
	  grep -h '^scan_en\|^SCAN_EN' $(SCAN_ENABLE_DIR)/$(corner).log | sed 's/^/$(corner): /';) \
	exit $$status

# hold into every SRAM input at the fast corner on the final layout, in both modes, against the flow's SRAM margin
SRAM_HOLD_DESIGN ?= $(ECO_DIR)/results/6_final.def
SRAM_HOLD_PARASITICS ?= $(ECO_DIR)/results/6_final.spef
SRAM_HOLD_DIR ?= $(BUILD)/sram_hold
SRAM_HOLD_MARGIN ?= $(or $(lastword $(shell sed -n 's/^export SRAM_HOLD_MARGIN *= *//p' flow/config.mk $(LEVEL_CONFIG))),0.1)

.PHONY: sram-hold-report
sram-hold-report: $(SRAM_HOLD_DESIGN)
	mkdir -p $(SRAM_HOLD_DIR)
	@status=0; $(foreach mode,func shift, \
	  CORNER_LIBS="$(CORNER_LIBS_fast)" TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  CELL_LEFS="$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAM_NAMES),$(SRAM_LIB_DIR)/lef/$(sram).lef)" \
	  DESIGN=$< SDC_FILE=constraints/arnica_doa_$(mode).sdc PARASITICS=$(SRAM_HOLD_PARASITICS) REPORT=$(SRAM_HOLD_DIR)/$(mode).tsv \
	  SRAM_HOLD_MARGIN=$(SRAM_HOLD_MARGIN) $(PNR_EXE) -threads $(SIDE_THREADS) -exit scripts/sram_hold_report.tcl > $(SRAM_HOLD_DIR)/$(mode).log 2>&1 || status=1; \
	  grep -h '^sram hold\|^SRAM_HOLD' $(SRAM_HOLD_DIR)/$(mode).log | sed 's/^/$(mode): /';) \
	exit $$status

# setup and hold on the enable of every clock gate, unit and register-bank gates apart, on the final layout
GATE_ENABLE_DIR ?= $(BUILD)/gate_enable

.PHONY: gate-enable-report
gate-enable-report: $(ECO_DIR)/results/6_final.def
	mkdir -p $(GATE_ENABLE_DIR)
	@status=0; $(foreach corner,slow fast, \
	  CORNER_LIBS="$(CORNER_LIBS_$(corner))" TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  CELL_LEFS="$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAM_NAMES),$(SRAM_LIB_DIR)/lef/$(sram).lef)" \
	  DESIGN=$< SDC_FILE=constraints/arnica_doa_func.sdc PARASITICS=$(ECO_DIR)/results/6_final.spef REPORT=$(GATE_ENABLE_DIR)/$(corner).tsv \
	  $(PNR_EXE) -threads $(SIDE_THREADS) -exit scripts/gate_enable_report.tcl > $(GATE_ENABLE_DIR)/$(corner).log 2>&1 || status=1; \
	  grep -h '^gate enable\|^GATE_ENABLE' $(GATE_ENABLE_DIR)/$(corner).log | sed 's/^/$(corner): /';) \
	exit $$status

# the grade's SRAM hold against the flow's margin, open while its row stands in signoff/pending
.PHONY: sram-hold-check
sram-hold-check:
	@status=0; $(MAKE) --no-print-directory sram-hold-report || status=$$?; \
	  if grep -q '^s16_sram_hold_margin ' signoff/pending; then \
	    if [ $$status -eq 0 ]; then echo "sram-hold-check: met, so the row s16_sram_hold_margin must leave signoff/pending"; exit 1; fi; \
	    echo "PENDING sram-hold-check: under the margin (exit $$status), open in signoff/pending"; \
	  else \
	    exit $$status; \
	  fi
