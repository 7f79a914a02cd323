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
