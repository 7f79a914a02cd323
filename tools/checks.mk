.PHONY: check-spares check-spares-fails flat-ir flat-ir-fails scan-netlist-slice scan-netlist-top scan-shift-slice scan-shift-top scan-shift-slice-fails \
        scan-shift-top-fails reset-x reset-x-rtl reset-x-slice reset-x-fails fifo-start fifo-start-fails check-cells check-cells-fails \
        correlation correlation-slice correlation-top correlation-fails

CHECKS := $(BUILD)/checks
CHECK_ROUTER ?= laypnr
CHECK_SIMULATOR ?= poppy
CHECK_PYTHON ?= $(or $(PYTHON),python3)
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 300
CHECK_KIT := $(FLOW_HOME)/platforms/asap7
CHECK_CELL_MODELS := $(addprefix $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
    OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
CHECK_SRAM_MODEL := tb/models/fakeram_256x64.v

# LATEST STAGES
# Each check reads the last stage of each level that has a database, and names it.
CHECK_STAGES := $(METAL_NAME) final route global_route cts place scan_stitch
check_latest = $(firstword $(foreach stage,$(CHECK_STAGES),$(if $(wildcard $(BUILD)/$(1)/$(stage)/$(1).odb),$(stage))))
CHECK_SLICE_STAGE ?= $(call check_latest,mrc_slice)
CHECK_TOP_STAGE ?= $(call check_latest,petrel_mrc)

# check_sim NAME, LOG, PASS WORD, ARGUMENTS
# Passes on exit 0 with the pass line in the log alone; a time-out, a crash or a missing line fails.
define check_sim
	@start=$$(date +%s); timeout $(CHECK_TIMEOUT) $(CHECK_SIMULATOR) sim --threads $(CHECK_THREADS) $(4) > $(2) 2>&1; \
	status=$$?; grep -v ': warning: ' $(2) | tail -n 60; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -eq 124 ]; then echo "$(1): time-out after $(CHECK_TIMEOUT) s"; fi; \
	if [ $$status -ne 0 ] || ! grep -q '^$(3) PASS' $(2); then echo "$(1): FAIL, see $(2)"; exit 1; fi
endef

# check_sim_fails NAME, LOG, EXPECTED LINE, ARGUMENTS
# The bad input must make the simulation fail for the expected reason, not time out or crash.
define check_sim_fails
	@timeout $(CHECK_TIMEOUT) $(CHECK_SIMULATOR) sim --threads $(CHECK_THREADS) $(4) > $(2) 2>&1; status=$$?; \
	grep -E 'FAIL|ERROR' $(2) | head -n 12; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q '$(3)' $(2); then echo "$(1): failed as it must"; \
	else echo "$(1): the bad input was not caught (exit $$status), see $(2)"; exit 1; fi
endef

# SCAN SHIFT
# check_netlist NAME, LEVEL, STAGE, FOLDER
# The kit's models are RVT alone. LVT and SLVT cells have the same function, so the copy that is
# simulated names each cell by its RVT twin.
define check_netlist
	@test -n "$(3)" || { echo "$(1): no database in $(BUILD)/$(2)"; exit 1; }
	@mkdir -p $(4)
	@echo "$(1): $(2) at stage $(3)"
	@CHECK_ODB=$(BUILD)/$(2)/$(3)/$(2).odb CHECK_NETLIST=$(4)/layout.v \
	  $(CHECK_ROUTER) -no_init -exit -log $(4)/netlist.log tests/scan/write_netlist.tcl > /dev/null \
	  || { tail -5 $(4)/netlist.log; echo "$(1): cannot write the netlist of $(BUILD)/$(2)/$(3)"; exit 1; }
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(4)/layout.v > $(4)/netlist.v
endef

CHECK_SCAN_SLICE := $(CHECKS)/scan_slice
CHECK_SCAN_TOP := $(CHECKS)/scan_top

scan-netlist-slice:
	$(call check_netlist,scan-netlist-slice,mrc_slice,$(CHECK_SLICE_STAGE),$(CHECK_SCAN_SLICE))
	$(CHECK_PYTHON) tests/scan/trace_chains.py $(BUILD)/mrc_slice/$(CHECK_SLICE_STAGE)/mrc_slice.def \
	  --report $(BUILD)/mrc_slice/scan_stitch/chains.rpt --out $(CHECK_SCAN_SLICE)/chains.dat --order $(CHECK_SCAN_SLICE)/order.txt

