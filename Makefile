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
# Earlier releases are rebuilt from their own commit in a folder of their own, so the mainline's
# sources and scripts can change under them: releases 2.0 and 2.1 of each grade from release 2.1's
# commit, and 2.1-narrow from its own. That commit's own make signoff builds the levels, signs them
# off and runs its checks; then the layouts are held to the checksums in releases/.
ifeq ($(GRADE),narrow)
RELEASE_COMMIT := 9293f6809b0724971b411ae07d47d7545fa4f1fc
RELEASE_DIR := $(BUILD)/release_2_1_narrow
RELEASE_SUMS := releases/release_2_1_narrow.md5
RELEASE_FILES := 4
RELEASE_FAULT := final/petrel_mrc.def
else
RELEASE_COMMIT := 23f9eb02abc0145bb1e6ed2741cd3cd2ea1fc5d5
RELEASE_DIR := $(BUILD)/release_2_1
RELEASE_SUMS := releases/release_2_0.md5 releases/release_2_1.md5
RELEASE_FILES := 6
RELEASE_FAULT := metal_eco/petrel_mrc.def
endif
RELEASE_LINES = grep -h -E '  build/$(if $(GRADE),$(GRADE)/)(mrc_slice|petrel_mrc)/[a-z_]+/[a-z_]+\.(def|gds)$$' $(RELEASE_SUMS)

.PHONY: release release-source release-signoff check-release check-release-fails

release:
	@status=0; \
	$(MAKE) release-signoff || status=1; \
	$(MAKE) check-release || status=1; \
	exit $$status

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
	@test $$($(RELEASE_LINES) | wc -l) -eq $(RELEASE_FILES) || { echo "check-release: releases/ lacks this grade's $(RELEASE_FILES) files"; exit 1; }
	$(RELEASE_LINES) | (cd $(RELEASE_DIR) && md5sum -c)

# One digit of the last top layout's DEF checksum changed must fail.
check-release-fails:
	@$(RELEASE_LINES) | awk '/$(subst /,.,$(RELEASE_FAULT))$$/ { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } 1' \
	  | (cd $(RELEASE_DIR) && md5sum -c) > $(BUILD)/check_release_fails.txt 2>&1; status=$$?; \
	cat $(BUILD)/check_release_fails.txt; \
	test $$status -ne 0 && grep -q '$(RELEASE_FAULT): FAILED' $(BUILD)/check_release_fails.txt \
	  && echo "check-release-fails: failed as it must" || { echo "check-release-fails: the changed checksum was not caught"; exit 1; }

# FULL SIGN-OFF
# Both levels from the RTL to GDS, the sign-off command on the slice (whose pass the top's levels
# check needs) and on the top, then the project's own checks and, for release 3.1, its layouts'
# checksums. Each step runs even if an earlier one failed, and the make fails if any did. The
# 900 MHz grade and the derivative build the mainline's RTL too, but are released only from their
# own commits (make release-900, make release-narrow).
OWN_CHECKS := check-floorplan check-bank-gates check-port-cones mutants flat-timing flat-ir scan-shift-slice scan-shift-top reset-x fifo-start check-cells check-spares \
    correlation-slice correlation-top

LAYOUT_SUMS := releases/release_3_1.md5
LAYOUT_LINES = grep -h -E '  build/(mrc_slice|petrel_mrc)/final/[a-z_]+\.(def|gds)$$' $(LAYOUT_SUMS)

.PHONY: check-layouts check-layouts-fails

signoff:
	@status=0; \
	$(MAKE) final-slice views-slice final-top || status=1; \
	$(SIGNOFF) run signoff/$(SIGNOFF_SLICE).toml --out $(SIGNOFF_RUNS)/$(SIGNOFF_SLICE) || status=1; \
	$(SIGNOFF) run signoff/$(SIGNOFF_TOP).toml --out $(SIGNOFF_RUNS)/$(SIGNOFF_TOP) -D runs=$(SIGNOFF_RUNS) || status=1; \
	for check in $(OWN_CHECKS) $(if $(GRADE),,check-layouts); do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

check-layouts:
	@test -f $(LAYOUT_SUMS) || { echo "check-layouts: no $(LAYOUT_SUMS)"; exit 1; }
	@test $$($(LAYOUT_LINES) | wc -l) -eq 4 || { echo "check-layouts: $(LAYOUT_SUMS) lacks the four layouts"; exit 1; }
	$(LAYOUT_LINES) | md5sum -c

check-layouts-fails:
	@$(LAYOUT_LINES) | awk '/petrel_mrc.def$$/ { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } 1' \
	  | md5sum -c > $(BUILD)/check_layouts_fails.txt 2>&1; status=$$?; \
	cat $(BUILD)/check_layouts_fails.txt; \
	test $$status -ne 0 && grep -q 'final/petrel_mrc.def: FAILED' $(BUILD)/check_layouts_fails.txt \
	  && echo "check-layouts-fails: failed as it must" || { echo "check-layouts-fails: the changed checksum was not caught"; exit 1; }

# The test inputs must be the model's own output. The floorplan check's sed script sits among the
# cases but is written by hand, so it is left out of the comparison.
cases-check:
	rm -rf $(BUILD)/cases_check
	$(PYTHON) model/make_cases.py --out $(BUILD)/cases_check > /dev/null
	diff -r -q -x floorplan_bank_flipped.sed tests/cases $(BUILD)/cases_check

# PLANTED REVISION FAULTS
# Each target writes a design file and a configuration with the locked limits into FAULT_DIR and
# runs the design and bench checks there.
REVISION_FAULTS := $(BUILD)/revision_faults

