PNR_ROUTER ?= laypnr
PNR_PYTHON ?= $(PYTHON_EXE)
PNR_TECH ?= build/tech
PNR_VIEWS = build/mrc_slice/views

SLICE_NETLIST ?= build/mrc_slice/synth/mrc_slice.v
SLICE_SDC ?= constraints/mrc_slice.sdc
TOP_NETLIST ?= build/petrel_mrc/synth/petrel_mrc.v
TOP_SDC ?= constraints/petrel_mrc.sdc

PNR_COMMON = flow/common.tcl flow/settings/common.tcl
PNR_TECH_FILES = $(wildcard $(PNR_TECH)/*.tcl $(PNR_TECH)/*.txt)
PNR_RTL = $(wildcard rtl/*.sv)

.PHONY: floorplan-slice global-place-slice place-slice abstract-slice cts-slice global-route-slice route-slice final-slice views-slice \
        floorplan-top global-place-top place-top \
        check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-fails \
        check-floorplan-fails-top picture-slice picture-top early-slice early-top pnr-force

pnr-force:

# $(call pnr_stage,DESIGN,STAGE,SCRIPT,INPUTS,NETLIST,SDC)
# Runs SCRIPT in a fresh laypnr session and leaves DESIGN.odb, DESIGN.def, the
# log and the wall time in build/DESIGN/STAGE. A stage reruns only when the
# content of its inputs changes: inputs.sha holds the hashes of its scripts,
# settings and input files and is rewritten only when they differ, and earlier
# stages are order-only prerequisites, so dates never count.
define pnr_stage
build/$(1)/$(2)/inputs.sha: pnr-force | $(4) $(5) $(6)
	@mkdir -p $$(@D)
	@{ sha256sum $(PNR_COMMON) flow/settings/$(1).tcl $(3) $(4) $(5) $(6) $(PNR_TECH_FILES); \
	   echo "netlist $(5) sdc $(6) tech $(PNR_TECH)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/$(2)/$(1).odb: build/$(1)/$(2)/inputs.sha
	@echo "$(1): $(2)"
	@start=$$$$(date +%s); \
	DESIGN=$(1) PNR_NETLIST=$(5) PNR_SDC=$(6) PNR_TECH=$(PNR_TECH) \
	  $(PNR_ROUTER) -no_init -exit -log build/$(1)/$(2)/$(2).log $(3) > /dev/null \
	  || { tail -5 build/$(1)/$(2)/$(2).log; echo "$(1): $(2) failed, see build/$(1)/$(2)/$(2).log"; exit 1; }; \
	echo "$$$$(( $$$$(date +%s) - start )) s" > build/$(1)/$(2)/runtime; \
	grep '^PNR:' build/$(1)/$(2)/$(2).log || true
endef

# SLICE
$(eval $(call pnr_stage,mrc_slice,floorplan,flow/slice_floorplan.tcl,,$(SLICE_NETLIST),$(SLICE_SDC)))
$(eval $(call pnr_stage,mrc_slice,power,flow/slice_power.tcl,build/mrc_slice/floorplan/mrc_slice.odb,$(SLICE_NETLIST),$(SLICE_SDC)))
$(eval $(call pnr_stage,mrc_slice,scan_swap,flow/scan_swap.tcl,build/mrc_slice/power/mrc_slice.odb $(PNR_RTL),$(SLICE_NETLIST),$(SLICE_SDC)))
$(eval $(call pnr_stage,mrc_slice,global_place,flow/global_place.tcl,build/mrc_slice/scan_swap/mrc_slice.odb,$(SLICE_NETLIST),$(SLICE_SDC)))
$(eval $(call pnr_stage,mrc_slice,scan_stitch,flow/scan_stitch.tcl,build/mrc_slice/global_place/mrc_slice.odb,$(SLICE_NETLIST),$(SLICE_SDC)))
$(eval $(call pnr_stage,mrc_slice,place,flow/detail_place.tcl,build/mrc_slice/scan_stitch/mrc_slice.odb,$(SLICE_NETLIST),$(SLICE_SDC)))

floorplan-slice: build/mrc_slice/scan_swap/mrc_slice.odb
global-place-slice: build/mrc_slice/scan_stitch/mrc_slice.odb
place-slice: build/mrc_slice/place/mrc_slice.odb

# SLICE TO GDS
$(eval $(call pnr_stage,mrc_slice,cts,flow/clock_tree.tcl,build/mrc_slice/place/mrc_slice.odb,$(SLICE_NETLIST),$(SLICE_SDC)))

$(eval $(call pnr_stage,mrc_slice,global_route,flow/global_route.tcl,build/mrc_slice/cts/mrc_slice.odb,$(SLICE_NETLIST),$(SLICE_SDC)))

$(eval $(call pnr_stage,mrc_slice,route,flow/detail_route.tcl,build/mrc_slice/global_route/mrc_slice.odb,$(SLICE_NETLIST),$(SLICE_SDC)))

$(eval $(call pnr_stage,mrc_slice,final,flow/final.tcl,build/mrc_slice/route/mrc_slice.odb,$(SLICE_NETLIST),$(SLICE_SDC)))

# The kit has no layout of fakeram_256x64, so the banks stay empty cells.
PNR_KIT = $(FLOW_HOME)/platforms/asap7
PNR_CELL_GDS = $(foreach vt,L R SL,$(PNR_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

build/mrc_slice/final/mrc_slice.gds: build/mrc_slice/final/mrc_slice.odb flow/merge_gds.py
	$(PNR_PYTHON) flow/merge_gds.py --tech $(PNR_KIT)/KLayout/asap7.lyt --def build/mrc_slice/final/mrc_slice.def \
	  --top mrc_slice $(addprefix --lef ,$(shell cat $(PNR_TECH)/lef.txt) $(PNR_KIT)/lef/fakeram_256x64.lef) \
	  $(addprefix --gds ,$(PNR_CELL_GDS)) --allow-empty 'fakeram.*' --out $@

cts-slice: build/mrc_slice/cts/mrc_slice.odb
global-route-slice: build/mrc_slice/global_route/mrc_slice.odb
route-slice: build/mrc_slice/route/mrc_slice.odb
final-slice: build/mrc_slice/final/mrc_slice.gds

# SLICE VIEWS
# From the finished slice, one session a corner, so that each view holds that
# corner's delays alone.
SLICE_VIEW_STAGE ?= final
SLICE_VIEW_ODB = build/mrc_slice/$(SLICE_VIEW_STAGE)/mrc_slice.odb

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
$(eval $(call pnr_stage,petrel_mrc,floorplan,flow/top_floorplan.tcl,$(PNR_TOP_VIEWS),$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call pnr_stage,petrel_mrc,power,flow/top_power.tcl,build/petrel_mrc/floorplan/petrel_mrc.odb $(PNR_TOP_VIEWS),$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call pnr_stage,petrel_mrc,scan_swap,flow/scan_swap.tcl,build/petrel_mrc/power/petrel_mrc.odb $(PNR_RTL) $(PNR_TOP_VIEWS),$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call pnr_stage,petrel_mrc,global_place,flow/global_place.tcl,build/petrel_mrc/scan_swap/petrel_mrc.odb $(PNR_TOP_VIEWS),$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call pnr_stage,petrel_mrc,scan_stitch,flow/scan_stitch.tcl,build/petrel_mrc/global_place/petrel_mrc.odb build/mrc_slice/scan_stitch/chains.rpt $(PNR_TOP_VIEWS),$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call pnr_stage,petrel_mrc,place,flow/detail_place.tcl,build/petrel_mrc/scan_stitch/petrel_mrc.odb $(PNR_TOP_VIEWS),$(TOP_NETLIST),$(TOP_SDC)))

floorplan-top: build/petrel_mrc/scan_swap/petrel_mrc.odb
global-place-top: build/petrel_mrc/scan_stitch/petrel_mrc.odb
place-top: build/petrel_mrc/place/petrel_mrc.odb

# CHECKS AND PICTURES
check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice: build/mrc_slice/place/mrc_slice.odb
	$(PNR_PYTHON) flow/check_floorplan.py --tech $(PNR_TECH) mrc_slice build/mrc_slice/place/mrc_slice.def

check-floorplan-top: build/petrel_mrc/place/petrel_mrc.odb
	$(PNR_PYTHON) flow/check_floorplan.py --tech $(PNR_TECH) petrel_mrc build/petrel_mrc/place/petrel_mrc.def

picture-slice: build/mrc_slice/place/mrc_slice.odb
	$(PNR_PYTHON) flow/picture.py build/mrc_slice/place/mrc_slice.def build/mrc_slice/place/mrc_slice.png --layers M5 \
	  $(addprefix --lef ,$(shell cat $(PNR_TECH)/lef.txt) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef)

picture-top: build/petrel_mrc/place/petrel_mrc.odb
	$(PNR_PYTHON) flow/picture.py build/petrel_mrc/place/petrel_mrc.def build/petrel_mrc/place/petrel_mrc.png --width 4000 --layers M9 \
	  $(addprefix --lef ,$(shell cat $(PNR_TECH)/lef.txt) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(PNR_VIEWS)/mrc_slice.lef)

# The check must fail on a placed slice whose bank 1 is mirrored.
check-floorplan-fails: build/mrc_slice/place/mrc_slice.odb
	@sed -f tests/cases/floorplan_bank_flipped.sed build/mrc_slice/place/mrc_slice.def > build/mrc_slice/place/bank_flipped.def
	@cmp -s build/mrc_slice/place/mrc_slice.def build/mrc_slice/place/bank_flipped.def \
	  && { echo "check-floorplan-fails: the case changed nothing"; exit 1; } || true
	@$(PNR_PYTHON) flow/check_floorplan.py --tech $(PNR_TECH) mrc_slice build/mrc_slice/place/bank_flipped.def \
	  > build/mrc_slice/place/bank_flipped.rpt; status=$$?; cat build/mrc_slice/place/bank_flipped.rpt; \
	  test $$status -eq 1 && grep -q "FAIL macros: u_bank_1" build/mrc_slice/place/bank_flipped.rpt

# The check must fail on a placed top whose pipeline flop of chain 12 has left
# channel 2.
check-floorplan-fails-top: build/petrel_mrc/place/petrel_mrc.odb
	@sed 's/^\(    - u_slice_3_scan_in_0_stage_2 [A-Za-z0-9_]* + PLACED ( \)[0-9]* /\10 /' \
	  build/petrel_mrc/place/petrel_mrc.def > build/petrel_mrc/place/stage_moved.def
	@cmp -s build/petrel_mrc/place/petrel_mrc.def build/petrel_mrc/place/stage_moved.def \
	  && { echo "check-floorplan-fails-top: the case changed nothing"; exit 1; } || true
	@$(PNR_PYTHON) flow/check_floorplan.py --tech $(PNR_TECH) petrel_mrc build/petrel_mrc/place/stage_moved.def \
	  > build/petrel_mrc/place/stage_moved.rpt; status=$$?; cat build/petrel_mrc/place/stage_moved.rpt; \
	  test $$status -eq 1 && grep -q "FAIL scan: chain 12 in: stages in channels \[0, 1, None, 3\]" build/petrel_mrc/place/stage_moved.rpt

# EARLY SIGN-OFF
# Constraints and taps of the placed slice, and the top's constraints on its
# netlist. The verdict is at best PARTIAL; FAIL exits 1.
SIGNOFF ?= signoff

early-slice: build/mrc_slice/place/mrc_slice.odb
	$(SIGNOFF) run signoff/mrc_slice.toml --early build/mrc_slice/place/mrc_slice.def --out build/mrc_slice/early

early-top: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/petrel_mrc.toml --early $(TOP_NETLIST) --out build/petrel_mrc/early