scan-netlist-top: scan-netlist-slice
	$(call check_netlist,scan-netlist-top,petrel_mrc,$(CHECK_TOP_STAGE),$(CHECK_SCAN_TOP))
	$(CHECK_PYTHON) tests/scan/trace_chains.py $(BUILD)/petrel_mrc/$(CHECK_TOP_STAGE)/petrel_mrc.def \
	  --report $(BUILD)/petrel_mrc/scan_stitch/chains.rpt --block mrc_slice=$(CHECK_SCAN_SLICE)/chains.dat \
	  --out $(CHECK_SCAN_TOP)/chains.dat --order $(CHECK_SCAN_TOP)/order.txt

CHECK_SCAN_SLICE_FILES = tests/scan/scan_shift_tb.sv $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODEL)
CHECK_SCAN_TOP_FILES = -DPETREL_MRC tests/scan/scan_shift_tb.sv $(CHECK_SCAN_SLICE)/netlist.v $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODEL)

scan-shift-slice: scan-netlist-slice
	$(call check_sim,scan-shift-slice,$(CHECK_SCAN_SLICE)/sim.log,SCAN,--top scan_shift_tb \
	  +chains=$(CHECK_SCAN_SLICE)/chains.dat $(CHECK_SCAN_SLICE)/netlist.v $(CHECK_SCAN_SLICE_FILES))

scan-shift-top: scan-netlist-top
	$(call check_sim,scan-shift-top,$(CHECK_SCAN_TOP)/sim.log,SCAN,--top scan_shift_tb \
	  +chains=$(CHECK_SCAN_TOP)/chains.dat $(CHECK_SCAN_TOP)/netlist.v $(CHECK_SCAN_TOP_FILES))

# Copies of the netlist with two links of chain 1 swapped, which shortens it by 300 flops, and with
# chain 2 cut at flop 500.
scan-shift-slice-fails: scan-netlist-slice
	$(CHECK_PYTHON) tests/scan/break_chain.py $(CHECK_SCAN_SLICE)/netlist.v $(CHECK_SCAN_SLICE)/swapped.v \
	  --order $(CHECK_SCAN_SLICE)/order.txt --swap 1:100 1:400
	$(call check_sim_fails,scan-shift-slice-fails,$(CHECK_SCAN_SLICE)/swapped.log,^chain  1: FAIL,--top scan_shift_tb \
	  +chains=$(CHECK_SCAN_SLICE)/chains.dat $(CHECK_SCAN_SLICE)/swapped.v $(CHECK_SCAN_SLICE_FILES))
	$(CHECK_PYTHON) tests/scan/break_chain.py $(CHECK_SCAN_SLICE)/netlist.v $(CHECK_SCAN_SLICE)/cut.v \
	  --order $(CHECK_SCAN_SLICE)/order.txt --cut 2:500
	$(call check_sim_fails,scan-shift-slice-fails,$(CHECK_SCAN_SLICE)/cut.log,^chain  2: FAIL,--top scan_shift_tb \
	  +chains=$(CHECK_SCAN_SLICE)/chains.dat $(CHECK_SCAN_SLICE)/cut.v $(CHECK_SCAN_SLICE_FILES))

# A copy of the top netlist whose chains 12 and 13 change tails at their third pipeline flop.
scan-shift-top-fails: scan-netlist-top
	$(CHECK_PYTHON) tests/scan/break_chain.py $(CHECK_SCAN_TOP)/netlist.v $(CHECK_SCAN_TOP)/swapped.v \
	  --order $(CHECK_SCAN_TOP)/order.txt --swap 12:2 13:2
	$(call check_sim_fails,scan-shift-top-fails,$(CHECK_SCAN_TOP)/swapped.log,^chain 13: FAIL,--top scan_shift_tb \
	  +chains=$(CHECK_SCAN_TOP)/chains.dat $(CHECK_SCAN_TOP)/swapped.v $(CHECK_SCAN_TOP_FILES))

# RESETS FROM ALL-X
# The RTL instantiates the kit's ICG and, for the revision, its tie cells, whose models are in the
# sequential and simple files.
CHECK_RESET := $(CHECKS)/reset_x
CHECK_RESET_MODELS = $(addprefix $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_,SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) $(CHECK_SRAM_MODEL)
CHECK_RESET_FILES = tests/reset/reset_x_tb.sv $(CHECK_RESET_MODELS)

