PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
MUTANT_CORES ?= 12
export TMPDIR ?= /tmp

# SPEED GRADES
# GRADE is empty for the released 800 MHz grade and 900 for the 900 MHz one. The 900 MHz grade
# builds under build/900 and reads the constraints, design files and sign-off configurations
# whose names end in _900.
GRADE ?=
ifneq ($(filter-out 900,$(GRADE)),)
$(error GRADE is empty for 800 MHz or 900, not $(GRADE))
endif
BUILD := build$(if $(GRADE),/$(GRADE))
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
TOP_DESIGN := $(if $(GRADE),designs/petrel_mrc$(GRADE_SUFFIX).json,design.json)
SLICE_DESIGN := designs/mrc_slice$(GRADE_SUFFIX).json

# The sign-off command keeps each configuration's runs in build/signoff, in a folder named after
# the file, for every grade.
SIGNOFF_RUNS := build/signoff
SIGNOFF_SLICE := mrc_slice$(GRADE_SUFFIX)
SIGNOFF_TOP := petrel_mrc$(GRADE_SUFFIX)

.PHONY: all lock model-test cases cases-check bench bench-slice mutants early check-floorplan ci signoff clean

all: place-slice place-top

-include tools/synth.mk
-include tools/pnr.mk
-include tools/sim.mk
-include tools/checks.mk
-include tools/views.mk

# MODEL
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/make_cases.py

# SIGN-OFF GROUPS USED WHILE WORKING
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/$(SIGNOFF_TOP).toml --only lock,design,bench --out $(BUILD)/signoff/bench_top

bench-slice:
	$(SIGNOFF) run signoff/$(SIGNOFF_SLICE).toml --only lock,design,bench --out $(BUILD)/signoff/bench_slice

mutants:
	$(SIGNOFF) run signoff/$(SIGNOFF_TOP).toml --only mutants,coverage -j $(MUTANT_CORES) --out $(BUILD)/signoff/mutants

clean:
	rm -rf $(BUILD)/mrc_slice $(BUILD)/petrel_mrc $(BUILD)/tech $(BUILD)/signoff \
	  $(if $(GRADE),$(SIGNOFF_RUNS)/$(SIGNOFF_SLICE) $(SIGNOFF_RUNS)/$(SIGNOFF_TOP))

# LANDING CHECKS
ci:
	bash tests/ci.sh

# FULL SIGN-OFF
# Every level from the RTL to GDS, then the sign-off command on the slice
# (whose pass the top's levels check needs) and on the top, then the project's
# own checks. Each step runs even if an earlier one failed, and the make fails
# if any did.
signoff:
	@status=0; \
	$(MAKE) final-slice views-slice final-top || status=1; \
	$(SIGNOFF) run signoff/$(SIGNOFF_SLICE).toml || status=1; \
	$(SIGNOFF) run signoff/$(SIGNOFF_TOP).toml || status=1; \
	for check in flat-timing flat-ir scan-shift-slice scan-shift-top reset-x check-cells check-spares correlation-slice correlation-top; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# The test inputs must be the model's own output. The floorplan check's sed script and the metal
# ECO's edit list sit among the cases but are written by hand, so they are left out of the comparison.
cases-check:
	rm -rf $(BUILD)/cases_check
	$(PYTHON) model/make_cases.py --out $(BUILD)/cases_check > /dev/null
	diff -r -q -x floorplan_bank_flipped.sed -x metal_eco_revision.txt tests/cases $(BUILD)/cases_check

# 900 MHZ GRADE
# Any target with -900 added, such as signoff-900 or views-900, runs for the 900 MHz grade.
%-900:
	$(MAKE) GRADE=900 $*

# PLANTED FAULT: REVISION BIT
# A copy of the RTL with bit 8 of the STATUS revision moved to its other tie cell (0x21) must fail
# the bench on the revision check. The copy's design file names the copied RTL and the same bench,
# and its configuration includes the locked limits as the top's does.
REVISION_FAULT := build/revision_fault

.PHONY: bench-revision-fault

bench-revision-fault:
	rm -rf $(REVISION_FAULT)
	mkdir -p $(REVISION_FAULT)
	cp -r rtl $(REVISION_FAULT)/rtl
	sed -i "s/REVISION = 8'h20;/REVISION = 8'h21;/" $(REVISION_FAULT)/rtl/mrc_revision.sv
	@if cmp -s rtl/mrc_revision.sv $(REVISION_FAULT)/rtl/mrc_revision.sv; then \
	  echo "bench-revision-fault: the edit left the copy of mrc_revision.sv unchanged"; exit 1; \
	fi
	sed 's#"rtl/#"$(REVISION_FAULT)/rtl/#' design.json > $(REVISION_FAULT)/petrel_mrc.json
	@if grep -q '"rtl/' $(REVISION_FAULT)/petrel_mrc.json || ! grep -q '"$(REVISION_FAULT)/rtl/mrc_revision.sv"' $(REVISION_FAULT)/petrel_mrc.json; then \
	  echo "bench-revision-fault: the design file does not name the copied RTL"; exit 1; \
	fi
	printf '%s\n' 'include = ["signoff/petrel_mrc.limits.toml"]' 'design = "$(REVISION_FAULT)/petrel_mrc.json"' \
	  '' '[[macro]]' 'name = "fakeram_256x64"' '' '[[macro]]' 'name = "mrc_slice"' \
	  > $(REVISION_FAULT)/petrel_mrc_revision_fault.toml
	$(SIGNOFF) run $(REVISION_FAULT)/petrel_mrc_revision_fault.toml --only lock,design,bench \
	  --out $(REVISION_FAULT)/bench > $(REVISION_FAULT)/signoff.log 2>&1 || true
	@cat $(REVISION_FAULT)/signoff.log
	@grep -q '^PASS  design' $(REVISION_FAULT)/signoff.log || \
	  { echo "bench-revision-fault: the copy did not pass the design check"; exit 1; }
	@grep -q '^FAIL  bench' $(REVISION_FAULT)/signoff.log || \
	  { echo "bench-revision-fault: the bench did not fail on the fault"; exit 1; }
	@runs=$$(ls $(REVISION_FAULT)/bench/bench/run.*.log | wc -l); \
	caught=$$(grep -l 'BENCH FAIL .*revision 21, expected 20' $(REVISION_FAULT)/bench/bench/run.*.log | wc -l); \
	echo "bench-revision-fault: $$caught of $$runs runs failed on the revision"; \
	test $$runs -gt 0 && test $$caught -eq $$runs
