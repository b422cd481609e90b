# hand-off views of the layout and of its ECO revision, under $(BUILD)/views/<base|revision>, for either grade
BUILD ?= build
VIEWS_BASE ?= $(BUILD)/flow/eco/results
VIEWS_REVISION ?= $(BUILD)/revision/results
VIEWS_DIR := $(BUILD)/views
VIEWS_THREADS := 2
VIEWS_MODES := func shift
VIEWS_CORNERS := slow typ fast
VIEWS_CLOCKS := clk pclk

# the block's name and macros, from the grade's design file
VIEWS_DESIGN := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
VIEWS_SRAMS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')

# libraries of each corner
VIEWS_PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_CELL_LIB_DIR := $(VIEWS_PLATFORM_DIR)/lib
VIEWS_SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_TECH_LEF := $(VIEWS_PLATFORM_DIR)/lef/sg13g2_tech.lef
VIEWS_CELL_LEFS := $(VIEWS_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(VIEWS_SRAMS:%=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/%.lef)
VIEWS_LIBS_slow := $(VIEWS_CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(VIEWS_SRAMS:%=$(VIEWS_SRAM_LIB_DIR)/%_slow_1p08V_125C.lib)
VIEWS_LIBS_typ := $(VIEWS_CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(VIEWS_SRAMS:%=$(VIEWS_SRAM_LIB_DIR)/%_typ_1p20V_25C.lib)
VIEWS_LIBS_fast := $(VIEWS_CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(VIEWS_SRAMS:%=$(VIEWS_SRAM_LIB_DIR)/%_fast_1p32V_m55C.lib)

# extraction rules of each corner
# The platform has one set, so every corner's SPEF is extracted with it. The kit's min, nom and max sets
# (libs.tech/librelane/openrcx) gave 2.2 to 2.8 times its capacitance on this block and are not used.
VIEWS_RULES_slow ?= $(VIEWS_PLATFORM_DIR)/rcx_patterns.rules
VIEWS_RULES_typ ?= $(VIEWS_RULES_slow)
VIEWS_RULES_fast ?= $(VIEWS_RULES_slow)

# constraints of each mode, the same for both grades; the revision has its own functional SDC once it exists
VIEWS_SDC_base_func := constraints/arnica_doa_func.sdc
VIEWS_SDC_base_shift := constraints/arnica_doa_shift.sdc
VIEWS_SDC_revision_func := $(firstword $(wildcard constraints/arnica_doa_eco_func.sdc) constraints/arnica_doa_func.sdc)
VIEWS_SDC_revision_shift := constraints/arnica_doa_shift.sdc

# an arc of each mode that the check compares across the corners, and inputs that must have checks on a clock
VIEWS_ARC_func := clk res_data[0]
VIEWS_ARC_shift := clk scan_out[0]
VIEWS_CHECKED_func := clk snap_valid pclk apb_psel
VIEWS_CHECKED_shift := clk scan_in[0] clk scan_en pclk scan_en

.PHONY: views views-base views-revision pins-base-doc
views: views-base views-revision

# $(call views_check_lef,lef,pin_table,work_dir): the abstract read back in OpenROAD against the pin table
views_check_lef = TECH_LEF=$(VIEWS_TECH_LEF) DESIGN=$(VIEWS_DESIGN) BLOCK_LEF=$(1) PIN_TABLE=$(2) \
  READBACK_LEF=$(3)/lef_readback.lef openroad -no_splash -threads $(VIEWS_THREADS) -exit flow/views_check_lef.tcl

# $(call views_check_lib,views_dir,mode): the three corners' timing views of one mode read back in OpenSTA
views_check_lib = VIEWS=$(1) MODE=$(2) DESIGN=$(VIEWS_DESIGN) CORNERS="$(VIEWS_CORNERS)" ARC="$(VIEWS_ARC_$(2))" \
  CHECKED_PORTS="$(VIEWS_CHECKED_$(2))" sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/views_check_lib.tcl

# Inputs are named by absolute path, so that no rule of the layout flow is started for them: the views are made
# from results that stand, and a missing one stops the build.
# $(call views_revision,NAME,RESULTS)
define views_revision
views-$(1): $(VIEWS_DIR)/$(1)/checked

$(abspath $(2))/6_final.odb $(abspath $(2))/6_final.def $(abspath $(2))/6_final.gds $(abspath $(2))/6_final.v:
	@echo "views: $$@ is missing, so the $(1) views can't be made"; exit 1

$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN).gds: $(abspath $(2))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN).v: $(abspath $(2))/6_final.v
	mkdir -p $$(@D)
	cp $$< $$@

# the writer's abstract, then every signal pin's antenna figures from the routed wires and the cells' abstracts
$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN).lef: $(abspath $(2))/6_final.odb flow/views_abstract.tcl flow/views_antenna.tcl
	mkdir -p $$(@D)/logs $$(@D)/work
	LAYOUT_DB=$$< LEF_OUT=$$(@D)/work/abstract.lef $(PNR_EXE) -threads $(VIEWS_THREADS) -exit flow/views_abstract.tcl > $$(@D)/logs/lef.log 2>&1 \
	  || { tail -20 $$(@D)/logs/lef.log; exit 1; }
	LAYOUT_DB=$$< LEF_IN=$$(@D)/work/abstract.lef LEF_OUT=$$@.part TABLE_OUT=$$(@D)/work/antenna.tsv \
	  $(PNR_EXE) -threads $(VIEWS_THREADS) -exit flow/views_antenna.tcl > $$(@D)/logs/antenna.log 2>&1; \
	  status=$$$$?; grep -h '^views' $$(@D)/logs/antenna.log; [ $$$$status -eq 0 ] || { tail -5 $$(@D)/logs/antenna.log; exit 1; }
	mv $$@.part $$@

$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN)_pins.tsv: $(abspath $(2))/6_final.def scripts/pin_table.tcl
	mkdir -p $$(@D)
	tclsh scripts/pin_table.tcl $$< $$@.part
	mv $$@.part $$@