reset-x: reset-x-rtl reset-x-slice

$(CHECK_RESET)/files.f: $(TOP_DESIGN)
	@mkdir -p $(@D)
	$(CHECK_PYTHON) -c 'import json; print("\n".join(json.load(open("$(TOP_DESIGN)"))["files"]))' > $@

reset-x-rtl: $(CHECK_RESET)/files.f
	@echo "reset-x-rtl: RTL of $(TOP_DESIGN)"
	$(call check_sim,reset-x-rtl,$(CHECK_RESET)/rtl.log,RESET-X,--top reset_x_tb $(call define_options,$(TOP_DEFINES)) \
	  -f $(CHECK_RESET)/files.f $(CHECK_RESET_FILES))

reset-x-slice: scan-netlist-slice
	$(call check_sim,reset-x-slice,$(CHECK_RESET)/slice.log,RESET-X,--top reset_x_slice_tb tests/reset/reset_x_slice_tb.sv \
	  $(CHECK_SCAN_SLICE)/netlist.v $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODEL))

# A copy of the response queue whose tap-streaming flag keeps its value through reset.
reset-x-fails: $(CHECK_RESET)/files.f
	@mkdir -p $(CHECK_RESET)/fails
	sed '0,/streaming <= 1.b0;/s//streaming <= streaming;/' rtl/mrc_response_queue.sv > $(CHECK_RESET)/fails/mrc_response_queue.sv
	@! cmp -s rtl/mrc_response_queue.sv $(CHECK_RESET)/fails/mrc_response_queue.sv || { echo "reset-x-fails: the copy changed nothing"; exit 1; }
	sed 's|^rtl/mrc_response_queue.sv$$|$(CHECK_RESET)/fails/mrc_response_queue.sv|' $(CHECK_RESET)/files.f > $(CHECK_RESET)/fails/files.f
	@! cmp -s $(CHECK_RESET)/files.f $(CHECK_RESET)/fails/files.f || { echo "reset-x-fails: the file list names no response queue"; exit 1; }
	$(call check_sim_fails,reset-x-fails,$(CHECK_RESET)/fails/rtl.log,control output unknown: .*m_axis_tvalid x,--top reset_x_tb \
	  $(call define_options,$(TOP_DEFINES)) -f $(CHECK_RESET)/fails/files.f $(CHECK_RESET_FILES))

# CAPTURE FIFO START STATES
# Each run deposits a start state into one side of the capture FIFO and resets the other side alone.
# Run 3 never asserts rst_n, so its registers start at zero rather than unknown.
CHECK_FIFO_START := $(CHECKS)/fifo_start
FIFO_STARTS := 1 2 3
FIFO_START_RUNS := $(addprefix fifo-start-,$(FIFO_STARTS))
fifo_start_options = --top fifo_start_tb $(call define_options,$(TOP_DEFINES)) $(if $(filter 3,$(1)),--x-initial 0) +start=$(1)

.PHONY: $(FIFO_START_RUNS)

fifo-start:
	@status=0; \
	for start in $(FIFO_STARTS); do \
	  $(MAKE) --no-print-directory fifo-start-$$start || status=1; \
	done; \
	exit $$status

$(FIFO_START_RUNS): fifo-start-%: $(CHECK_RESET)/files.f
	@mkdir -p $(CHECK_FIFO_START)
	@echo "$@: RTL of $(TOP_DESIGN)"
	$(call check_sim,$@,$(CHECK_FIFO_START)/start_$*.log,FIFO-START,$(call fifo_start_options,$*) \
	  -f $(CHECK_RESET)/files.f tests/reset/fifo_start_tb.sv $(CHECK_RESET_MODELS))

# A copy of the handshake that holds its pointers at zero in CLEARED alone, so a side that powers up
# waiting and is not reset keeps its pointers. Start state 1 must then miss a word and never end, and
# start states 2 and 3 must end with old words at the head of the read.
CHECK_FIFO_START_FAILS := $(CHECK_FIFO_START)/fails

# fifo_start_fails START, EXPECTED LINE
fifo_start_fails = $(call check_sim_fails,fifo-start-fails,$(CHECK_FIFO_START_FAILS)/start_$(1).log,$(2),$(call fifo_start_options,$(1)) \
  -f $(CHECK_FIFO_START_FAILS)/files.f tests/reset/fifo_start_tb.sv $(CHECK_RESET_MODELS))

