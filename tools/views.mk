.PHONY: views views-compare views-compare-fails views-sdc-check views-sdc-fails views-lef-fails views-snapshot-fails views-force

views-force:

# HAND-OFF VIEWS
# Everything goes to $(BUILD)/views, and nothing of it is committed. The sessions
# read a copy of both levels' last layouts and the slice views, taken when the
# views start, so that a rebuild under way cannot mix two layouts in one set.
VIEWS := $(BUILD)/views
VIEWS_WORK := $(VIEWS)/work
VIEWS_COPY := $(VIEWS_WORK)/snapshot
VIEWS_CORNERS := slow typical fast
VIEWS_PYTHON ?= $(or $(PYTHON),python3)
VIEWS_ROUTER ?= $(PNR_ROUTER)
VIEWS_STA ?= sta

# The main product hands off its own build. The 900 MHz grade hands off release
# 2.1 and the derivative release 2.1-narrow, whose layouts, netlists, slice
# views and technology set-up are rebuilt in their release folders; the 900
# MHz top's last stage there is the metal ECO. Stage records there name their
# files under $(BUILD).
VIEWS_FROM ?= $(if $(GRADE),$(RELEASE_DIR)/build/$(GRADE),$(BUILD))
VIEWS_STAGE ?= $(if $(filter 900,$(GRADE)),metal_eco,final)
VIEWS_TECH = $(VIEWS_FROM)/tech
VIEWS_SLICE_NETLIST = $(VIEWS_FROM)/mrc_slice/synth/mrc_slice.v
VIEWS_TOP_NETLIST = $(VIEWS_FROM)/petrel_mrc/synth/petrel_mrc.v

VIEWS_TOP = $(VIEWS_FROM)/petrel_mrc/$(VIEWS_STAGE)
VIEWS_SLICE = $(VIEWS_FROM)/mrc_slice/final
VIEWS_SLICE_VIEWS = $(VIEWS_FROM)/mrc_slice/views
VIEWS_SOURCES = $(VIEWS_TOP)/petrel_mrc.odb $(VIEWS_TOP)/petrel_mrc.def $(VIEWS_TOP)/petrel_mrc.gds $(VIEWS_TOP)/inputs.sha \
    $(VIEWS_SLICE)/mrc_slice.odb $(VIEWS_SLICE)/mrc_slice.gds $(VIEWS_SLICE_VIEWS)/inputs.sha $(VIEWS_SLICE_VIEWS)/mrc_slice.lef \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SLICE_VIEWS)/mrc_slice_$(corner).lib)
VIEWS_SNAPSHOT = $(VIEWS_PYTHON) flow/views_snapshot.py --root $(VIEWS_FROM) --recorded-root $(BUILD)

# Their places in the copy
VIEWS_COPY_TOP = $(VIEWS_COPY)/petrel_mrc/$(VIEWS_STAGE)
VIEWS_COPY_SLICE = $(VIEWS_COPY)/mrc_slice/final
VIEWS_COPY_SLICE_VIEWS = $(VIEWS_COPY)/mrc_slice/views

# The top's last stage must have been built on these slice views, the views on
# this slice, and each GDS after its database.
VIEWS_RECORDED = $(foreach file,mrc_slice.lef mrc_slice_slow.lib mrc_slice_fast.lib,$(VIEWS_TOP)/inputs.sha:$(VIEWS_SLICE_VIEWS)/$(file)) \
    $(VIEWS_SLICE_VIEWS)/inputs.sha:$(VIEWS_SLICE)/mrc_slice.odb
VIEWS_NEWER = $(VIEWS_TOP)/petrel_mrc.gds:$(VIEWS_TOP)/petrel_mrc.odb $(VIEWS_TOP)/petrel_mrc.gds:$(VIEWS_SLICE)/mrc_slice.gds \
    $(VIEWS_SLICE)/mrc_slice.gds:$(VIEWS_SLICE)/mrc_slice.odb \
    $(VIEWS_SLICE_VIEWS)/mrc_slice_typical.lib:$(VIEWS_SLICE_VIEWS)/inputs.sha

VIEWS_SCRIPTS := flow/views.tcl flow/views_sdc.tcl flow/abstract_lef.py flow/compare_views.py
VIEWS_LEF_LAYERS := --obstructions M1 M2 M3 M4 M5 M6 M7 --supplies M8 M9

VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/petrel_mrc_$(corner).lib)
VIEWS_SPEFS := $(foreach level,petrel_mrc mrc_slice,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(level)_$(corner).spef))
VIEWS_SDCS := $(VIEWS)/petrel_mrc_func.sdc $(VIEWS)/petrel_mrc_shift.sdc
VIEWS_FILES := $(VIEWS)/petrel_mrc.gds $(VIEWS)/mrc_slice.gds $(VIEWS)/petrel_mrc.lef $(VIEWS)/petrel_mrc.v \
    $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDCS)

$(VIEWS_WORK)/inputs.sha: views-force
	@mkdir -p $(VIEWS_COPY)
	@$(VIEWS_SNAPSHOT) --out $(VIEWS_COPY) --recorded $(VIEWS_RECORDED) --newer $(VIEWS_NEWER) -- $(VIEWS_SOURCES)
	@{ sha256sum $(VIEWS_SCRIPTS) $(PNR_COMMON) flow/settings/petrel_mrc.tcl flow/settings/mrc_slice.tcl \
	    $(call pnr_grade_settings,petrel_mrc) $(call pnr_grade_settings,mrc_slice) \
	    $(TOP_SDC) $(TOP_SHIFT_SDC) $(SLICE_SDC) $(VIEWS_TECH)/*.tcl $(VIEWS_TECH)/*.txt $(VIEWS_COPY)/sources.sha; \
	  echo "from $(VIEWS_FROM) stage $(VIEWS_STAGE)"; $(VIEWS_STA) -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# views_session DESIGN, NETLIST, SDC, SCRIPT, LOG, MORE ENVIRONMENT
define views_session
DESIGN=$(1) PNR_NETLIST=$(2) PNR_SDC=$(3) PNR_TECH=$(VIEWS_TECH) PNR_OUT=$(VIEWS) \
  PNR_BUILD=$(VIEWS_COPY)/$(1) PNR_SLICE_VIEWS=$(VIEWS_COPY_SLICE_VIEWS) $(6) \
  $(if $(filter petrel_mrc,$(1)),PNR_STAGE=$(VIEWS_STAGE)) \
  $(VIEWS_ROUTER) -no_init -exit -log $(5) $(4) > /dev/null \
  || { tail -5 $(5); echo "views: $(4) failed, see $(5)"; exit 1; }
endef

# views_liberty CORNER, LIBERTY: OpenSTA's session for a timing view of the
# top, on the netlist and SPEF that the router's sessions wrote
define views_liberty
VIEWS_CORNER=$(1) VIEWS_OUT=$(VIEWS) VIEWS_MODEL=$(2) VIEWS_TECH=$(VIEWS_TECH) VIEWS_SLICE_VIEWS=$(VIEWS_COPY_SLICE_VIEWS) VIEWS_SDC=$(TOP_SDC) \
  $(VIEWS_STA) -no_init -no_splash -threads 4 -exit flow/views_liberty.tcl > $(VIEWS_STA_WORK)/liberty_$(1).log 2>&1 \
  || { tail -5 $(VIEWS_STA_WORK)/liberty_$(1).log; echo "views: flow/views_liberty.tcl failed, see $(VIEWS_STA_WORK)/liberty_$(1).log"; exit 1; }
endef

# The last line marks a whole run, so that one stopped halfway is run again.
$(VIEWS_FILES) $(VIEWS_WORK)/views.done &: $(VIEWS_WORK)/inputs.sha
	@rm -f $(VIEWS_FILES) $(VIEWS_WORK)/views.done
	@echo "views: $(VIEWS_FROM), top at $(VIEWS_STAGE)"
	@for corner in $(VIEWS_CORNERS); do \
	  echo "views: mrc_slice, $$corner"; \
	  $(call views_session,mrc_slice,$(VIEWS_SLICE_NETLIST),$(SLICE_SDC),flow/views.tcl,$(VIEWS_WORK)/mrc_slice_$${corner}.log,PNR_CORNER=$$corner); \
	  echo "views: petrel_mrc, $$corner"; \
	  $(call views_session,petrel_mrc,$(VIEWS_TOP_NETLIST),$(TOP_SDC),flow/views.tcl,$(VIEWS_WORK)/petrel_mrc_$${corner}.log,PNR_CORNER=$$corner); \
	done
	@echo "views: constraints, func and shift"
	@$(call views_session,petrel_mrc,$(VIEWS_TOP_NETLIST),$(TOP_SDC),flow/views_sdc.tcl,$(VIEWS_WORK)/sdc_func.log,PNR_MODE=func)
	@$(call views_session,petrel_mrc,$(VIEWS_TOP_NETLIST),$(TOP_SHIFT_SDC),flow/views_sdc.tcl,$(VIEWS_WORK)/sdc_shift.log,PNR_MODE=shift)
	@$(VIEWS_PYTHON) flow/abstract_lef.py --def $(VIEWS_COPY_TOP)/petrel_mrc.def \
	  --tool-lef $(VIEWS_WORK)/petrel_mrc_tool.lef --out $(VIEWS)/petrel_mrc.lef $(VIEWS_LEF_LAYERS) > $(VIEWS_WORK)/lef.txt; \
	  status=$$?; cat $(VIEWS_WORK)/lef.txt; exit $$status
	@cat $(VIEWS_WORK)/mrc_slice.v $(VIEWS_WORK)/petrel_mrc.v > $(VIEWS)/petrel_mrc.v
	@cp $(VIEWS_COPY_TOP)/petrel_mrc.gds $(VIEWS_COPY_SLICE)/mrc_slice.gds $(VIEWS)/
	@for level in petrel_mrc mrc_slice; do \
	  $(VIEWS_PYTHON) flow/compare_views.py spef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$${level}_$(corner).spef) \
	    > $(VIEWS_WORK)/spef_$$level.txt || exit 1; \
	  echo "$$level: $$(cat $(VIEWS_WORK)/spef_$$level.txt)"; \
	done
	@ls -l $(VIEWS_FILES)
	@touch $(VIEWS_WORK)/views.done

views: $(VIEWS_FILES) views-sdc-check views-compare

# PORT ARCS
# The view's setup, hold and clock-to-output at no slew and no load beyond the
# port's own, against the routed block timed alone. The bound and its reason
# are in the integration notes.
VIEWS_ARC_BOUND ?= 3

# views_ports CORNER: the routed block's own figures in $(VIEWS_WORK)/ports_CORNER.txt
views_ports = $(call views_session,petrel_mrc,$(VIEWS_TOP_NETLIST),$(TOP_SDC),flow/views_ports.tcl,$(VIEWS_WORK)/ports_$(1).log,PNR_CORNER=$(1) PNR_REPORT=$(VIEWS_WORK)/ports_$(1).txt)

views-compare: $(VIEWS_FILES)
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  $(call views_ports,$${corner}); \
	  $(VIEWS_PYTHON) flow/compare_views.py arcs $(VIEWS)/petrel_mrc_$$corner.lib $(VIEWS_WORK)/ports_$$corner.txt \
	    --bound $(VIEWS_ARC_BOUND) > $(VIEWS_WORK)/compare_$$corner.txt || status=1; \
	  grep -v '^FAIL' $(VIEWS_WORK)/compare_$$corner.txt; grep -m 10 '^FAIL' $(VIEWS_WORK)/compare_$$corner.txt; \
	done; \
	exit $$status

# OPENSTA'S TIMING MODEL
# OpenSTA's writer on the same netlist, SPEF and SDC, one corner a session, and
# its arcs against the block as for the hand-off view. It counts the paths
# through a cell's output-to-output arc that the router's writer leaves out,
# but it drops the SDC's derates and writes the latest path alone, so its
# arcs miss further (integration notes). The hand-off keeps the router's view;
# this target keeps the comparison, and fails while those misses stand.
VIEWS_STA_WORK := $(VIEWS_WORK)/sta
.PHONY: views-model-sta
views-model-sta: $(VIEWS_FILES)
	@mkdir -p $(VIEWS_STA_WORK)
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  $(call views_liberty,$${corner},$(VIEWS_STA_WORK)/petrel_mrc_$${corner}.lib); \
	  test -f $(VIEWS_WORK)/ports_$$corner.txt || $(call views_ports,$${corner}); \
	  $(VIEWS_PYTHON) flow/compare_views.py arcs $(VIEWS_STA_WORK)/petrel_mrc_$$corner.lib $(VIEWS_WORK)/ports_$$corner.txt \
	    --bound $(VIEWS_ARC_BOUND) > $(VIEWS_STA_WORK)/compare_$$corner.txt || status=1; \
	  echo "OpenSTA's view, $$corner: $$(grep -c '^FAIL' $(VIEWS_STA_WORK)/compare_$$corner.txt) arcs miss"; \
	  grep -v '^FAIL' $(VIEWS_STA_WORK)/compare_$$corner.txt; \
	done; \
	exit $$status

# The comparison must fail on a slow view whose setup arc of det_ready, rising,
# starts 5 ps late. The view itself must pass that arc, or the case shows
# nothing.
views-compare-fails: $(VIEWS_FILES)
	@mkdir -p $(VIEWS_WORK)/fails
	@$(call views_ports,slow)
	@$(VIEWS_PYTHON) flow/compare_views.py arcs $(VIEWS)/petrel_mrc_slow.lib $(VIEWS_WORK)/ports_slow.txt \
	  --bound $(VIEWS_ARC_BOUND) > $(VIEWS_WORK)/fails/setup_view.txt; \
	  ! grep '^FAIL input det_ready rise setup: ' $(VIEWS_WORK)/fails/setup_view.txt \
	  || { echo "views-compare-fails: the view already fails on this arc, so the case shows nothing"; exit 1; }
	@awk 'index($$0, "pin(\"det_ready\")") { pin = 1 } pin && /timing_type : setup_rising/ { setup = 1 } \
	  setup && !done && match($$0, /values\("-?[0-9.]+/) { \
	    $$0 = substr($$0, 1, RSTART + 7) (substr($$0, RSTART + 8, RLENGTH - 8) + 5) substr($$0, RSTART + RLENGTH); done = 1 } \
	  { print }' $(VIEWS)/petrel_mrc_slow.lib > $(VIEWS_WORK)/fails/setup_late.lib
	@! cmp -s $(VIEWS)/petrel_mrc_slow.lib $(VIEWS_WORK)/fails/setup_late.lib || { echo "views-compare-fails: the copy changed nothing"; exit 1; }
	@$(VIEWS_PYTHON) flow/compare_views.py arcs $(VIEWS_WORK)/fails/setup_late.lib $(VIEWS_WORK)/ports_slow.txt \
	  --bound $(VIEWS_ARC_BOUND) > $(VIEWS_WORK)/fails/setup_late.txt; status=$$?; grep FAIL $(VIEWS_WORK)/fails/setup_late.txt; \
	  test $$status -eq 1 && grep -q '^FAIL input det_ready rise setup: view ' $(VIEWS_WORK)/fails/setup_late.txt \
	  && echo "views-compare-fails: failed as it must" || { echo "views-compare-fails: the bad input was not caught"; exit 1; }

# CONSTRAINTS
# The routed block timed with the committed SDC and with the written one, one
# session for each mode, corner and SDC. The bounds and their reasons are in
# the integration notes.
VIEWS_SDC_BOUND ?= 3

# views_timing MODE, CORNER, WHICH, SDC
views_timing = $(call views_session,petrel_mrc,$(VIEWS_TOP_NETLIST),$(4),flow/views_timing.tcl,$(VIEWS_WORK)/slack/$(3)_$(1)_$(2).log,PNR_MODE=$(1) PNR_CORNER=$(2) PNR_REPORT=$(VIEWS_WORK)/slack/$(3)_$(1)_$(2).txt)

views-sdc-check: $(VIEWS_FILES)
	@rm -rf $(VIEWS_WORK)/slack
	@mkdir -p $(VIEWS_WORK)/slack
	@for corner in $(VIEWS_CORNERS); do \
	  $(call views_timing,func,$${corner},committed,$(TOP_SDC)); \
	  $(call views_timing,shift,$${corner},committed,$(TOP_SHIFT_SDC)); \
	  for mode in func shift; do \
	    $(call views_timing,$${mode},$${corner},written,$(VIEWS)/petrel_mrc_$${mode}.sdc); \
	  done; \
	done
	@cat $(VIEWS_WORK)/slack/committed_*.txt > $(VIEWS_WORK)/slack/committed.txt
	@cat $(VIEWS_WORK)/slack/written_*.txt > $(VIEWS_WORK)/slack/written.txt
	@$(VIEWS_PYTHON) flow/compare_views.py slack $(VIEWS_WORK)/slack/committed.txt $(VIEWS_WORK)/slack/written.txt \
	  --bound $(VIEWS_SDC_BOUND) > $(VIEWS_WORK)/sdc_check.txt; status=$$?; cat $(VIEWS_WORK)/sdc_check.txt; exit $$status

# The check must fail on a written functional SDC whose stream budgets are
# 780 ps in place of 680, timed at the slow corner.
views-sdc-fails: views-sdc-check
	@mkdir -p $(VIEWS_WORK)/fails
	@sed 's/^\(set_[a-z]*put_delay\) 680\.0000 /\1 780.0000 /' $(VIEWS)/petrel_mrc_func.sdc > $(VIEWS_WORK)/fails/budget_780.sdc
	@! cmp -s $(VIEWS)/petrel_mrc_func.sdc $(VIEWS_WORK)/fails/budget_780.sdc || { echo "views-sdc-fails: the copy changed nothing"; exit 1; }
	@$(call views_timing,func,slow,budget_780,$(VIEWS_WORK)/fails/budget_780.sdc)
	@$(VIEWS_PYTHON) flow/compare_views.py slack $(VIEWS_WORK)/slack/committed_func_slow.txt $(VIEWS_WORK)/slack/budget_780_func_slow.txt \
	  --bound $(VIEWS_SDC_BOUND) > $(VIEWS_WORK)/fails/budget_780.txt; status=$$?; cat $(VIEWS_WORK)/fails/budget_780.txt; \
	  test $$status -eq 1 && grep -q '^func *slow *setup *inputs .* FAIL$$' $(VIEWS_WORK)/fails/budget_780.txt \
	  && echo "views-sdc-fails: failed as it must" || { echo "views-sdc-fails: the bad input was not caught"; exit 1; }

# ABSTRACT
# The check must fail on a LEF whose clk pin has moved from M4 to M5.
views-lef-fails: $(VIEWS_FILES)
	@mkdir -p $(VIEWS_WORK)/fails
	@awk '/^  PIN clk$$/ { pin = 1 } pin && /LAYER M4 ;/ { sub(/M4/, "M5"); pin = 0 } { print }' \
	  $(VIEWS)/petrel_mrc.lef > $(VIEWS_WORK)/fails/clk_on_m5.lef
	@! cmp -s $(VIEWS)/petrel_mrc.lef $(VIEWS_WORK)/fails/clk_on_m5.lef || { echo "views-lef-fails: the copy changed nothing"; exit 1; }
	@$(VIEWS_PYTHON) flow/abstract_lef.py --def $(VIEWS_COPY_TOP)/petrel_mrc.def --check $(VIEWS_WORK)/fails/clk_on_m5.lef \
	  $(VIEWS_LEF_LAYERS) > $(VIEWS_WORK)/fails/clk_on_m5.txt; status=$$?; cat $(VIEWS_WORK)/fails/clk_on_m5.txt; \
	  test $$status -eq 1 && grep -q "^FAIL pin clk: \[('M5', 'west')\], DEF \[('M4', 'west')\]" $(VIEWS_WORK)/fails/clk_on_m5.txt \
	  && echo "views-lef-fails: failed as it must" || { echo "views-lef-fails: the bad input was not caught"; exit 1; }

# COPY OF THE LAYOUTS
# The copy must be refused for a slice view that the top's final stage did not
# record, and for a record written after the view it vouches for.
views-snapshot-fails:
	@mkdir -p $(VIEWS_WORK)/fails
	@rm -rf $(VIEWS_WORK)/fails/snapshot
	@$(VIEWS_SNAPSHOT) --out $(VIEWS_WORK)/fails/snapshot \
	  --recorded $(VIEWS_TOP)/inputs.sha:$(VIEWS_SLICE_VIEWS)/mrc_slice_typical.lib \
	  --newer $(VIEWS_TOP)/inputs.sha:$(VIEWS_TOP)/petrel_mrc.gds \
	  -- $(VIEWS_TOP)/inputs.sha $(VIEWS_SLICE_VIEWS)/mrc_slice_typical.lib > $(VIEWS_WORK)/fails/snapshot.txt; \
	  status=$$?; cat $(VIEWS_WORK)/fails/snapshot.txt; \
	  test $$status -eq 1 && grep -q "^FAIL $(VIEWS_SLICE_VIEWS)/mrc_slice_typical.lib is not the version recorded" $(VIEWS_WORK)/fails/snapshot.txt \
	  && grep -q "^FAIL $(VIEWS_TOP)/inputs.sha is older than" $(VIEWS_WORK)/fails/snapshot.txt \
	  && test ! -e $(VIEWS_WORK)/fails/snapshot \
	  && echo "views-snapshot-fails: failed as it must" || { echo "views-snapshot-fails: the bad input was not caught"; exit 1; }

# MODEL WRITER CASE
# A buffered full adder whose worst path from port a takes the adder's own arc
# from CON to SN. Each timer's written setup arc of a must equal its own
# figure within 0.5 ps, with the arc on and off. OpenSTA's writer does, and
# writes the top's timing views for that reason; laypnr's leaves the path out,
# so the router's case fails until its writer counts such paths.
MODEL_CASE := $(BUILD)/model_writer
.PHONY: model-writer-case
model-writer-case:
	@mkdir -p $(MODEL_CASE)/laypnr $(MODEL_CASE)/sta
	@status=0; for tool in laypnr sta; do \
	  MODEL_OUT=$(MODEL_CASE)/$$tool $$tool -no_init -exit tools/model_writer/adder.tcl > $(MODEL_CASE)/$$tool.log 2>&1 || status=1; \
	  echo "$$tool:"; $(VIEWS_PYTHON) tools/model_writer/compare.py $(MODEL_CASE)/$$tool.log $(MODEL_CASE)/$$tool || status=1; \
	done; exit $$status
