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

# Release 1.2's ECO patches a copy of the sources in build/eco, shared by both grades, and
# builds in the grade's folder.
ECO_SOURCE := build/eco
ECO_PATCH := eco/output_limit.patch
ECO_DESIGN := eco/petrel_mrc$(GRADE_SUFFIX).json

# The sign-off command keeps each configuration's runs in build/signoff, in a folder named after
# the file, for every grade.
SIGNOFF_RUNS := build/signoff
SIGNOFF_SLICE := mrc_slice$(GRADE_SUFFIX)
SIGNOFF_TOP := petrel_mrc$(GRADE_SUFFIX)

.PHONY: all lock model-test cases bench bench-slice mutants early check-floorplan ci signoff clean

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
# Every level from the RTL to GDS and the release 1.2 ECO on the top's final
# database, then the sign-off command on the slice (whose pass the top's levels
# check needs), on the top and on the ECO, then the project's own checks, which
# read the ECO's layout. Each step runs even if an earlier one failed, and the
# make fails if any did.
signoff:
	@status=0; \
	$(MAKE) final-slice views-slice final-top || status=1; \
	$(MAKE) eco-limit || status=1; \
	$(SIGNOFF) run signoff/$(SIGNOFF_SLICE).toml || status=1; \
	$(SIGNOFF) run signoff/$(SIGNOFF_TOP).toml || status=1; \
	$(SIGNOFF) run signoff/$(SIGNOFF_TOP)_eco.toml || status=1; \
	for check in flat-timing flat-ir scan-shift-slice scan-shift-top reset-x check-cells correlation-slice correlation-top; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# ECO: DETECTOR RANGE LIMIT
# Release 1.2 is an ECO on the released layouts. The frozen design's RTL, model, cases and
# testbench are copied to build/eco and patched there, and the ECO's design files in eco/ name
# that copy. The copy serves both grades.
ECO_COPIED := rtl model tb tests

.PHONY: eco-source eco-cases model-test-eco bench-eco mutants-eco

eco-source: $(ECO_SOURCE)/patched

$(ECO_SOURCE)/inputs.stamp: FORCE
	$(call content_stamp,$@,$(ECO_PATCH) $(shell find $(ECO_COPIED) -type f | sort),$(ECO_COPIED))

$(ECO_SOURCE)/patched: $(ECO_SOURCE)/inputs.stamp
	rm -rf $(addprefix $(ECO_SOURCE)/,$(ECO_COPIED)) $@
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH)
	touch $@

# The ECO's model tests, bench and mutants run on the patched copy.
model-test-eco: $(ECO_SOURCE)/patched
	$(PYTHON) $(ECO_SOURCE)/model/test_model.py

bench-eco: $(ECO_SOURCE)/patched
	$(SIGNOFF) run signoff/$(SIGNOFF_TOP)_eco.toml --only lock,design,bench --out $(BUILD)/signoff/bench_eco

mutants-eco: $(ECO_SOURCE)/patched
	$(SIGNOFF) run signoff/$(SIGNOFF_TOP)_eco.toml --only mutants,coverage -j $(MUTANT_CORES) --out $(BUILD)/signoff/mutants_eco

# The patched cases must be the patched model's own output. The floorplan check's sed script
# sits among the cases but is not generated, so it is left out of the comparison.
eco-cases: $(ECO_SOURCE)/patched
	rm -rf $(ECO_SOURCE)/cases_check
	$(PYTHON) $(ECO_SOURCE)/model/make_cases.py --out $(ECO_SOURCE)/cases_check > /dev/null
	diff -r -q -x floorplan_bank_flipped.sed $(ECO_SOURCE)/tests/cases $(ECO_SOURCE)/cases_check

# 900 MHZ GRADE
# Any target with -900 added, such as signoff-900 or views-900, runs for the 900 MHz grade.
%-900:
	$(MAKE) GRADE=900 $*