$(VIEWS_DIR)/$(1)/work/lef.checked: $(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN).lef $(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN)_pins.tsv flow/views_check_lef.tcl
	mkdir -p $$(@D)
	$$(call views_check_lef,$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN).lef,$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN)_pins.tsv,$(VIEWS_DIR)/$(1)/work) \
	  > $(VIEWS_DIR)/$(1)/logs/check_lef.log 2>&1; status=$$$$?; grep -h '^views' $(VIEWS_DIR)/$(1)/logs/check_lef.log; [ $$$$status -eq 0 ]
	touch $$@

$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN)_clock.tsv: $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(1)/work/clock_%.tsv)
	{ printf 'corner\tclock\tsinks\tearliest_ns\tlatest_ns\tskew_ns\tearliest_sink\tlatest_sink\tread_on\n'; \
	  $(foreach corner,$(VIEWS_CORNERS),sed 's/^/$(corner)\t/' $(VIEWS_DIR)/$(1)/work/clock_$(corner).tsv;) } > $$@.part
	mv $$@.part $$@

$(VIEWS_DIR)/$(1)/checked: $(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN).gds $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN)_%.spef) \
  $(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN)_clock.tsv \
  $(VIEWS_MODES:%=$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN)_%.sdc) $(VIEWS_DIR)/$(1)/work/lef.checked $(VIEWS_MODES:%=$(VIEWS_DIR)/$(1)/work/%.checked)
	touch $$@
endef

# The copy for the timing views keeps the name of its source, so that a change of source remakes the views.
views_model_sdc = $(VIEWS_DIR)/$(1)/work/$(notdir $(VIEWS_SDC_$(1)_$(2)))

# $(call views_mode,NAME,MODE): the SDC as signed off, and a copy without driving cells for the timing views
# A driving cell at the clock ports would be counted into every arc of the views, and the top adds its own.
define views_mode
$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN)_$(2).sdc: $(VIEWS_SDC_$(1)_$(2)) $(call views_model_sdc,$(1),$(2))
	mkdir -p $$(@D)
	cp $$< $$@

$(call views_model_sdc,$(1),$(2)): $(VIEWS_SDC_$(1)_$(2))
	mkdir -p $$(@D)
	awk '/^[ \t]*set_driving_cell/ { skip = 1 } !skip { print } !/\\$$$$/ { skip = 0 }' $$< > $$@.part
	! grep -v '^[ \t]*#' $$@.part | grep -n set_driving_cell || { echo "views: $$< sets a driving cell that can't be filtered"; exit 1; }
	mv $$@.part $$@

$(VIEWS_DIR)/$(1)/work/$(2).checked: $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN)_$(2)_%.lib) $(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN).v \
  $(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN)_pins.tsv flow/views_check_lib.tcl
	$$(call views_check_lib,$(VIEWS_DIR)/$(1),$(2)) > $(VIEWS_DIR)/$(1)/logs/check_$(2).log 2>&1; \
	  status=$$$$?; grep -h '^views' $(VIEWS_DIR)/$(1)/logs/check_$(2).log; [ $$$$status -eq 0 ]
	touch $$@
endef