fifo-start-fails: $(CHECK_RESET)/files.f
	@mkdir -p $(CHECK_FIFO_START_FAILS)
	sed 's/assign clear = (state == CLEARED) || (state == WAITING);/assign clear = (state == CLEARED);/' rtl/mrc_fifo_handshake.sv \
	  > $(CHECK_FIFO_START_FAILS)/mrc_fifo_handshake.sv
	@! cmp -s rtl/mrc_fifo_handshake.sv $(CHECK_FIFO_START_FAILS)/mrc_fifo_handshake.sv || { echo "fifo-start-fails: the copy changed nothing"; exit 1; }
	sed 's|^rtl/mrc_fifo_handshake.sv$$|$(CHECK_FIFO_START_FAILS)/mrc_fifo_handshake.sv|' $(CHECK_RESET)/files.f > $(CHECK_FIFO_START_FAILS)/files.f
	@! cmp -s $(CHECK_RESET)/files.f $(CHECK_FIFO_START_FAILS)/files.f || { echo "fifo-start-fails: the file list names no handshake"; exit 1; }
	$(call fifo_start_fails,1,^FIFO-START FAIL start 1 .*: capture end: no capture-end event)
	$(call fifo_start_fails,2,^FIFO-START FAIL start 2 .*: read in the banks: read 2 word 0 )
	$(call fifo_start_fails,3,^FIFO-START FAIL start 3 .*: read in the banks: read 3 word 0 )

# CELLS AND CHANNELS
CHECK_CELL_VIEWS = --tech $(BUILD)/tech --slice-lef $(BUILD)/mrc_slice/views/mrc_slice.lef

check-cells:
	@test -n "$(CHECK_SLICE_STAGE)" -a -n "$(CHECK_TOP_STAGE)" || { echo "check-cells: a level has no database"; exit 1; }
	@echo "check-cells: mrc_slice at stage $(CHECK_SLICE_STAGE), petrel_mrc at stage $(CHECK_TOP_STAGE)"
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON) flow/check_cells.py --slice $(BUILD)/mrc_slice/$(CHECK_SLICE_STAGE)/mrc_slice.def \
	  --top $(BUILD)/petrel_mrc/$(CHECK_TOP_STAGE)/petrel_mrc.def $(CHECK_CELL_VIEWS) --out $(CHECKS)/cells.txt

# Copies with every RVT cell of the slice made SLVT and slice 4 moved 0.5 um east.
check-cells-fails:
	@mkdir -p $(CHECKS)/cells_fails
	sed -E '/TAPCELL/!s/(_ASAP7_75t_)R \+/\1SL +/' $(BUILD)/mrc_slice/$(CHECK_SLICE_STAGE)/mrc_slice.def > $(CHECKS)/cells_fails/mrc_slice.def
	awk '$$2 == "u_slice_4" && $$3 == "mrc_slice" { $$7 = $$7 + 500 } 1' $(BUILD)/petrel_mrc/$(CHECK_TOP_STAGE)/petrel_mrc.def \
	  > $(CHECKS)/cells_fails/petrel_mrc.def
	@$(CHECK_PYTHON) flow/check_cells.py --slice $(CHECKS)/cells_fails/mrc_slice.def --top $(CHECKS)/cells_fails/petrel_mrc.def $(CHECK_CELL_VIEWS) \
	  > $(CHECKS)/cells_fails/cells.txt; status=$$?; cat $(CHECKS)/cells_fails/cells.txt; \
	  test $$status -eq 1 && grep -q "FAIL mrc_slice: SLVT" $(CHECKS)/cells_fails/cells.txt \
	  && grep -q "FAIL petrel_mrc: channel between u_slice_3 and u_slice_4 is 12.500 um" $(CHECKS)/cells_fails/cells.txt \
	  && echo "check-cells-fails: failed as it must" || { echo "check-cells-fails: the bad input was not caught"; exit 1; }

# SPARE CELLS AND DECAP
# Each level's last layout against an earlier one, which must have the same
# spare and decap cells: the final layout against the routed one, and the
# metal-only ECO against the final one.
CHECK_SPARES := $(CHECKS)/spares
CHECK_SPARE_LEFS = --tech $(BUILD)/tech --lef $(BUILD)/mrc_slice/views/mrc_slice.lef

