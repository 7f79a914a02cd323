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
# Every level from the RTL to GDS, then the sign-off command on the slice (whose
# pass the top's levels check needs) and on the top, then the project's own checks.
# Each step runs even if an earlier one failed, and the make fails if any did.
signoff:
	@status=0; \
	$(MAKE) final-slice views-slice final-top || status=1; \
	$(SIGNOFF) run signoff/$(SIGNOFF_SLICE).toml || status=1; \
	$(SIGNOFF) run signoff/$(SIGNOFF_TOP).toml || status=1; \
	for check in flat-timing flat-ir scan-shift-slice scan-shift-top reset-x check-cells correlation-slice correlation-top; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# 900 MHZ GRADE
# Any target with -900 added, such as signoff-900 or views-900, runs for the 900 MHz grade.
%-900:
	$(MAKE) GRADE=900 $*