# $(call views_corner,NAME,RESULTS,CORNER)
define views_corner
$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN)_$(3).spef: $(abspath $(2))/6_final.odb $(VIEWS_RULES_$(3)) flow/views_extract.tcl
	mkdir -p $$(@D)/logs
	LAYOUT_DB=$$< EXTRACTION_RULES=$(VIEWS_RULES_$(3)) SPEF_OUT=$$@.part \
	  $(PNR_EXE) -threads $(VIEWS_THREADS) -exit flow/views_extract.tcl > $$(@D)/logs/spef_$(3).log 2>&1 \
	  || { tail -20 $$(@D)/logs/spef_$(3).log; exit 1; }
	mv $$@.part $$@
endef

# $(call views_model,NAME,RESULTS,MODE,CORNER): one session for each mode and corner
# With several corners loaded, the fast view would get the slow corner's clock to output.
define views_model
$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN)_$(3)_$(4).lib: $(abspath $(2))/6_final.odb $(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN)_$(4).spef \
  $(call views_model_sdc,$(1),$(3)) flow/views_model.tcl
	mkdir -p $$(@D)/logs
	CORNER_LIBS="$(VIEWS_LIBS_$(4))" LAYOUT_DB=$$< SPEF=$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN)_$(4).spef MODEL_SDC=$(call views_model_sdc,$(1),$(3)) \
	  DESIGN=$(VIEWS_DESIGN) LIBRARY=$(LEVEL)_$(3)_$(4) LIBERTY_OUT=$$@.part \
	  $(PNR_EXE) -threads $(VIEWS_THREADS) -exit flow/views_model.tcl > $$(@D)/logs/lib_$(3)_$(4).log 2>&1 \
	  || { tail -20 $$(@D)/logs/lib_$(3)_$(4).log; exit 1; }
	mv $$@.part $$@
endef

# $(call views_clock,NAME,RESULTS,CORNER): insertion delay and skew of each clock on the routed layout, one session
# a clock, read as the timing views are (the corner's SPEF, the SDC without driving cells)
define views_clock
$(VIEWS_DIR)/$(1)/work/clock_$(3).tsv: $(abspath $(2))/6_final.def $(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN)_$(3).spef \
  $(call views_model_sdc,$(1),func) scripts/clock_report.tcl
	mkdir -p $$(@D) $(VIEWS_DIR)/$(1)/logs
	rm -f $$@.part
	for clock in $(VIEWS_CLOCKS); do \
	  log=$(VIEWS_DIR)/$(1)/logs/clock_$(3)_$$$$clock.log; \
	  CORNER_LIBS="$(VIEWS_LIBS_$(3))" TECH_LEF=$(VIEWS_TECH_LEF) CELL_LEFS="$(VIEWS_CELL_LEFS)" PLATFORM_DIR=$(VIEWS_PLATFORM_DIR) \
	    DESIGN=$$< PARASITICS=$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN)_$(3).spef SDC_FILE=$(call views_model_sdc,$(1),func) \
	    STAGE="$(LEVEL) $(1)" CLOCK=$$$$clock LATENCY_LIMIT=$(CLOCK_LATENCY_LIMIT) SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	    REPORT=$$(@D)/clock_$(3)_$$$$clock.sinks.tsv SUMMARY=$$@.part \
	    $(PNR_EXE) -threads $(VIEWS_THREADS) -exit scripts/clock_report.tcl > $$$$log 2>&1; \
	  status=$$$$?; grep -h '^clock\|^CLOCK' $$$$log | sed 's/^/views $(3): /'; [ $$$$status -eq 0 ] || exit 1; \
	done
	mv $$@.part $$@
endef

VIEWS_RESULTS_base := $(VIEWS_BASE)
VIEWS_RESULTS_revision := $(VIEWS_REVISION)
$(foreach name,base revision, \
  $(eval $(call views_revision,$(name),$(VIEWS_RESULTS_$(name)))) \
  $(foreach mode,$(VIEWS_MODES),$(eval $(call views_mode,$(name),$(mode)))) \
  $(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(name),$(VIEWS_RESULTS_$(name)),$(corner)))) \
  $(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_clock,$(name),$(VIEWS_RESULTS_$(name)),$(corner)))) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
    $(eval $(call views_model,$(name),$(VIEWS_RESULTS_$(name)),$(mode),$(corner))))))

# the checks on faulty copies of the layout's views, each of which they must fail on that fault alone
VIEWS_NEGATIVE_DIR := $(VIEWS_DIR)/negative

.PHONY: views-check-negative views-check-negative-lef views-check-negative-lib
views-check-negative: views-check-negative-lef views-check-negative-lib

