PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
MUTANT_CORES ?= 12
export TMPDIR ?= /tmp

# SPEED GRADES AND THE DERIVATIVE
# GRADE is empty for the 800 MHz grade, 900 for the 900 MHz one and narrow for the narrow
# derivative. Each builds under build/GRADE and reads the design files, settings and sign-off
# configurations whose names end in _GRADE. The derivative runs at 800 MHz, so it takes the
# 800 MHz constraints.
GRADE ?=
ifneq ($(filter-out 900 narrow,$(GRADE)),)
$(error GRADE is empty for 800 MHz, 900 or narrow, not $(GRADE))
endif
BUILD := build$(if $(GRADE),/$(GRADE))
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
SDC_SUFFIX := $(if $(filter 900,$(GRADE)),_900)
TOP_DESIGN := $(if $(GRADE),designs/petrel_mrc$(GRADE_SUFFIX).json,design.json)
SLICE_DESIGN := designs/mrc_slice$(GRADE_SUFFIX).json

# A run made by hand keeps its folder in build/signoff, named after the configuration. The whole
# runs of make signoff go to $(BUILD)/signoff_runs, which the project's own checks read, so that a
# run made by hand meanwhile cannot empty a folder that those checks still read.
SIGNOFF_RUNS := $(BUILD)/signoff_runs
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
	rm -rf $(BUILD)/mrc_slice $(BUILD)/petrel_mrc $(BUILD)/tech $(SIGNOFF_RUNS)

# LANDING CHECKS
ci:
	bash tests/ci.sh

# RELEASED LAYOUTS
# Releases 2.0 and 2.1 are rebuilt from release 2.1's commit in a folder of their own, one for
# each grade, so the mainline's sources and scripts can change without touching them. That
# commit's own make signoff builds both levels, checks the 2.0 base's checksums, signs off the
# base and the metal-only ECO and runs its own checks; then the base and the ECO'd top are held to
# the checksums in releases/.
RELEASE_COMMIT := 23f9eb02abc0145bb1e6ed2741cd3cd2ea1fc5d5
RELEASE_DIR := $(BUILD)/release_2_1
RELEASE_SUMS := releases/release_2_0.md5 releases/release_2_1.md5
RELEASE_LINES = grep -h -E '  build/$(if $(GRADE),$(GRADE)/)(mrc_slice|petrel_mrc)/[a-z_]+/[a-z_]+\.(def|gds)$$' $(RELEASE_SUMS)

.PHONY: release-source release-signoff check-release check-release-fails

release-source: $(RELEASE_DIR)/source.stamp

# A folder left from another commit is emptied first, its build included.
$(RELEASE_DIR)/source.stamp:
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	git archive --format=tar $(RELEASE_COMMIT) | tar -x -C $(RELEASE_DIR)
	echo $(RELEASE_COMMIT) > $@

release-signoff: $(RELEASE_DIR)/source.stamp
	$(MAKE) -C $(RELEASE_DIR) signoff GRADE=$(GRADE) SIGNOFF=$(SIGNOFF) PYTHON=$(PYTHON) MUTANT_CORES=$(MUTANT_CORES)

check-release:
	@test $$($(RELEASE_LINES) | wc -l) -eq 6 || { echo "check-release: releases/ lacks this grade's six files"; exit 1; }
	$(RELEASE_LINES) | (cd $(RELEASE_DIR) && md5sum -c)

# One digit of the ECO'd top's DEF checksum changed must fail.
check-release-fails:
	@$(RELEASE_LINES) | awk '/metal_eco.petrel_mrc.def$$/ { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } 1' \
	  | (cd $(RELEASE_DIR) && md5sum -c) > $(BUILD)/check_release_fails.txt 2>&1; status=$$?; \
	cat $(BUILD)/check_release_fails.txt; \
	test $$status -ne 0 && grep -q 'metal_eco/petrel_mrc.def: FAILED' $(BUILD)/check_release_fails.txt \
	  && echo "check-release-fails: failed as it must" || { echo "check-release-fails: the changed checksum was not caught"; exit 1; }

# FULL SIGN-OFF
# For the main product, the released layouts from their commit with their checksums. For the
# derivative, both levels from the RTL to GDS, the sign-off command on the slice (whose pass the
# top's levels check needs) and on the top, then the project's own checks. Each step runs even if
# an earlier one failed, and the make fails if any did.
NARROW_CHECKS := check-floorplan flat-timing flat-ir scan-shift-slice scan-shift-top reset-x check-cells check-spares \
    correlation-slice correlation-top

