# Four-state runs of the top-level bench in the team simulator, for the reset and X checks.
.PHONY: bench-four-state
TEST ?= workload
SEED ?= 1
FOUR_STATE := build/four_state

$(FOUR_STATE)/files.f: design.json
	@mkdir -p $(FOUR_STATE)
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' > $@

bench-four-state: $(FOUR_STATE)/files.f
	poppy sim -f $(FOUR_STATE)/files.f $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/models/fakeram_256x64.v \
	    --top petrel_mrc_tb --seed $(SEED) +test=$(TEST) +period_ns=1.25