# the abstract without its antenna statements
views-check-negative-lef: $(VIEWS_DIR)/base/$(VIEWS_DESIGN).lef $(VIEWS_DIR)/base/$(VIEWS_DESIGN)_pins.tsv
	mkdir -p $(VIEWS_NEGATIVE_DIR)
	grep -v '^[[:space:]]*ANTENNA' $< > $(VIEWS_NEGATIVE_DIR)/$(VIEWS_DESIGN).lef
	@if grep -q ANTENNA $(VIEWS_NEGATIVE_DIR)/$(VIEWS_DESIGN).lef; then echo "views-check-negative: the copy still holds antenna statements"; exit 1; fi
	@log=$(VIEWS_NEGATIVE_DIR)/check_lef.log; \
	  if $(call views_check_lef,$(VIEWS_NEGATIVE_DIR)/$(VIEWS_DESIGN).lef,$(VIEWS_DIR)/base/$(VIEWS_DESIGN)_pins.tsv,$(VIEWS_NEGATIVE_DIR)) > $$log 2>&1; then \
	    echo "views-check-negative: the copy without antenna figures passed the check"; exit 1; \
	  elif ! grep -q '^views FAIL .* pin .* has no antenna ' $$log; then \
	    echo "views-check-negative: the check failed without naming a missing antenna figure"; tail -5 $$log; exit 1; \
	  elif ! grep -q ' 0 differing from the pin table' $$log; then \
	    echo "views-check-negative: the copy differs from the pin table too, so the failure proves nothing"; grep '^views' $$log | tail -5; exit 1; \
	  fi; \
	  grep '^views LEF antenna' $$log | sed 's/^/views-check-negative: /'; \
	  for kind in gate diffusion metal; do \
	    echo "views-check-negative: $$(grep -c "^views FAIL .* has no antenna $$kind area" $$log) pins without antenna $$kind area"; \
	  done; \
	  echo "views-check-negative: the check fails as it must, first with:$$(grep -m1 '^views FAIL' $$log | sed 's/^views FAIL//')"

# the functional views with the slow corner's tables in the fast view, and with a hold check missing from the fast view
VIEWS_LIB_FAULTS := swapped removed
VIEWS_LIB_FAULT_ARGS_removed := snap_valid clk hold_rising
VIEWS_LIB_FAILURE_swapped := views FAIL func: the arc is not faster at each corner after the first
VIEWS_LIB_FAILURE_removed := views FAIL func fast has no hold check of snap_valid against clk

views-check-negative-lib: $(VIEWS_DIR)/base/work/func.checked
	@failed=0; for fault in $(VIEWS_LIB_FAULTS); do \
	  dir=$(VIEWS_NEGATIVE_DIR)/lib_$$fault; log=$$dir/check.log; \
	  rm -rf $$dir && mkdir -p $$dir/work; \
	  ln -s $(abspath $(VIEWS_DIR)/base/$(VIEWS_DESIGN).v) $(abspath $(VIEWS_DIR)/base/$(VIEWS_DESIGN)_pins.tsv) $$dir/; \
	  case $$fault in \
	    swapped) args=""; expected="$(VIEWS_LIB_FAILURE_swapped)";; \
	    removed) args="$(VIEWS_LIB_FAULT_ARGS_removed)"; expected="$(VIEWS_LIB_FAILURE_removed)";; \
	  esac; \
	  python3 tests/views/doctor_lib.py $$fault $(VIEWS_DIR)/base $$dir $(VIEWS_DESIGN) func $$args || exit 1; \
	  if $(call views_check_lib,$$dir,func) > $$log 2>&1; then \
	    echo "views-check-negative: $$fault passed the Liberty check"; failed=1; \
	  elif ! grep -qxF "$$expected" $$log; then \
	    echo "views-check-negative: $$fault failed without the line: $$expected"; grep '^views' $$log | tail -5; failed=1; \
	  elif grep '^views FAIL' $$log | grep -vxF -e "$$expected" -e "views FAIL func Liberty" | grep -q .; then \
	    echo "views-check-negative: $$fault failed on more than its fault"; grep '^views FAIL' $$log; failed=1; \
	  else \
	    echo "views-check-negative: $$fault fails as it must:$$(echo "$$expected" | sed 's/^views FAIL//')"; \
	    grep '^views func:' $$log | grep -v 'ports in' | sed "s/^/views-check-negative: $$fault: /"; \
	  fi; \
	done; exit $$failed

# the committed pin table of the base
pins-base-doc: $(abspath $(VIEWS_BASE))/6_final.def
	tclsh scripts/pin_table.tcl $(VIEWS_BASE)/6_final.def doc/pins_base.rst "Arnica-DOA pin order of the base layout"
