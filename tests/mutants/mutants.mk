BUILD ?= build
MUTANT_DIR ?= $(BUILD)/mutants
MUTANT_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MUTANT_PROOF_S ?= 1800
MUTANTS := table_enable track_gate covariance_gate

include tools/mutant_proofs.mk

# The table mutant enables its macro at idle edges, so that macro is modelled in both designs instead of cut.
table_enable_MITER := -k u_angle.u_table.u_macro -m tests/mutants/table_macro.v

.PHONY: mutant-proofs $(MUTANTS:%=mutant-proof-%) $(MUTANTS:%=mutant-equivalence-%)
mutant-proofs: $(MUTANTS:%=mutant-proof-%)

# references
$(MUTANT_DIR)/golden/reference.v: $(MUTANT_RTL)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call mutant_reference,$@,$(MUTANT_RTL))

$(MUTANTS:%=$(MUTANT_DIR)/%/reference.v): $(MUTANT_DIR)/%/reference.v: $(MUTANT_RTL) tests/mutants/apply.py
	rm -rf $(@D) && mkdir -p $(@D)
	$(call mutant_reference,$@,$$(python3 tests/mutants/apply.py $* $(@D)/rtl))

# miter proofs, which pass on a proof alone
$(MUTANTS:%=mutant-proof-%): mutant-proof-%: $(MUTANT_DIR)/golden/reference.v $(MUTANT_DIR)/%/reference.v
	tests/mutants/miter.sh $($*_MITER) $(MUTANT_DIR)/golden/reference.v $(MUTANT_DIR)/$*/reference.v \
	  $(MUTANT_DIR)/$*/miter $(MUTANT_PROOF_S)

# the checker's attempt with the macros compared at their pins
$(MUTANTS:%=mutant-equivalence-%): mutant-equivalence-%: $(MUTANT_DIR)/golden/reference.v $(MUTANT_DIR)/%/reference.v
	$(call mutant_equivalence,$(MUTANT_DIR)/$*/equivalence,$(MUTANT_DIR)/golden/reference.v,$(CURDIR)/$(MUTANT_DIR)/$*/reference.v)