signoff:
ifeq ($(GRADE),narrow)
	@status=0; \
	$(MAKE) final-slice views-slice final-top || status=1; \
	$(SIGNOFF) run signoff/$(SIGNOFF_SLICE).toml --out $(SIGNOFF_RUNS)/$(SIGNOFF_SLICE) || status=1; \
	$(SIGNOFF) run signoff/$(SIGNOFF_TOP).toml --out $(SIGNOFF_RUNS)/$(SIGNOFF_TOP) -D runs=$(SIGNOFF_RUNS) || status=1; \
	for check in $(NARROW_CHECKS); do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status
else
	@status=0; \
	$(MAKE) release-signoff || status=1; \
	$(MAKE) check-release || status=1; \
	exit $$status
endif

# The test inputs must be the model's own output. The floorplan check's sed script sits among the
# cases but is written by hand, so it is left out of the comparison.
cases-check:
	rm -rf $(BUILD)/cases_check
	$(PYTHON) model/make_cases.py --out $(BUILD)/cases_check > /dev/null
	diff -r -q -x floorplan_bank_flipped.sed tests/cases $(BUILD)/cases_check

# ECO: RELEASE 2.1
# Release 2.1 is a metal-only ECO of the 2.0 layouts. Its RTL, testbench and interface
# specification are a patch on a copy of the 2.0 sources in build/eco, which serves both grades,
# and the design files in eco/ name that copy. The mainline sources stay those of release 2.0.
ECO_SOURCE := build/eco
ECO_PATCH := eco/revision_2_1.patch
ECO_COPIED := rtl model tb tests/cases doc/interface.rst
ECO_CONFIG := signoff/$(SIGNOFF_TOP)_metal.toml
ECO_FAULTS := $(BUILD)/eco_faults

.PHONY: eco-source model-test-eco eco-cases bench-eco mutants-eco bench-eco-fault bench-eco-old-bench

eco-source: $(ECO_SOURCE)/patched

$(ECO_SOURCE)/inputs.stamp: FORCE
	$(call content_stamp,$@,$(ECO_PATCH) $(shell find $(ECO_COPIED) -type f ! -name '*.pyc' | sort),$(ECO_COPIED))

# Everything in the folder but the stamp goes first, so nothing of an older copy is left. A hunk
# whose context lines have changed stops the make, because patch would otherwise apply it by fuzz.
$(ECO_SOURCE)/patched: $(ECO_SOURCE)/inputs.stamp
	find $(ECO_SOURCE) -mindepth 1 -maxdepth 1 ! -name inputs.stamp -exec rm -rf {} +
	cp -r --parents $(ECO_COPIED) $(ECO_SOURCE)/
	patch -p1 -s -F 0 -d $(ECO_SOURCE) < $(ECO_PATCH)
	touch $@

model-test-eco: $(ECO_SOURCE)/patched
	$(PYTHON) $(ECO_SOURCE)/model/test_model.py

eco-cases: $(ECO_SOURCE)/patched
	rm -rf $(ECO_SOURCE)/cases_check
	$(PYTHON) $(ECO_SOURCE)/model/make_cases.py --out $(ECO_SOURCE)/cases_check > /dev/null
	diff -r -q -x floorplan_bank_flipped.sed $(ECO_SOURCE)/tests/cases $(ECO_SOURCE)/cases_check

bench-eco: $(ECO_SOURCE)/patched
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench_eco

mutants-eco: $(ECO_SOURCE)/patched
	$(SIGNOFF) run $(ECO_CONFIG) --only mutants,coverage -j $(MUTANT_CORES) --out $(BUILD)/signoff/mutants_eco