check-spares:
	@mkdir -p $(CHECK_SPARES)
	@status=0; \
	$(CHECK_PYTHON) flow/check_spares.py $(BUILD)/mrc_slice/final/mrc_slice.def --before $(BUILD)/mrc_slice/route/mrc_slice.def \
	  $(CHECK_SPARE_LEFS) --out $(CHECK_SPARES)/mrc_slice.txt || status=1; \
	$(CHECK_PYTHON) flow/check_spares.py $(TOP_LAST)/petrel_mrc.def \
	  --before $(BUILD)/petrel_mrc/$(if $(TOP_LAST_METAL),final,route)/petrel_mrc.def \
	  $(CHECK_SPARE_LEFS) --out $(CHECK_SPARES)/petrel_mrc.txt || status=1; \
	exit $$status

# Copies of the final slice with the spare flops of all clusters but the
# first removed, and with one decap cell removed.
check-spares-fails:
	@mkdir -p $(CHECK_SPARES)/fails
	sed -E '/^ *- spare_([1-9][0-9]*)_flop_/d; 0,/^ *- decap_[0-9]+ DECAP/{/^ *- decap_[0-9]+ DECAP/d}' \
	  $(BUILD)/mrc_slice/final/mrc_slice.def > $(CHECK_SPARES)/fails/mrc_slice.def
	@cmp -s $(BUILD)/mrc_slice/final/mrc_slice.def $(CHECK_SPARES)/fails/mrc_slice.def \
	  && { echo "check-spares-fails: the copy changed nothing"; exit 1; } || true
	@$(CHECK_PYTHON) flow/check_spares.py $(CHECK_SPARES)/fails/mrc_slice.def --before $(BUILD)/mrc_slice/route/mrc_slice.def \
	  $(CHECK_SPARE_LEFS) > $(CHECK_SPARES)/fails/report.txt; status=$$?; cat $(CHECK_SPARES)/fails/report.txt; \
	  test $$status -eq 1 && grep -q "^FAIL [0-9]* registers on clk farther than 40 um" $(CHECK_SPARES)/fails/report.txt \
	  && grep -q "^FAIL decap cells differ" $(CHECK_SPARES)/fails/report.txt \
	  && echo "check-spares-fails: failed as it must" || { echo "check-spares-fails: the bad input was not caught"; exit 1; }

# FLAT IR DROP
# Both levels' final layouts flat, each cell drawing its power from the whole
# sign-off runs, fed at the committed bump points. The router cannot set an
# instance's power, so the open flow's binary runs this step.
CHECK_IR := $(CHECKS)/flat_ir
CHECK_IR_TOOL ?= openroad
CHECK_IR_TIMEOUT ?= 1800
CHECK_IR_LEFS = $(shell cat $(BUILD)/tech/lef.txt) $(CHECK_KIT)/lef/fakeram_256x64.lef
CHECK_IR_SIGNOFF_TOP = $(SIGNOFF_TOP)$(if $(TOP_LAST_METAL),_metal)

# flat_ir NAME, FOLDER, LOG, MORE ENVIRONMENT
define flat_ir
	@mkdir -p $(2)
	@echo "$(1): petrel_mrc at stage $(TOP_LAST_STAGE), power from $(CHECK_IR_SIGNOFF_TOP)"
	$(CHECK_PYTHON) flow/flat_ir.py --top-def $(TOP_LAST)/petrel_mrc.def --slice-def $(BUILD)/mrc_slice/final/mrc_slice.def \
	  --top-power $(SIGNOFF_RUNS)/$(CHECK_IR_SIGNOFF_TOP)/power/instances.tsv --slice-power $(SIGNOFF_RUNS)/$(SIGNOFF_SLICE)/power/instances.tsv \
	  --sources $(TOP_POWER_SOURCES) --slice-limits signoff/$(SIGNOFF_SLICE).limits.toml \
	  --out-def $(2)/flat.def --out-tcl $(2)/flat_power.tcl
	@start=$$(date +%s); FLAT_IR_DIR=$(2) FLAT_IR_VOLTS=0.7 FLAT_IR_RC=$(BUILD)/tech/rc_petrel_mrc.tcl FLAT_IR_LEFS="$(CHECK_IR_LEFS)" $(4) \
	  timeout $(CHECK_IR_TIMEOUT) $(CHECK_IR_TOOL) -no_splash -no_init -threads $(CHECK_THREADS) -exit flow/flat_ir.tcl > $(3) 2>&1; \
	  status=$$?; grep '^FLAT IR' $(3); echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status"; \
	  if [ $$status -eq 124 ]; then echo "$(1): time-out after $(CHECK_IR_TIMEOUT) s"; fi; echo $$status > $(2)/status
