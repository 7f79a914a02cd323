# Four-state runs of the top-level bench in the team simulator, for the reset and X checks.
.PHONY: bench-four-state
TEST ?= workload
SEED ?= 1
FOUR_STATE := $(BUILD)/four_state
FOUR_STATE_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(TOP_DESIGN)"))["clocks"][0]["period_ns"])')

$(FOUR_STATE)/files.f: $(TOP_DESIGN)
	@mkdir -p $(FOUR_STATE)
	python3 -c 'import json; d = json.load(open("$(TOP_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))' > $@

bench-four-state: $(FOUR_STATE)/files.f
	@test -n "$(FOUR_STATE_PERIOD)" || { echo "bench-four-state: no clock period in $(TOP_DESIGN)"; exit 1; }
	poppy sim -f $(FOUR_STATE)/files.f $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v tb/models/fakeram_256x64.v \
	    $(call define_options,$(TOP_DEFINES) $(TOP_BENCH_DEFINES)) --top petrel_mrc_tb --seed $(SEED) +test=$(TEST) +period_ns=$(FOUR_STATE_PERIOD)
