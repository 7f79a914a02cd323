PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
MUTANT_CORES ?= 12
export TMPDIR ?= /tmp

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
	$(SIGNOFF) run signoff/petrel_mrc.toml --only lock,design,bench --out build/signoff/bench_top

bench-slice:
	$(SIGNOFF) run signoff/mrc_slice.toml --only lock,design,bench --out build/signoff/bench_slice

mutants:
	$(SIGNOFF) run signoff/petrel_mrc.toml --only mutants,coverage -j $(MUTANT_CORES) --out build/signoff/mutants

clean:
	rm -rf build/mrc_slice build/petrel_mrc build/tech build/signoff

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
	$(SIGNOFF) run signoff/mrc_slice.toml || status=1; \
	$(SIGNOFF) run signoff/petrel_mrc.toml || status=1; \
	for check in flat-timing flat-ir scan-shift-slice scan-shift-top reset-x check-cells correlation-slice correlation-top; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status