endef

flat-ir:
	@rm -f $(CHECK_IR)/status
	$(call flat_ir,flat-ir,$(CHECK_IR),$(CHECK_IR)/flat_ir.log,)
	@test "$$(cat $(CHECK_IR)/status)" = 0 && grep -q '^FLAT IR: PASS' $(CHECK_IR)/flat_ir.log

# Every cell's power doubled must break the limits.
flat-ir-fails:
	@rm -f $(CHECK_IR)_fails/status
	$(call flat_ir,flat-ir-fails,$(CHECK_IR)_fails,$(CHECK_IR)_fails/flat_ir.log,FLAT_IR_SCALE=2)
	@test "$$(cat $(CHECK_IR)_fails/status)" = 1 && grep -q '^FLAT IR: FAIL' $(CHECK_IR)_fails/flat_ir.log \
	  && echo "flat-ir-fails: failed as it must" || { echo "flat-ir-fails: the bad input was not caught"; exit 1; }

# CORRELATION
# Both figures need the routed level and a whole sign-off run of its final layout.
CHECK_SIGNOFF_SLICE ?= $(SIGNOFF_RUNS)/$(SIGNOFF_SLICE)/report.json
CHECK_SIGNOFF_TOP ?= $(SIGNOFF_RUNS)/$(SIGNOFF_TOP)/report.json

# check_parasitics NAME, LEVEL, FOLDER
define check_parasitics
	@test -f $(BUILD)/$(2)/route/$(2).odb || { mkdir -p $(CHECKS); \
	  echo "FAIL $(2) is not routed (latest stage $(or $(call check_latest,$(2)),none)), so neither figure can be made" \
	  | tee $(CHECKS)/correlation_$(2).txt; exit 1; }
	@mkdir -p $(3)
	@for step in estimate extract; do \
	  DESIGN=$(2) PNR_NETLIST=$(BUILD)/$(2)/synth/$(2).v PNR_SDC=constraints/$(2)$(SDC_SUFFIX).sdc PNR_TECH=$(BUILD)/tech \
	  CORRELATION_DIR=$(3) CORRELATION_STEP=$$step \
	    $(CHECK_ROUTER) -no_init -exit -log $(3)/$$step.log flow/correlation.tcl > /dev/null \
	    || { tail -5 $(3)/$$step.log; echo "$(1): $$step failed, see $(3)/$$step.log"; exit 1; }; \
	done
endef

# check_correlation LEVEL, FOLDER, SIGN-OFF REPORT, OUTPUT, MORE ARGUMENTS
check_correlation = $(CHECK_PYTHON) flow/correlation.py $(1) --estimate $(2)/estimate.spef --extracted $(2)/extracted.spef \
  --signoff-spef $(dir $(3))parasitics/SS.spef --routed $(BUILD)/$(1)/route/$(1).def \
  --signoff $(3) --signoff-layout $(BUILD)/$(1)/final/$(1).def --out $(4) --stages $(BUILD)/$(1) \
  --settings flow/settings/common.tcl flow/settings/$(1).tcl $(call pnr_grade_settings,$(1)) $(5)

correlation: correlation-slice correlation-top

correlation-slice:
	$(call check_parasitics,correlation-slice,mrc_slice,$(CHECKS)/correlation_mrc_slice)
	$(call check_correlation,mrc_slice,$(CHECKS)/correlation_mrc_slice,$(CHECK_SIGNOFF_SLICE),$(CHECKS)/correlation_mrc_slice.txt)

correlation-top:
	$(call check_parasitics,correlation-top,petrel_mrc,$(CHECKS)/correlation_petrel_mrc)
	$(call check_correlation,petrel_mrc,$(CHECKS)/correlation_petrel_mrc,$(CHECK_SIGNOFF_TOP),$(CHECKS)/correlation_petrel_mrc.txt)

# The slice's stage reports with the clock tree stage's worst setup slack set to -60 ps.
CHECK_CORRELATION_FAILS := $(CHECKS)/correlation_fails

