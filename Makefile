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
# Every level from the RTL to GDS, which must be release 2.0's layouts byte for
# byte, then the sign-off command on the slice (whose pass the top's levels
# check needs) and on the top. Release 2.1's metal-only ECO follows on the
# top's final layout, with its equivalence proof and its own sign-off, and the
# project's own checks then read the ECO's layout. Each step runs even if an
# earlier one failed, and the make fails if any did.
signoff:
	@status=0; \
	$(MAKE) final-slice views-slice final-top || status=1; \
	$(MAKE) check-base || status=1; \
	$(SIGNOFF) run signoff/$(SIGNOFF_SLICE).toml || status=1; \
	$(SIGNOFF) run signoff/$(SIGNOFF_TOP).toml || status=1; \
	$(MAKE) metal-eco synth-metal equivalence-metal || status=1; \
	$(SIGNOFF) run signoff/$(SIGNOFF_TOP)_metal.toml || status=1; \
	for check in mutants flat-timing flat-ir scan-shift-slice scan-shift-top reset-x check-cells check-spares correlation-slice correlation-top; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# The base of each grade is release 2.0's layout, whose checksums eco/release_2_0.md5 holds.
BASE_SUMS := eco/release_2_0.md5
BASE_LINES = grep -E '  $(BUILD)/(mrc_slice|petrel_mrc)/final/' $(BASE_SUMS)

.PHONY: check-base check-base-fails
check-base:
	@test $$($(BASE_LINES) | wc -l) -eq 4 || { echo "check-base: $(BASE_SUMS) lacks this grade's four files"; exit 1; }
	$(BASE_LINES) | md5sum -c

# One digit of the top's DEF checksum changed must fail.
check-base-fails:
	@$(BASE_LINES) | awk 'NR == 3 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } 1' | md5sum -c > $(BUILD)/check_base_fails.txt 2>&1; status=$$?; \
	cat $(BUILD)/check_base_fails.txt; \
	test $$status -ne 0 && grep -q 'petrel_mrc.def: FAILED' $(BUILD)/check_base_fails.txt \
	  && echo "check-base-fails: failed as it must" || { echo "check-base-fails: the changed checksum was not caught"; exit 1; }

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
