PNR_ROUTER ?= laypnr
PNR_PYTHON ?= $(PYTHON_EXE)
PNR_TECH ?= $(BUILD)/tech
PNR_VIEWS = $(BUILD)/mrc_slice/views

SLICE_NETLIST ?= $(BUILD)/mrc_slice/synth/mrc_slice.v
SLICE_SDC ?= constraints/mrc_slice$(SDC_SUFFIX).sdc
TOP_NETLIST ?= $(BUILD)/petrel_mrc/synth/petrel_mrc.v
TOP_SDC ?= constraints/petrel_mrc$(SDC_SUFFIX).sdc

# The flow's steps that only laypnr's own commands express
export PNR_ROUTER_PROCS := $(CURDIR)/tools/router.tcl

# Every session reads the grade's own settings and builds under its root.
export PNR_GRADE := $(GRADE)
export PNR_BUILD_ROOT := $(BUILD)
pnr_grade_settings = $(if $(GRADE),flow/settings/$(1)_$(GRADE).tcl)

PNR_COMMON = flow/common.tcl flow/settings/common.tcl tools/router.tcl
# The set-up's files are listed by the shell when a stage's record is written,
# not when make reads this file: in a clean checkout they do not exist yet.
PNR_TECH_FILES = $(PNR_TECH)/*.tcl $(PNR_TECH)/*.txt
PNR_RTL = $(wildcard rtl/*.sv)

.PHONY: floorplan-slice global-place-slice place-slice abstract-slice cts-slice global-route-slice route-slice eco-slice final-slice views-slice \
        floorplan-top global-place-top place-top cts-top global-route-top route-top eco-top final-top flat-timing flat-timing-fails \
        check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-fails \
        check-floorplan-fails-top check-floorplan-fails-columns check-floorplan-fails-outline check-power-sources picture-slice picture-top picture-top-regions early-slice early-top pnr-force

pnr-force:

# $(call pnr_stage,DESIGN,STAGE,SCRIPT,INPUTS,NETLIST,SDC)
# Runs SCRIPT in a fresh laypnr session and leaves DESIGN.odb, DESIGN.def, the
# log and the wall time in $(BUILD)/DESIGN/STAGE. A stage reruns only when the
# content of its inputs changes: inputs.sha holds the hashes of its scripts,
# settings and input files and is rewritten only when they differ, and earlier
# stages are order-only prerequisites, so dates never count.
define pnr_stage
$(BUILD)/$(1)/$(2)/inputs.sha: pnr-force | $(4) $(5) $(6)
	@mkdir -p $$(@D)
	@{ sha256sum $(PNR_COMMON) flow/settings/$(1).tcl $(call pnr_grade_settings,$(1)) $(3) $(4) $(5) $(6) $(PNR_TECH_FILES); \
	   echo "netlist $(5) sdc $(6) tech $(PNR_TECH)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2)/inputs.sha
	@echo "$(1): $(2)"
	@start=$$$$(date +%s); \
	DESIGN=$(1) PNR_NETLIST=$(5) PNR_SDC=$(6) PNR_TECH=$(PNR_TECH) \
	  $(PNR_ROUTER) -no_init -exit -log $(BUILD)/$(1)/$(2)/$(2).log $(3) > /dev/null \
	  || { tail -5 $(BUILD)/$(1)/$(2)/$(2).log; echo "$(1): $(2) failed, see $(BUILD)/$(1)/$(2)/$(2).log"; exit 1; }; \
	echo "$$$$(( $$$$(date +%s) - start )) s" > $(BUILD)/$(1)/$(2)/runtime; \
	grep '^PNR:' $(BUILD)/$(1)/$(2)/$(2).log || true
endef

# SLICE
# The narrow derivative places its banks and pins with floorplan scripts of its own.
FLOORPLAN_SUFFIX := $(if $(filter narrow,$(GRADE)),_narrow)
SLICE_FLOORPLAN := flow/slice_floorplan$(FLOORPLAN_SUFFIX).tcl
TOP_FLOORPLAN := flow/top_floorplan$(FLOORPLAN_SUFFIX).tcl

$(eval $(call pnr_stage,mrc_slice,floorplan,$(SLICE_FLOORPLAN),,$(SLICE_NETLIST),$(SLICE_SDC)))
$(eval $(call pnr_stage,mrc_slice,power,flow/slice_power.tcl,$(BUILD)/mrc_slice/floorplan/mrc_slice.odb,$(SLICE_NETLIST),$(SLICE_SDC)))
$(eval $(call pnr_stage,mrc_slice,scan_swap,flow/scan_swap.tcl,$(BUILD)/mrc_slice/power/mrc_slice.odb $(PNR_RTL),$(SLICE_NETLIST),$(SLICE_SDC)))
$(eval $(call pnr_stage,mrc_slice,global_place,flow/global_place.tcl,$(BUILD)/mrc_slice/scan_swap/mrc_slice.odb,$(SLICE_NETLIST),$(SLICE_SDC)))
$(eval $(call pnr_stage,mrc_slice,spares,flow/spare_cells.tcl,$(BUILD)/mrc_slice/global_place/mrc_slice.odb,$(SLICE_NETLIST),$(SLICE_SDC)))
$(eval $(call pnr_stage,mrc_slice,scan_stitch,flow/scan_stitch.tcl,$(BUILD)/mrc_slice/spares/mrc_slice.odb,$(SLICE_NETLIST),$(SLICE_SDC)))
$(eval $(call pnr_stage,mrc_slice,place,flow/detail_place.tcl,$(BUILD)/mrc_slice/scan_stitch/mrc_slice.odb,$(SLICE_NETLIST),$(SLICE_SDC)))

floorplan-slice: $(BUILD)/mrc_slice/scan_swap/mrc_slice.odb
global-place-slice: $(BUILD)/mrc_slice/scan_stitch/mrc_slice.odb
place-slice: $(BUILD)/mrc_slice/place/mrc_slice.odb

# SLICE TO GDS
$(eval $(call pnr_stage,mrc_slice,cts,flow/clock_tree.tcl,$(BUILD)/mrc_slice/place/mrc_slice.odb,$(SLICE_NETLIST),$(SLICE_SDC)))

$(eval $(call pnr_stage,mrc_slice,global_route,flow/global_route.tcl,$(BUILD)/mrc_slice/cts/mrc_slice.odb,$(SLICE_NETLIST),$(SLICE_SDC)))

$(eval $(call pnr_stage,mrc_slice,decap,flow/decap.tcl,$(BUILD)/mrc_slice/global_route/mrc_slice.odb,$(SLICE_NETLIST),$(SLICE_SDC)))

$(eval $(call pnr_stage,mrc_slice,route,flow/detail_route.tcl,$(BUILD)/mrc_slice/decap/mrc_slice.odb $(BUILD)/mrc_slice/global_route/mrc_slice.odb,$(SLICE_NETLIST),$(SLICE_SDC)))

$(eval $(call pnr_stage,mrc_slice,eco,flow/eco.tcl,$(BUILD)/mrc_slice/route/mrc_slice.odb,$(SLICE_NETLIST),$(SLICE_SDC)))

$(eval $(call pnr_stage,mrc_slice,final,flow/final.tcl,$(BUILD)/mrc_slice/eco/mrc_slice.odb,$(SLICE_NETLIST),$(SLICE_SDC)))

# The kit has no layout of fakeram_256x64, so the banks stay empty cells.
PNR_KIT = $(FLOW_HOME)/platforms/asap7
PNR_CELL_GDS = $(foreach vt,L R SL,$(PNR_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/mrc_slice/final/mrc_slice.gds: $(BUILD)/mrc_slice/final/mrc_slice.odb flow/merge_gds.py
	$(PNR_PYTHON) flow/merge_gds.py --tech $(PNR_KIT)/KLayout/asap7.lyt --def $(BUILD)/mrc_slice/final/mrc_slice.def \
	  --top mrc_slice $(addprefix --lef ,$(shell cat $(PNR_TECH)/lef.txt) $(PNR_KIT)/lef/fakeram_256x64.lef) \
	  $(addprefix --gds ,$(PNR_CELL_GDS)) --allow-empty 'fakeram.*' --out $@

cts-slice: $(BUILD)/mrc_slice/cts/mrc_slice.odb
global-route-slice: $(BUILD)/mrc_slice/global_route/mrc_slice.odb
route-slice: $(BUILD)/mrc_slice/route/mrc_slice.odb
eco-slice: $(BUILD)/mrc_slice/eco/mrc_slice.odb
final-slice: $(BUILD)/mrc_slice/final/mrc_slice.gds

# SLICE VIEWS
# From the finished slice, one session a corner, so that each view holds that
# corner's delays alone.
SLICE_VIEW_STAGE ?= final
SLICE_VIEW_ODB = $(BUILD)/mrc_slice/$(SLICE_VIEW_STAGE)/mrc_slice.odb

$(PNR_VIEWS)/inputs.sha: pnr-force | $(SLICE_VIEW_ODB)
	@mkdir -p $(@D)
	@{ sha256sum $(PNR_COMMON) flow/settings/mrc_slice.tcl flow/abstract.tcl \
	    $(SLICE_VIEW_ODB) $(SLICE_SDC) $(PNR_TECH_FILES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR_VIEWS)/mrc_slice.lef $(PNR_VIEWS)/mrc_slice_slow.lib $(PNR_VIEWS)/mrc_slice_typical.lib $(PNR_VIEWS)/mrc_slice_fast.lib &: $(PNR_VIEWS)/inputs.sha
	@for corner in slow typical fast; do \
	  echo "mrc_slice: views, $$corner"; \
	  DESIGN=mrc_slice PNR_NETLIST=$(SLICE_NETLIST) PNR_SDC=$(SLICE_SDC) PNR_TECH=$(PNR_TECH) \
	  PNR_CORNER=$$corner PNR_STAGE=$(SLICE_VIEW_STAGE) \
	    $(PNR_ROUTER) -no_init -exit -log $(PNR_VIEWS)/abstract_$$corner.log flow/abstract.tcl > /dev/null \
	    || { echo "mrc_slice: views failed, see $(PNR_VIEWS)/abstract_$$corner.log"; exit 1; }; \
	done

views-slice abstract-slice: $(PNR_VIEWS)/mrc_slice.lef

# TOP
PNR_TOP_VIEWS = $(PNR_VIEWS)/mrc_slice.lef $(PNR_VIEWS)/mrc_slice_slow.lib
$(eval $(call pnr_stage,petrel_mrc,floorplan,$(TOP_FLOORPLAN),$(PNR_TOP_VIEWS) flow/settings/petrel_mrc$(GRADE_SUFFIX)_pins.tcl,$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call pnr_stage,petrel_mrc,power,flow/top_power.tcl,$(BUILD)/petrel_mrc/floorplan/petrel_mrc.odb $(PNR_TOP_VIEWS),$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call pnr_stage,petrel_mrc,scan_swap,flow/scan_swap.tcl,$(BUILD)/petrel_mrc/power/petrel_mrc.odb $(PNR_RTL) $(PNR_TOP_VIEWS),$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call pnr_stage,petrel_mrc,global_place,flow/global_place.tcl,$(BUILD)/petrel_mrc/scan_swap/petrel_mrc.odb $(PNR_TOP_VIEWS),$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call pnr_stage,petrel_mrc,spares,flow/spare_cells.tcl,$(BUILD)/petrel_mrc/global_place/petrel_mrc.odb $(PNR_TOP_VIEWS),$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call pnr_stage,petrel_mrc,scan_stitch,flow/scan_stitch.tcl,$(BUILD)/petrel_mrc/spares/petrel_mrc.odb $(BUILD)/mrc_slice/scan_stitch/chains.rpt $(PNR_TOP_VIEWS),$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call pnr_stage,petrel_mrc,place,flow/detail_place.tcl,$(BUILD)/petrel_mrc/scan_stitch/petrel_mrc.odb $(PNR_TOP_VIEWS),$(TOP_NETLIST),$(TOP_SDC)))

floorplan-top: $(BUILD)/petrel_mrc/scan_swap/petrel_mrc.odb
global-place-top: $(BUILD)/petrel_mrc/scan_stitch/petrel_mrc.odb
place-top: $(BUILD)/petrel_mrc/place/petrel_mrc.odb

# TOP TO GDS
# From the tree on, the top is timed at the slow and fast corners together.
PNR_TOP_CORNER_VIEWS = $(PNR_TOP_VIEWS) $(PNR_VIEWS)/mrc_slice_fast.lib
$(eval $(call pnr_stage,petrel_mrc,cts,flow/top_clock_tree.tcl,$(BUILD)/petrel_mrc/place/petrel_mrc.odb $(PNR_TOP_CORNER_VIEWS),$(TOP_NETLIST),$(TOP_SDC)))

# Scan shift times paths that the functional constraints leave out, so its
# hold is repaired in a stage of its own.
TOP_SHIFT_SDC ?= constraints/petrel_mrc_shift$(SDC_SUFFIX).sdc
$(eval $(call pnr_stage,petrel_mrc,hold_shift,flow/mode_hold.tcl,$(BUILD)/petrel_mrc/cts/petrel_mrc.odb $(PNR_TOP_CORNER_VIEWS),$(TOP_NETLIST),$(TOP_SHIFT_SDC)))

$(eval $(call pnr_stage,petrel_mrc,global_route,flow/global_route.tcl,$(BUILD)/petrel_mrc/hold_shift/petrel_mrc.odb $(PNR_TOP_CORNER_VIEWS),$(TOP_NETLIST),$(TOP_SDC)))

$(eval $(call pnr_stage,petrel_mrc,decap,flow/decap.tcl,$(BUILD)/petrel_mrc/global_route/petrel_mrc.odb $(PNR_TOP_CORNER_VIEWS),$(TOP_NETLIST),$(TOP_SDC)))

$(eval $(call pnr_stage,petrel_mrc,route,flow/detail_route.tcl,$(BUILD)/petrel_mrc/decap/petrel_mrc.odb $(BUILD)/petrel_mrc/global_route/petrel_mrc.odb $(PNR_TOP_CORNER_VIEWS),$(TOP_NETLIST),$(TOP_SDC)))

$(eval $(call pnr_stage,petrel_mrc,eco,flow/eco.tcl,$(BUILD)/petrel_mrc/route/petrel_mrc.odb $(PNR_TOP_CORNER_VIEWS),$(TOP_NETLIST),$(TOP_SDC)))

$(eval $(call pnr_stage,petrel_mrc,final,flow/final.tcl,$(BUILD)/petrel_mrc/eco/petrel_mrc.odb $(PNR_TOP_CORNER_VIEWS),$(TOP_NETLIST),$(TOP_SDC)))

cts-top: $(BUILD)/petrel_mrc/cts/petrel_mrc.odb
global-route-top: $(BUILD)/petrel_mrc/global_route/petrel_mrc.odb
route-top: $(BUILD)/petrel_mrc/route/petrel_mrc.odb
eco-top: $(BUILD)/petrel_mrc/eco/petrel_mrc.odb

# The slice's own GDS brings its cells and wires; the kit's files fill in the
# standard cells of both levels.
TOP_FINAL = $(BUILD)/petrel_mrc/final
SLICE_GDS = $(BUILD)/mrc_slice/final/mrc_slice.gds

$(TOP_FINAL)/petrel_mrc.gds: $(TOP_FINAL)/petrel_mrc.odb flow/merge_gds.py $(SLICE_GDS)
	$(PNR_PYTHON) flow/merge_gds.py --tech $(PNR_KIT)/KLayout/asap7.lyt --def $(TOP_FINAL)/petrel_mrc.def \
	  --top petrel_mrc $(addprefix --lef ,$(shell cat $(PNR_TECH)/lef.txt) $(PNR_KIT)/lef/fakeram_256x64.lef $(PNR_VIEWS)/mrc_slice.lef) \
	  $(addprefix --gds ,$(PNR_CELL_GDS)) --macro mrc_slice=$(SLICE_GDS) --allow-empty '(mrc_slice_)?fakeram_256x64' --out $@

$(TOP_FINAL)/power_sources.toml: $(TOP_FINAL)/petrel_mrc.odb flow/power_sources.py
	$(PNR_PYTHON) flow/power_sources.py --def $(TOP_FINAL)/petrel_mrc.def --out $@

# Sign-off reads the bump feed points from the committed copy, which must
# equal the one written from the final layout.
TOP_POWER_SOURCES = signoff/petrel_mrc$(GRADE_SUFFIX)_power.toml

check-power-sources: $(TOP_FINAL)/power_sources.toml
	@cmp -s $< $(TOP_POWER_SOURCES) \
	  || { echo "$(TOP_POWER_SOURCES) differs from $<: copy it after checking the straps"; exit 1; }

final-top: $(TOP_FINAL)/petrel_mrc.gds check-power-sources

# FUNCTIONAL ECO
# A change of function on the top's final database, as release 1.2 was made:
# the new cones come from the netlist of the changed RTL that ECO_NETLIST
# names, and the stage writes its database, DEF and GDS under ECO_NAME. It is
# no part of a base build.
ECO_NAME ?= functional_eco
ECO_NETLIST ?=
export PNR_ECO_NAME := $(ECO_NAME)
export PNR_ECO_NETLIST := $(ECO_NETLIST)
ECO_FINAL = $(BUILD)/petrel_mrc/$(ECO_NAME)

.PHONY: functional-eco picture-eco
ifneq ($(ECO_NETLIST),)
$(eval $(call pnr_stage,petrel_mrc,$(ECO_NAME),flow/functional_eco.tcl,$(TOP_FINAL)/petrel_mrc.odb flow/eco_cones.py $(ECO_NETLIST) $(PNR_TOP_CORNER_VIEWS),$(TOP_NETLIST),$(TOP_SDC)))

$(ECO_FINAL)/petrel_mrc.gds: $(ECO_FINAL)/petrel_mrc.odb flow/merge_gds.py $(SLICE_GDS)
	$(PNR_PYTHON) flow/merge_gds.py --tech $(PNR_KIT)/KLayout/asap7.lyt --def $(ECO_FINAL)/petrel_mrc.def \
	  --top petrel_mrc $(addprefix --lef ,$(shell cat $(PNR_TECH)/lef.txt) $(PNR_KIT)/lef/fakeram_256x64.lef $(PNR_VIEWS)/mrc_slice.lef) \
	  $(addprefix --gds ,$(PNR_CELL_GDS)) --macro mrc_slice=$(SLICE_GDS) --allow-empty '(mrc_slice_)?fakeram_256x64' --out $@

functional-eco: $(ECO_FINAL)/petrel_mrc.gds

# The ECO's cells beside the registers whose inputs they drive
picture-eco: $(ECO_FINAL)/petrel_mrc.odb
	$(PNR_PYTHON) flow/picture.py $(ECO_FINAL)/petrel_mrc.def $(ECO_FINAL)/unused.png --eco $(ECO_FINAL)/petrel_mrc_eco_cells.png --width 1000 \
	  $(addprefix --lef ,$(shell cat $(PNR_TECH)/lef.txt) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(PNR_VIEWS)/mrc_slice.lef)
else
functional-eco picture-eco:
	@echo "$@: name the changed RTL's netlist in ECO_NETLIST"; exit 1
endif

# METAL-ONLY ECO
# Pins of existing cells change nets by an edit list in eco/ (or the one that
# METAL_EDITS names), on the top's final layout. Release 2.1's lists live in
# its own commit. The scratch stage
# routes the touched nets with every other net held, and the next stage
# splices them into the final DEF and writes its database, DEF and GDS under
# METAL_NAME.
METAL_NAME ?= metal_eco
METAL_EDITS ?= eco/petrel_mrc$(GRADE_SUFFIX)_metal.edits
export PNR_METAL_NAME := $(METAL_NAME)
export PNR_METAL_EDITS := $(abspath $(METAL_EDITS))
METAL_FINAL = $(BUILD)/petrel_mrc/$(METAL_NAME)

.PHONY: metal-eco
$(eval $(call pnr_stage,petrel_mrc,$(METAL_NAME)_scratch,flow/metal_eco.tcl,$(TOP_FINAL)/petrel_mrc.odb $(METAL_EDITS),$(TOP_NETLIST),$(TOP_SDC)))

$(eval $(call pnr_stage,petrel_mrc,$(METAL_NAME),flow/metal_splice.tcl,$(BUILD)/petrel_mrc/$(METAL_NAME)_scratch/petrel_mrc.odb flow/metal_splice.py $(PNR_TOP_CORNER_VIEWS),$(TOP_NETLIST),$(TOP_SDC)))

$(METAL_FINAL)/petrel_mrc.gds: $(METAL_FINAL)/petrel_mrc.odb flow/merge_gds.py $(SLICE_GDS)
	$(PNR_PYTHON) flow/merge_gds.py --tech $(PNR_KIT)/KLayout/asap7.lyt --def $(METAL_FINAL)/petrel_mrc.def \
	  --top petrel_mrc $(addprefix --lef ,$(shell cat $(PNR_TECH)/lef.txt) $(PNR_KIT)/lef/fakeram_256x64.lef $(PNR_VIEWS)/mrc_slice.lef) \
	  $(addprefix --gds ,$(PNR_CELL_GDS)) --macro mrc_slice=$(SLICE_GDS) --allow-empty '(mrc_slice_)?fakeram_256x64' --out $@

metal-eco: $(METAL_FINAL)/petrel_mrc.gds

# The used spares, the revision cells and the rerouted nets' wiring
.PHONY: picture-metal
picture-metal: $(METAL_FINAL)/petrel_mrc.odb
	$(PNR_PYTHON) flow/picture.py $(METAL_FINAL)/petrel_mrc.def $(METAL_FINAL)/petrel_mrc_metal_eco.png \
	  --metal $(BUILD)/petrel_mrc/$(METAL_NAME)_scratch/touched.txt --width 1400 \
	  $(addprefix --lef ,$(shell cat $(PNR_TECH)/lef.txt) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(PNR_VIEWS)/mrc_slice.lef)

# BANK GATES
# Every bank clock pin of the slice's clock-tree database must be on a gate of
# its own, and the check must fail with one bank clocked ahead of its gate.
BANK_GATES_RUN = DESIGN=mrc_slice PNR_NETLIST=$(SLICE_NETLIST) PNR_SDC=$(SLICE_SDC) PNR_TECH=$(PNR_TECH) \
  BANK_GATES_STAGE=$(BANK_GATES_STAGE) $(PNR_ROUTER) -no_init -exit
BANK_GATES_STAGE ?= cts

.PHONY: check-bank-gates check-bank-gates-fails
check-bank-gates: $(BUILD)/mrc_slice/$(BANK_GATES_STAGE)/mrc_slice.odb
	$(BANK_GATES_RUN) -log $(BUILD)/mrc_slice/bank_gates.log flow/bank_gates.tcl > /dev/null \
	  || { tail -3 $(BUILD)/mrc_slice/bank_gates.log; exit 1; }
	@grep '^PNR:' $(BUILD)/mrc_slice/bank_gates.log

check-bank-gates-fails: $(BUILD)/mrc_slice/$(BANK_GATES_STAGE)/mrc_slice.odb
	@BANK_GATES_FAULT=bypass $(BANK_GATES_RUN) -log $(BUILD)/mrc_slice/bank_gates_fault.log flow/bank_gates.tcl > /dev/null; \
	status=$$?; grep '^PNR:\|not on a gate' $(BUILD)/mrc_slice/bank_gates_fault.log; \
	test $$status -ne 0 && grep -q '1 bank clock pins not on a gate of their own' $(BUILD)/mrc_slice/bank_gates_fault.log \
	  && echo "check-bank-gates-fails: failed as it must" || { echo "check-bank-gates-fails: the bypassed bank was not caught"; exit 1; }

# LAST TOP LAYOUT
# The own checks read the top's last layout: the metal-only ECO's once it is
# built, else the final one.
TOP_LAST_STAGE ?= $(if $(wildcard $(METAL_FINAL)/petrel_mrc.odb),$(METAL_NAME),final)
TOP_LAST = $(BUILD)/petrel_mrc/$(TOP_LAST_STAGE)
TOP_LAST_METAL = $(filter $(METAL_NAME),$(TOP_LAST_STAGE))

# FLAT TIMING
# Both levels' last netlists and parasitics: sign-off's where a whole run left
# them, else extracted here from the last databases.
FLAT_DIR = $(BUILD)/petrel_mrc/flat$(if $(TOP_LAST_METAL),_metal)
FLAT_SIGNOFF_TOP ?=
FLAT_SIGNOFF_SLICE ?=
FLAT_TOP_NETLIST ?= $(if $(FLAT_SIGNOFF_TOP),$(FLAT_SIGNOFF_TOP)/layout/final.v,$(FLAT_DIR)/petrel_mrc.v)
FLAT_TOP_SPEF ?= $(if $(FLAT_SIGNOFF_TOP),$(FLAT_SIGNOFF_TOP)/parasitics/%c.spef,$(FLAT_DIR)/petrel_mrc.spef)
FLAT_SLICE_NETLIST ?= $(if $(FLAT_SIGNOFF_SLICE),$(FLAT_SIGNOFF_SLICE)/layout/final.v,$(FLAT_DIR)/mrc_slice.v)
FLAT_SLICE_SPEF ?= $(if $(FLAT_SIGNOFF_SLICE),$(FLAT_SIGNOFF_SLICE)/parasitics/%c.spef,$(FLAT_DIR)/mrc_slice.spef)

$(FLAT_DIR)/petrel_mrc.v $(FLAT_DIR)/petrel_mrc.spef &: $(TOP_LAST)/petrel_mrc.odb flow/extract.tcl
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing: petrel_mrc at stage $(TOP_LAST_STAGE)"
	DESIGN=petrel_mrc PNR_NETLIST=$(TOP_NETLIST) PNR_SDC=$(TOP_SDC) PNR_TECH=$(PNR_TECH) PNR_OUT=$(FLAT_DIR) PNR_STAGE=$(TOP_LAST_STAGE) \
	  $(PNR_ROUTER) -no_init -exit -log $(FLAT_DIR)/extract_petrel_mrc.log flow/extract.tcl > /dev/null

# The slice's DEF, which has no rule here, stands for its final database.
$(FLAT_DIR)/mrc_slice.v $(FLAT_DIR)/mrc_slice.spef &: $(BUILD)/mrc_slice/final/mrc_slice.def flow/extract.tcl
	@mkdir -p $(FLAT_DIR)
	DESIGN=mrc_slice PNR_NETLIST=$(SLICE_NETLIST) PNR_SDC=$(SLICE_SDC) PNR_TECH=$(PNR_TECH) PNR_OUT=$(FLAT_DIR) \
	  $(PNR_ROUTER) -no_init -exit -log $(FLAT_DIR)/extract_mrc_slice.log flow/extract.tcl > /dev/null

FLAT_INPUTS = $(subst %c,SS,$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF))

# flat_run MODE, SDC, LOG: one session a mode, since an SDC with reference pins
# cannot be read twice in one.
define flat_run
DESIGN=petrel_mrc PNR_NETLIST=$(TOP_NETLIST) PNR_SDC=$(2) PNR_TECH=$(PNR_TECH) FLAT_DIR=$(FLAT_DIR) FLAT_MODE=$(1) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_SDC=$(2) \
  $(PNR_ROUTER) -no_init -exit -log $(3) flow/flat_timing.tcl > /dev/null
endef

flat-timing: $(FLAT_INPUTS) flow/flat_timing.tcl
	@status=0; \
	$(call flat_run,func,$(TOP_SDC),$(FLAT_DIR)/flat_func.log) || status=1; \
	grep '^FLAT:' $(FLAT_DIR)/flat_func.log; \
	$(call flat_run,shift,$(TOP_SHIFT_SDC),$(FLAT_DIR)/flat_shift.log) || status=1; \
	grep '^FLAT:' $(FLAT_DIR)/flat_shift.log; \
	exit $$status

# The check must fail when the core clock's period is cut by a fifth (to 1000 ps at 800 MHz).
flat-timing-fails: $(FLAT_INPUTS) flow/flat_timing.tcl
	@awk '$$1 == "create_clock" && $$3 == "clk" { $$5 = $$5 * 0.8 } 1' $(TOP_SDC) > $(FLAT_DIR)/period_cut.sdc
	@cmp -s $(TOP_SDC) $(FLAT_DIR)/period_cut.sdc && { echo "flat-timing-fails: the case changed nothing"; exit 1; } || true
	@$(call flat_run,func,$(FLAT_DIR)/period_cut.sdc,$(FLAT_DIR)/period_cut.log); status=$$?; \
	grep '^FLAT:' $(FLAT_DIR)/period_cut.log; \
	test $$status -eq 1 && grep -q '^FLAT: func  slow  setup .* FAIL$$' $(FLAT_DIR)/period_cut.log

# CHECKS AND PICTURES
check-floorplan: check-floorplan-slice check-floorplan-top

# The checks read the grade's settings on top of the level's.
PNR_CHECK_SETTINGS = --tech $(PNR_TECH) $(if $(GRADE),--grade $(GRADE))

check-floorplan-slice: $(BUILD)/mrc_slice/place/mrc_slice.odb
	$(PNR_PYTHON) flow/check_floorplan.py $(PNR_CHECK_SETTINGS) mrc_slice $(BUILD)/mrc_slice/place/mrc_slice.def

check-floorplan-top: $(BUILD)/petrel_mrc/place/petrel_mrc.odb
	$(PNR_PYTHON) flow/check_floorplan.py $(PNR_CHECK_SETTINGS) --slice-lef $(PNR_VIEWS)/mrc_slice.lef petrel_mrc \
	  $(BUILD)/petrel_mrc/place/petrel_mrc.def

picture-slice: $(BUILD)/mrc_slice/place/mrc_slice.odb
	$(PNR_PYTHON) flow/picture.py $(BUILD)/mrc_slice/place/mrc_slice.def $(BUILD)/mrc_slice/place/mrc_slice.png --layers M5 \
	  $(addprefix --lef ,$(shell cat $(PNR_TECH)/lef.txt) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef)

picture-top: $(BUILD)/petrel_mrc/place/petrel_mrc.odb
	$(PNR_PYTHON) flow/picture.py $(BUILD)/petrel_mrc/place/petrel_mrc.def $(BUILD)/petrel_mrc/place/petrel_mrc.png --width 4000 --layers M9 \
	  $(addprefix --lef ,$(shell cat $(PNR_TECH)/lef.txt) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(PNR_VIEWS)/mrc_slice.lef)

# The top's own cells by region, its pins and the M8/M9 straps, as the whole
# block, the west region through channel 2 and a thumbnail
picture-top-regions: $(TOP_FINAL)/petrel_mrc.odb
	$(PNR_PYTHON) flow/picture.py $(TOP_FINAL)/petrel_mrc.def $(TOP_FINAL)/petrel_mrc_regions.png --regions --width 3600 \
	  --zoom $(TOP_FINAL)/petrel_mrc_west.png --small $(TOP_FINAL)/petrel_mrc_small.png \
	  $(addprefix --lef ,$(shell cat $(PNR_TECH)/lef.txt) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(PNR_VIEWS)/mrc_slice.lef)

# Each level's final layout with its spare clusters, revision cells and decap marked
.PHONY: picture-spares
picture-spares: $(BUILD)/mrc_slice/final/mrc_slice.odb $(TOP_FINAL)/petrel_mrc.odb
	$(PNR_PYTHON) flow/picture.py $(BUILD)/mrc_slice/final/mrc_slice.def $(BUILD)/mrc_slice/final/mrc_slice_spares.png --spares --width 700 \
	  $(addprefix --lef ,$(shell cat $(PNR_TECH)/lef.txt) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef)
	$(PNR_PYTHON) flow/picture.py $(TOP_FINAL)/petrel_mrc.def $(TOP_FINAL)/petrel_mrc_spares.png --spares --width 3000 \
	  $(addprefix --lef ,$(shell cat $(PNR_TECH)/lef.txt) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(PNR_VIEWS)/mrc_slice.lef)

# The check must fail on a placed slice whose bank 1 is mirrored.
check-floorplan-fails: $(BUILD)/mrc_slice/place/mrc_slice.odb
	@sed -f tests/cases/floorplan_bank_flipped.sed $(BUILD)/mrc_slice/place/mrc_slice.def > $(BUILD)/mrc_slice/place/bank_flipped.def
	@cmp -s $(BUILD)/mrc_slice/place/mrc_slice.def $(BUILD)/mrc_slice/place/bank_flipped.def \
	  && { echo "check-floorplan-fails: the case changed nothing"; exit 1; } || true
	@$(PNR_PYTHON) flow/check_floorplan.py $(PNR_CHECK_SETTINGS) mrc_slice $(BUILD)/mrc_slice/place/bank_flipped.def \
	  > $(BUILD)/mrc_slice/place/bank_flipped.rpt; status=$$?; cat $(BUILD)/mrc_slice/place/bank_flipped.rpt; \
	  test $$status -eq 1 && grep -q "FAIL macros: u_bank_1" $(BUILD)/mrc_slice/place/bank_flipped.rpt

# The check must fail on a placed top whose pipeline flop of chain 12 has left
# channel 2.
check-floorplan-fails-top: $(BUILD)/petrel_mrc/place/petrel_mrc.odb
	@sed 's/^\(    - u_hop_2\.scan_east_stage\\\[12\\\]\$$_DFF_P_ [A-Za-z0-9_]* + PLACED ( \)[0-9]* /\10 /' \
	  $(BUILD)/petrel_mrc/place/petrel_mrc.def > $(BUILD)/petrel_mrc/place/stage_moved.def
	@cmp -s $(BUILD)/petrel_mrc/place/petrel_mrc.def $(BUILD)/petrel_mrc/place/stage_moved.def \
	  && { echo "check-floorplan-fails-top: the case changed nothing"; exit 1; } || true
	@$(PNR_PYTHON) flow/check_floorplan.py $(PNR_CHECK_SETTINGS) --slice-lef $(PNR_VIEWS)/mrc_slice.lef petrel_mrc \
	  $(BUILD)/petrel_mrc/place/stage_moved.def \
	  > $(BUILD)/petrel_mrc/place/stage_moved.rpt; status=$$?; cat $(BUILD)/petrel_mrc/place/stage_moved.rpt; \
	  test $$status -eq 1 && grep -q "FAIL scan: chain 12 in: stages in channels \[0, 1, None, 3\]" $(BUILD)/petrel_mrc/place/stage_moved.rpt

# The narrow derivative's column checks must fail on a placed slice whose clk
# port stands in front of a bank (y 70 um, inside the second row of banks).
check-floorplan-fails-columns: $(BUILD)/mrc_slice/place/mrc_slice.odb
	@awk '/^    - clk / { pin = 1 } pin && /FIXED \( [0-9]+ [0-9]+ \)/ { sub(/FIXED \( [0-9]+ [0-9]+ \)/, "FIXED ( 42 70000 )"); pin = 0 } { print }' \
	  $(BUILD)/mrc_slice/place/mrc_slice.def > $(BUILD)/mrc_slice/place/clk_moved.def
	@cmp -s $(BUILD)/mrc_slice/place/mrc_slice.def $(BUILD)/mrc_slice/place/clk_moved.def \
	  && { echo "check-floorplan-fails-columns: the case changed nothing"; exit 1; } || true
	@$(PNR_PYTHON) flow/check_floorplan.py $(PNR_CHECK_SETTINGS) mrc_slice $(BUILD)/mrc_slice/place/clk_moved.def \
	  > $(BUILD)/mrc_slice/place/clk_moved.rpt; status=$$?; cat $(BUILD)/mrc_slice/place/clk_moved.rpt; \
	  test $$status -eq 1 && grep -q "FAIL pins: clk on the west edge at y 70.000 um lies in front of a bank" $(BUILD)/mrc_slice/place/clk_moved.rpt \
	  && echo "check-floorplan-fails-columns: failed as it must" || { echo "check-floorplan-fails-columns: the bad input was not caught"; exit 1; }

# The top's outline check must fail on a placed top made 262 um tall (2.9 to 1).
check-floorplan-fails-outline: $(BUILD)/petrel_mrc/place/petrel_mrc.odb
	@awk '/^DIEAREA/ { $$8 = 262000 } { print }' $(BUILD)/petrel_mrc/place/petrel_mrc.def > $(BUILD)/petrel_mrc/place/outline_tall.def
	@cmp -s $(BUILD)/petrel_mrc/place/petrel_mrc.def $(BUILD)/petrel_mrc/place/outline_tall.def \
	  && { echo "check-floorplan-fails-outline: the case changed nothing"; exit 1; } || true
	@$(PNR_PYTHON) flow/check_floorplan.py $(PNR_CHECK_SETTINGS) --slice-lef $(PNR_VIEWS)/mrc_slice.lef petrel_mrc \
	  $(BUILD)/petrel_mrc/place/outline_tall.def > $(BUILD)/petrel_mrc/place/outline_tall.rpt; status=$$?; \
	  grep -v "FAIL pins" $(BUILD)/petrel_mrc/place/outline_tall.rpt; \
	  test $$status -eq 1 && grep -q "FAIL outline: 2.92 to 1, planned 4 +/- 0.3" $(BUILD)/petrel_mrc/place/outline_tall.rpt \
	  && echo "check-floorplan-fails-outline: failed as it must" || { echo "check-floorplan-fails-outline: the bad input was not caught"; exit 1; }

# EARLY SIGN-OFF
# Constraints and taps of the placed slice, and the top's constraints on its
# netlist. The verdict is at best PARTIAL; FAIL exits 1.
SIGNOFF ?= signoff

early-slice: $(BUILD)/mrc_slice/place/mrc_slice.odb
	$(SIGNOFF) run signoff/$(SIGNOFF_SLICE).toml --early $(BUILD)/mrc_slice/place/mrc_slice.def --out $(BUILD)/mrc_slice/early

early-top: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/$(SIGNOFF_TOP).toml --early $(TOP_NETLIST) --out $(BUILD)/petrel_mrc/early