correlation-fails:
	$(call check_parasitics,correlation-fails,mrc_slice,$(CHECKS)/correlation_mrc_slice)
	@mkdir -p $(addprefix $(CHECK_CORRELATION_FAILS)/,place cts global_route route eco)
	@cp $(BUILD)/mrc_slice/place/paths.rpt $(CHECK_CORRELATION_FAILS)/place/
	@for stage in cts global_route route eco; do cp $(BUILD)/mrc_slice/$$stage/timing.rpt $(CHECK_CORRELATION_FAILS)/$$stage/; done
	sed -i -E 's/^(slow +clk +setup worst +)[-0-9.]+ ps/\1-60.0 ps/' $(CHECK_CORRELATION_FAILS)/cts/timing.rpt
	@! cmp -s $(BUILD)/mrc_slice/cts/timing.rpt $(CHECK_CORRELATION_FAILS)/cts/timing.rpt || { echo "correlation-fails: the copy changed nothing"; exit 1; }
	@$(call check_correlation,mrc_slice,$(CHECKS)/correlation_mrc_slice,$(CHECK_SIGNOFF_SLICE),$(CHECK_CORRELATION_FAILS)/correlation.txt,--stages $(CHECK_CORRELATION_FAILS)) \
	  > /dev/null; status=$$?; grep -E "cts|FAIL" $(CHECK_CORRELATION_FAILS)/correlation.txt; \
	  test $$status -eq 1 && grep -q "^FAIL stage slack: cts is -" $(CHECK_CORRELATION_FAILS)/correlation.txt \
	  && echo "correlation-fails: failed as it must" || { echo "correlation-fails: the bad input was not caught"; exit 1; }

# The landing checks prove the netlist of the last stage they place equal to the RTL.
$(BUILD)/mrc_slice/scan_stitch/mrc_slice.v: $(BUILD)/mrc_slice/scan_stitch/mrc_slice.odb
	CHECK_ODB=$< CHECK_NETLIST=$@ $(CHECK_ROUTER) -no_init -exit -log $(BUILD)/mrc_slice/scan_stitch/netlist.log \
	  tests/scan/write_netlist.tcl > /dev/null

# PORT CONES
# The clocks, resets and test controls have no arc in the top's timing model:
# the resets end at their set_max_delay and the test controls are constant in
# the functional mode. PORT_CONES_NETLIST=... checks another netlist; release
# 2.1's, whose m_axis_tready reaches a full adder, must fail.
PORT_CONES_SKIP := clk ch_clk rst_n ch_rst_n scan_en test_mode
PORT_CONES_NETLIST ?= $(TOP_NETLIST)
PORT_CONES_BAD ?= $(RELEASE_DIR)/build$(if $(GRADE),/$(GRADE))/petrel_mrc/synth/petrel_mrc.v
PORT_CONES_RUN = DESIGN=petrel_mrc PNR_SDC=$(TOP_SDC) PNR_TECH=$(PNR_TECH) PORT_CONES_SKIP="$(PORT_CONES_SKIP)" \
  $(CHECK_ROUTER) -no_init -exit

.PHONY: check-port-cones check-port-cones-fails
check-port-cones: $(TOP_NETLIST)
	@mkdir -p $(CHECKS)
	@PNR_NETLIST=$(PORT_CONES_NETLIST) $(PORT_CONES_RUN) -log $(CHECKS)/port_cones.log flow/port_cones.tcl > /dev/null; \
	status=$$?; grep '^PNR: port cones\|^Error' $(CHECKS)/port_cones.log; exit $$status

check-port-cones-fails:
	@test -f $(PORT_CONES_BAD) || { echo "$@: no netlist $(PORT_CONES_BAD)"; exit 1; }
	@mkdir -p $(CHECKS)
	@PNR_NETLIST=$(PORT_CONES_BAD) $(PORT_CONES_RUN) -log $(CHECKS)/port_cones_fault.log flow/port_cones.tcl > /dev/null; \
	status=$$?; grep '^PNR: port cones\|^Error' $(CHECKS)/port_cones_fault.log; \
	test $$status -ne 0 && grep -q 'port cones: m_axis_tready reaches' $(CHECKS)/port_cones_fault.log \
	  && echo "$@: failed as it must" || { echo "$@: release 2.1's m_axis_tready was not caught"; exit 1; }
