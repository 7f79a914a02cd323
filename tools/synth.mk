.PHONY: tech synth-slice synth-top eqcheck-slice eqcheck-slice-scan FORCE
FORCE:

KIT := $(FLOW_HOME)/platforms/asap7
FAKERAM_LIB := $(KIT)/lib/NLDM/fakeram_256x64.lib

# content_stamp STAMP, FILES, WORDS
# A stage depends on a stamp that holds the md5 of its inputs and settings. The stamp is rewritten
# only when that content differs, so a stage reruns on new content and never on a new date alone.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ md5sum $(2) && echo $(call shell_word,$(3)); } > $(1).new || { rm -f $(1).new; exit 1; }
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# RTL
# The file lists come from the design descriptions; kit models listed there for simulation are
# left out, since synthesis takes those cells from Liberty.
RTL_ALL := rtl/mrc_pkg.sv $(filter-out rtl/mrc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
design_files = $(filter rtl/%,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null))
SLICE_RTL ?= $(or $(call design_files,$(SLICE_DESIGN)),$(RTL_ALL))
TOP_RTL ?= $(or $(call design_files,$(TOP_DESIGN)),$(RTL_ALL))

# The RTL's macros come from the design file's defines, and the bench's own from its bench entry.
# The revision has no default, so a design file without it stops every tool that reads the RTL.
design_defines = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    table = design["bench"] if sys.argv[2] == "bench" else design; \
    print(" ".join(f"{name}={value}" for name, value in (table.get("defines") or {}).items()))' $(1) $(2))
SLICE_DEFINES ?= $(call design_defines,$(SLICE_DESIGN),design)
TOP_DEFINES ?= $(call design_defines,$(TOP_DESIGN),design)
TOP_BENCH_DEFINES ?= $(call design_defines,$(TOP_DESIGN),bench)

# A word for the shell, since a value such as 8'h21 holds a quote
shell_word = '$(subst ','\'',$(1))'
define_options = $(foreach define,$(1),$(call shell_word,-D$(define)))

# TECHNOLOGY SET-UP
TECH := $(BUILD)/tech
TECH_KIT_FILES := $(KIT)/config.mk $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(KIT)/openRoad/tapcell.tcl \
    $(wildcard $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
    $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_*VT_[STF][STF]_nldm_2*) \
    $(wildcard $(PDK_ROOT)/asap7/netlist/asap7sc7p5t_28_*.cdl)
TECH_OUTPUTS := $(TECH)/cells.tcl $(TECH)/dont_use_synthesis.txt $(TECH)/liberty_synthesis.txt $(TECH)/liberty_slow.txt $(TECH)/lef.txt \
    $(TECH)/rc_mrc_slice.tcl $(TECH)/rc_petrel_mrc.tcl

tech: $(TECH)/cells.tcl

$(TECH)/inputs.stamp: FORCE
	$(call content_stamp,$@,flow/tech/asap7_tech.py $(TECH_KIT_FILES),$(FLOW_HOME) $(PDK_ROOT))

$(TECH)/cells.tcl: $(TECH)/inputs.stamp
	python3 flow/tech/asap7_tech.py --out $(TECH) > $(TECH)/tech.log
	@cat $(TECH)/summary.txt

$(filter-out $(TECH)/cells.tcl,$(TECH_OUTPUTS)): $(TECH)/cells.tcl

# SYNTHESIS
# synthesize LEVEL, SOURCES, ENVIRONMENT: netlist, stages for the equivalence check and reports
# in $(BUILD)/LEVEL/synth, with a short summary printed at the end. SYNTH_SDC in the environment
# names the grade's functional SDC.
SLICE_SYNTH ?= $(BUILD)/mrc_slice/synth
TOP_SYNTH ?= $(BUILD)/petrel_mrc/synth
SYNTH_COMMON := tools/synth.tcl $(TECH_OUTPUTS) $(FAKERAM_LIB)

define synthesize
	rm -f $@
	$(3) gatesyn --run-record $(dir $@)run.json tools/synth.tcl $(1) $(dir $@) $(TECH) $(2) > $(dir $@)synth.log 2>&1 \
	    || { tail -20 $(dir $@)synth.log; exit 1; }
	@cat $(dir $@)$(1).summary.txt
endef

synth-slice: $(SLICE_SYNTH)/mrc_slice.v
synth-top: $(TOP_SYNTH)/petrel_mrc.v

$(SLICE_SYNTH)/inputs.stamp: $(TECH_OUTPUTS) FORCE
	$(call content_stamp,$@,$(SYNTH_COMMON) $(SLICE_SDC) $(SLICE_RTL),$(SLICE_RTL) $(SLICE_DEFINES))

$(SLICE_SYNTH)/mrc_slice.v: $(SLICE_SYNTH)/inputs.stamp
	$(call synthesize,mrc_slice,$(SLICE_RTL),SYNTH_SDC=$(SLICE_SDC) SYNTH_DEFINES=$(call shell_word,$(SLICE_DEFINES)))

# The top takes the slice as a black box, timed by the slice's slow view once the layout has
# written one. Without it, synthesis guesses the slice's pins at 40% and 60% of the period.
TOP_SLICE_LIB ?= $(wildcard $(BUILD)/mrc_slice/views/mrc_slice_slow.lib)

