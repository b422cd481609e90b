# sign-off of the base, the speed grade and the ECO revision of each from the committed files
# Each configuration runs whole with --record, so runs/signoff.csv holds the figures of this build; commit it afterwards.
# The configurations run one at a time across both levels, the grade first since its layout closes with the least
# margin, and each run's wall time and the machine's peak memory go to $(MEMORY_RECORD). The release bars compare
# the record, so they take runs of their own (make release).
SIGNOFF_JOBS ?= 7
SIGNOFF_FLAGS ?= --record
SIGNOFF_OUT := $(BUILD)/signoff

MEMORY_RECORD := build/signoff/memory.tsv

# $(call signoff_whole,configuration,out_dir): passes only on SIGNOFF PASS
define signoff_whole
mkdir -p $(2) $(dir $(MEMORY_RECORD))
scripts/peak_memory.sh $(MEMORY_RECORD) signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(2) > $(2).log 2>&1; \
  tail -3 $(2).log
tail -1 $(2).log | grep -q '^SIGNOFF PASS'
endef

# $(call own_checks,label,targets): runs every target, prints one line each, and fails if any failed
# A check that ends PENDING is open in signoff/pending and is counted apart.
define own_checks
@passed=0; failed=0; pending=0; \
for step in $(2); do \
  start=$$(date +%s); \
  $(MAKE) --no-print-directory $$step 2>&1 | tee $(SIGNOFF_OUT)/$(1).$$step.log; \
  if [ $${PIPESTATUS[0]} -ne 0 ]; then result=FAILED; failed=$$((failed + 1)); \
  elif grep -q '^PENDING' $(SIGNOFF_OUT)/$(1).$$step.log; then result="PENDING (open in signoff/pending)"; pending=$$((pending + 1)); \
  else result=passed; passed=$$((passed + 1)); fi; \
  echo "$(1): $$step $$result in $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_OUT)/$(1).checks; \
done; \
echo "$(1): $$passed passed, $$pending pending, $$failed failed" | tee -a $(SIGNOFF_OUT)/$(1).checks; \
[ $$failed -eq 0 ]
endef

.PHONY: signoff signoff-base signoff-revision signoff-grade checks-base checks-revision checks-grade release
.PHONY: clock-report-base scan-shift-revision

signoff:
	mkdir -p $(SIGNOFF_OUT) build/s16/signoff && rm -f $(SIGNOFF_OUT)/*.checks build/s16/signoff/*.checks $(MEMORY_RECORD)
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory revision
	$(MAKE) --no-print-directory eco GRADE=s16
	$(MAKE) --no-print-directory revision GRADE=s16
	@status=0; \
	$(MAKE) --no-print-directory signoff-grade GRADE=s16 || status=1; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-revision GRADE=s16 || status=1; \
	$(MAKE) --no-print-directory signoff-revision || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory views GRADE=s16 || status=1; \
	$(MAKE) --no-print-directory checks-base || status=1; \
	$(MAKE) --no-print-directory checks-revision || status=1; \
	$(MAKE) --no-print-directory checks-grade GRADE=s16 || status=1; \
	$(MAKE) --no-print-directory checks-revision GRADE=s16 || status=1; \
	cat $(SIGNOFF_OUT)/*.checks build/s16/signoff/*.checks $(MEMORY_RECORD); exit $$status

signoff-base: eco
	$(call signoff_whole,signoff/arnica_doa.toml,$(SIGNOFF_OUT)/base)

signoff-revision: revision
	$(call signoff_whole,signoff/$(LEVEL)_eco.toml,$(SIGNOFF_OUT)/revision)

# the speed grade, with GRADE=s16
signoff-grade: eco
	$(call signoff_whole,signoff/$(LEVEL).toml,$(SIGNOFF_OUT)/grade)

# the project's own checks of each revision
clock-report-base:
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=base CLOCK_DESIGN=$(ECO_DIR)/results/6_final.def CLOCK_PARASITICS=$(ECO_DIR)/results/6_final.spef

scan-shift-revision:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(REVISION_RESULTS)/6_final.v SCAN_DIR=$(BUILD)/scan/revision

checks-base:
	$(call own_checks,base,clock-report-base scan-shift xcheck bench bench-fb-bound-negative bench-reset-crossing bench-reset-crossing-negative \
	  bench-reset-pulse bench-reset-pulse-negative mutant-bound check-floorplan equivalence equivalence-final equivalence-negative equivalence-parts-negative views-check-negative)

# the revision of either grade; the base's lines keep the label revision
REVISION_LABEL := $(if $(GRADE),$(LEVEL)_eco,revision)

checks-revision:
	$(call own_checks,$(REVISION_LABEL),revision-compare revision-compare-negative revision-clock scan-shift-revision revision-equivalence revision-equivalence-negative)

# the speed grade's own checks, with GRADE=s16
checks-grade:
	$(call own_checks,$(LEVEL),clock-report-base scan-shift xcheck xcheck-final bench-reset-crossing bench-reset-crossing-negative bench-reset-pulse \
	  check-floorplan scan-enable-report gate-enable-report sram-hold-check equivalence equivalence-final equivalence-gate-negative \
	  views-check-negative)

# the release bars: nothing may be open in any configuration
# The configurations run one after the other, as in make signoff: side by side their sign-off runs held 46.3 GB of
# the machine's 47.2 GB at the peak (release 1.2 build, runs/release.rst), and release 1.1's ECO run was killed for
# lack of memory that way.
RELEASE_CONFIGS := arnica_doa arnica_doa_eco arnica_doa_s16 arnica_doa_s16_eco

.PHONY: $(RELEASE_CONFIGS:%=release-%)
release:
	mkdir -p $(SIGNOFF_OUT) && rm -f $(RELEASE_MEMORY_RECORD)
	@status=0; for config in $(RELEASE_CONFIGS); do $(MAKE) --no-print-directory release-$$config || status=1; done; \
	for config in $(RELEASE_CONFIGS); do echo "release $$config: $$(tail -1 $(SIGNOFF_OUT)/release_$$config.log)"; done; \
	cat $(RELEASE_MEMORY_RECORD); exit $$status

RELEASE_MEMORY_RECORD := build/signoff/release_memory.tsv

$(RELEASE_CONFIGS:%=release-%): release-%:
	mkdir -p $(dir $(RELEASE_MEMORY_RECORD))
	scripts/peak_memory.sh $(RELEASE_MEMORY_RECORD) signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_OUT)/release_$* \
	  > $(SIGNOFF_OUT)/release_$*.log 2>&1; \
	  tail -1 $(SIGNOFF_OUT)/release_$*.log | grep -q '^SIGNOFF PASS'