.PHONY: revision-define-fails bench-revision-fault bench-code-gate-fault

define fault_run
	printf '%s\n' 'include = ["signoff/petrel_mrc$(GRADE_SUFFIX).limits.toml"]' 'design = "$(FAULT_DIR)/petrel_mrc.json"' \
	  '' '[[macro]]' 'name = "fakeram_256x64"' '' '[[macro]]' 'name = "mrc_slice"' > $(FAULT_DIR)/petrel_mrc_fault.toml
	$(SIGNOFF) run $(FAULT_DIR)/petrel_mrc_fault.toml --only lock,design,bench --out $(FAULT_DIR)/bench \
	  > $(FAULT_DIR)/signoff.log 2>&1 || true
	@cat $(FAULT_DIR)/signoff.log
endef

# A bench fault passes only when the design check passes and every run of the design file stops on
# FAULT_MESSAGE. A run stops at its first failure, so its one BENCH FAIL line is read.
define fault_bench
	$(fault_run)
	@grep -q '^PASS  design' $(FAULT_DIR)/signoff.log || { echo "$@: the copy did not pass the design check"; exit 1; }
	@grep -q '^FAIL  bench' $(FAULT_DIR)/signoff.log || { echo "$@: the bench did not fail"; exit 1; }
	@expected=$$($(PYTHON) -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(FAULT_DIR)/petrel_mrc.json) || exit 1; \
	runs=$$(ls $(FAULT_DIR)/bench/bench/run.*.log | wc -l); \
	caught=$$(grep -l 'BENCH FAIL .*$(FAULT_MESSAGE)' $(FAULT_DIR)/bench/bench/run.*.log | wc -l); \
	echo "$@: $$caught of $$runs runs failed with \"$(FAULT_MESSAGE)\", $$expected runs in the design file"; \
	test $$runs -eq $$expected && test $$caught -eq $$runs
endef

# The top's design file without MRC_REVISION must stop the build on the undefined macro.
revision-define-fails: FAULT_DIR := $(REVISION_FAULTS)/no_define
revision-define-fails:
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	sed '/"MRC_REVISION":/d' $(TOP_DESIGN) > $(FAULT_DIR)/petrel_mrc.json
	@if cmp -s $(TOP_DESIGN) $(FAULT_DIR)/petrel_mrc.json || grep -q MRC_REVISION $(FAULT_DIR)/petrel_mrc.json; then \
	  echo "$@: the copy still defines MRC_REVISION"; exit 1; \
	fi
	$(fault_run)
	@grep -q '^SIGNOFF FAIL' $(FAULT_DIR)/signoff.log || { echo "$@: the run did not fail"; exit 1; }
	@grep -Eq '^(FAIL|ERROR) +design ' $(FAULT_DIR)/signoff.log || { echo "$@: the design check did not fail"; exit 1; }
	@grep -Eq 'not defined: .*MRC_REVISION' $(FAULT_DIR)/signoff.log \
	  && echo "$@: the build stopped on the undefined MRC_REVISION, as it must" \
	  || { echo "$@: no check names the undefined MRC_REVISION"; exit 1; }

# The bench told to expect 0x32 from the design file against the RTL's 0x31
bench-revision-fault: FAULT_DIR := $(REVISION_FAULTS)/bench_define
bench-revision-fault: FAULT_MESSAGE := revision 31, expected 32
bench-revision-fault:
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	sed "s/\"EXPECTED_REVISION\": \"8'h31\"/\"EXPECTED_REVISION\": \"8'h32\"/" $(TOP_DESIGN) > $(FAULT_DIR)/petrel_mrc.json
	@grep -q "\"MRC_REVISION\": \"8'h31\"" $(FAULT_DIR)/petrel_mrc.json && grep -q "\"EXPECTED_REVISION\": \"8'h32\"" $(FAULT_DIR)/petrel_mrc.json \
	  || { echo "$@: the copy does not give the RTL 8'h31 and the bench 8'h32"; exit 1; }
	$(fault_bench)

# Release 2.0's select, with the response queue's code gate taken out, so every response of kind
# 0x89 carries the revision
bench-code-gate-fault: FAULT_DIR := $(REVISION_FAULTS)/code_gate
bench-code-gate-fault: FAULT_MESSAGE := revision 31, expected 00
bench-code-gate-fault:
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	cp -r rtl $(FAULT_DIR)/rtl
	sed -i 's/ && parser_code\[2:0\] == CODE_OK\[2:0\])/)/' $(FAULT_DIR)/rtl/mrc_response_queue.sv
	@if cmp -s rtl/mrc_response_queue.sv $(FAULT_DIR)/rtl/mrc_response_queue.sv; then \
	  echo "$@: the edit left the copy of mrc_response_queue.sv unchanged"; exit 1; \
	fi
	sed 's#"rtl/#"$(FAULT_DIR)/rtl/#' $(TOP_DESIGN) > $(FAULT_DIR)/petrel_mrc.json
	@if grep -q '"rtl/' $(FAULT_DIR)/petrel_mrc.json || \
	  ! grep -q '"$(FAULT_DIR)/rtl/mrc_response_queue.sv"' $(FAULT_DIR)/petrel_mrc.json; then \
	  echo "$@: the design file does not name the copied RTL"; exit 1; \
	fi
	$(fault_bench)

# 900 MHZ GRADE AND THE DERIVATIVE
# Any target with -900 added, such as signoff-900 or views-900, runs for the 900 MHz grade, and
# with -narrow for the narrow derivative.
%-900:
	$(MAKE) GRADE=900 $*

%-narrow:
	$(MAKE) GRADE=narrow $*