$(TOP_SYNTH)/inputs.stamp: $(TECH_OUTPUTS) FORCE
	$(call content_stamp,$@,$(SYNTH_COMMON) $(TOP_SDC) $(TOP_RTL) $(TOP_SLICE_LIB),$(TOP_RTL) $(TOP_SLICE_LIB) $(TOP_DEFINES))

$(TOP_SYNTH)/petrel_mrc.v: $(TOP_SYNTH)/inputs.stamp
	$(call synthesize,petrel_mrc,$(TOP_RTL),SYNTH_SDC=$(TOP_SDC) SYNTH_DEFINES=$(call shell_word,$(TOP_DEFINES)) $(if $(TOP_SLICE_LIB),SLICE_LIBERTY=$(TOP_SLICE_LIB)))

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder, so each job runs in
# the real folder behind build/ with its inputs copied one folder below. Only exit 0 passes.
EQ_DIR ?= $(BUILD)/eqcheck
SLICE_SCAN_NETLIST ?= $(BUILD)/mrc_slice/place/mrc_slice.v
EQ_SLICE_NETLIST ?= $(SLICE_SYNTH)/mrc_slice.v
EQ_SLICE_STAGES ?= $(SLICE_SYNTH)/stages
comma := ,
space := $(eval) $(eval)
eq_liberty = $(shell cat $(TECH)/$(1)) $(FAKERAM_LIB)

# equivalence NAME, NETLIST, JOB, DROPPED OUTPUTS, LIBERTY LIST
# The synthesis netlist holds LVT and RVT alone; a placed one also SLVT from repair.
define equivalence
	rm -f $@
	@mkdir -p $(EQ_DIR)/$(1)
	work=$$(realpath $(EQ_DIR)/$(1)) && rm -rf $$work/in && mkdir -p $$work/in \
	&& gatesyn ref --top mrc_slice $(addprefix --lib ,$(call eq_liberty,$(5))) $(addprefix --remove-port ,$(4)) \
	    $(call define_options,$(SLICE_DEFINES)) -o $$work/in/ref.v --findings $$work/in/ref.found $(SLICE_RTL) > $$work/ref.log 2>&1 \
	&& $(if $(4),python3 tools/eqcheck/drop_outputs.py $(2) $$work/in/net.v --top mrc_slice $(addprefix --port ,$(4)),cp $(2) $$work/in/net.v) \
	&& cp -r $(EQ_SLICE_STAGES) $$work/in/stages \
	&& sed "s|@LIBERTY@|$(subst $(space),$(comma),$(patsubst %,'%',$(call eq_liberty,$(5))))|" $(3) > $$work/job.yaml \
	&& cd $$work && /usr/bin/time -f "eqcheck wall %e s, peak %M kB" -o time.txt eqcheck --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; cd $(CURDIR); tail -2 $(EQ_DIR)/$(1)/eqcheck.out; cat $(EQ_DIR)/$(1)/time.txt; \
	echo "eqcheck $(1): exit $$status"; test $$status -eq 0
	touch $@
endef

eqcheck-slice: $(EQ_DIR)/mrc_slice/pass
eqcheck-slice-scan: $(EQ_DIR)/mrc_slice_scan/pass

$(EQ_DIR)/mrc_slice/inputs.stamp: $(EQ_SLICE_NETLIST) $(TECH_OUTPUTS) FORCE
	$(call content_stamp,$@,tools/synth.mk tools/eqcheck/mrc_slice.yaml $(EQ_SLICE_NETLIST) $(SLICE_RTL) $(TECH)/liberty_synthesis.txt,$(EQ_SLICE_NETLIST) $(SLICE_RTL) $(SLICE_DEFINES))

$(EQ_DIR)/mrc_slice/pass: $(EQ_DIR)/mrc_slice/inputs.stamp
	$(call equivalence,mrc_slice,$(EQ_SLICE_NETLIST),tools/eqcheck/mrc_slice.yaml,,liberty_synthesis.txt)

# The placed netlist carries the stitched chains: scan_en is held low and scan_out, which the RTL
# ties low, is compared on neither side.
$(EQ_DIR)/mrc_slice_scan/inputs.stamp: $(SLICE_SCAN_NETLIST) $(TECH_OUTPUTS) FORCE
	$(call content_stamp,$@,tools/synth.mk tools/eqcheck/mrc_slice_scan.yaml tools/eqcheck/drop_outputs.py $(SLICE_SCAN_NETLIST) $(SLICE_RTL) $(TECH)/liberty_slow.txt,$(SLICE_SCAN_NETLIST) $(SLICE_RTL) $(SLICE_DEFINES))

$(EQ_DIR)/mrc_slice_scan/pass: $(EQ_DIR)/mrc_slice_scan/inputs.stamp
	$(call equivalence,mrc_slice_scan,$(SLICE_SCAN_NETLIST),tools/eqcheck/mrc_slice_scan.yaml,scan_out,liberty_slow.txt)

# Tool-neutral names for the landing checks
.PHONY: equivalence-slice equivalence-slice-scan
equivalence-slice: eqcheck-slice
equivalence-slice-scan: eqcheck-slice-scan