# PLANTED FAULTS OF RELEASE 2.1
# Each target writes a design file and a configuration with the locked limits into FAULT_DIR, runs
# the bench check there, and passes only when the design check passes and every run of the design
# file stops on FAULT_MESSAGE. A run stops at its first failure, so its one BENCH FAIL line is read.
define fault_bench
	printf '%s\n' 'include = ["signoff/petrel_mrc$(GRADE_SUFFIX).limits.toml"]' 'design = "$(FAULT_DIR)/petrel_mrc.json"' \
	  '' '[[macro]]' 'name = "fakeram_256x64"' '' '[[macro]]' 'name = "mrc_slice"' > $(FAULT_DIR)/petrel_mrc_fault.toml
	$(SIGNOFF) run $(FAULT_DIR)/petrel_mrc_fault.toml --only lock,design,bench --out $(FAULT_DIR)/bench \
	  > $(FAULT_DIR)/signoff.log 2>&1 || true
	@cat $(FAULT_DIR)/signoff.log
	@grep -q '^PASS  design' $(FAULT_DIR)/signoff.log || { echo "$@: the copy did not pass the design check"; exit 1; }
	@grep -q '^FAIL  bench' $(FAULT_DIR)/signoff.log || { echo "$@: the bench did not fail"; exit 1; }
	@expected=$$($(PYTHON) -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(FAULT_DIR)/petrel_mrc.json) || exit 1; \
	runs=$$(ls $(FAULT_DIR)/bench/bench/run.*.log | wc -l); \
	caught=$$(grep -l 'BENCH FAIL .*$(FAULT_MESSAGE)' $(FAULT_DIR)/bench/bench/run.*.log | wc -l); \
	echo "$@: $$caught of $$runs runs failed with \"$(FAULT_MESSAGE)\", $$expected runs in the design file"; \
	test $$runs -eq $$expected && test $$caught -eq $$runs
endef

# The 2.1 RTL with the response queue's code gate taken out, which gives 2.0's revision in every
# response of kind 0x89, against the 2.1 bench
bench-eco-fault: FAULT_DIR := $(ECO_FAULTS)/code_gate
bench-eco-fault: FAULT_MESSAGE := revision 21, expected 00
bench-eco-fault: $(ECO_SOURCE)/patched
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	cp -r $(ECO_SOURCE)/rtl $(FAULT_DIR)/rtl
	sed -i 's/ && parser_code\[2:0\] == CODE_OK\[2:0\])/)/' $(FAULT_DIR)/rtl/mrc_response_queue.sv
	@if cmp -s $(ECO_SOURCE)/rtl/mrc_response_queue.sv $(FAULT_DIR)/rtl/mrc_response_queue.sv; then \
	  echo "$@: the edit left the copy of mrc_response_queue.sv unchanged"; exit 1; \
	fi
	sed 's#"$(ECO_SOURCE)/rtl/#"$(FAULT_DIR)/rtl/#' eco/petrel_mrc$(GRADE_SUFFIX).json > $(FAULT_DIR)/petrel_mrc.json
	@if grep -q '"$(ECO_SOURCE)/rtl/' $(FAULT_DIR)/petrel_mrc.json || \
	  ! grep -q '"$(FAULT_DIR)/rtl/mrc_response_queue.sv"' $(FAULT_DIR)/petrel_mrc.json; then \
	  echo "$@: the design file does not name the copied RTL"; exit 1; \
	fi
	$(fault_bench)

# The 2.0 bench, cases and runs against the 2.1 RTL
bench-eco-old-bench: FAULT_DIR := $(ECO_FAULTS)/old_bench
bench-eco-old-bench: FAULT_MESSAGE := revision 21, expected 20
bench-eco-old-bench: $(ECO_SOURCE)/patched
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	sed 's#"rtl/#"$(ECO_SOURCE)/rtl/#' $(TOP_DESIGN) > $(FAULT_DIR)/petrel_mrc.json
	@if grep -q '"rtl/' $(FAULT_DIR)/petrel_mrc.json || \
	  ! grep -q '"$(ECO_SOURCE)/rtl/mrc_revision.sv"' $(FAULT_DIR)/petrel_mrc.json || \
	  ! grep -q '"tb/petrel_mrc_tb.sv"' $(FAULT_DIR)/petrel_mrc.json; then \
	  echo "$@: the design file does not name the patched RTL and the mainline bench"; exit 1; \
	fi
	$(fault_bench)

# 900 MHZ GRADE AND THE DERIVATIVE
# Any target with -900 added, such as signoff-900 or views-900, runs for the 900 MHz grade, and
# with -narrow for the narrow derivative.
%-900:
	$(MAKE) GRADE=900 $*

%-narrow:
	$(MAKE) GRADE=narrow $*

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
