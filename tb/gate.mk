# gate-level simulation of the final netlists: make gl-final
# The synthesized netlists serve as well, given as GL_CLUSTER_NETLIST=build/llr_cluster/synth/llr_cluster.v
# and GL_SLICE_NETLIST=build/llr_slice/synth/llr_slice.v.

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
GL_CLUSTER_NETLIST ?= $(BUILD)/llr_cluster/6_final.v
GL_SLICE_NETLIST ?= $(BUILD)/llr_slice/6_final.v

GATE_DIR := $(BUILD)/gate
GATE_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_TOP := llr_cluster_tb
GATE_TB := tb/llr_tb_pkg.sv tb/llr_cluster_tb.sv
GATE_OWN_MODELS := tests/models/asap7_scan_cells.v tests/models/asap7_icg.v tests/models/fakeram_256x128.v
GATE_BIN := $(GATE_DIR)/obj/V$(GATE_TOP)
GATE_RUNS := latency workload
GATE_PERIOD := 0.889
GATE_SEED ?= 1
GATE_RUN_LIMIT ?= 3600

# Registers start from random values, as after power-up, and so do the RAM outputs that
# the models leave unknown.
GATE_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --x-initial unique --x-assign unique --timescale 1ns/1ps --top-module $(GATE_TOP)

gate_fail = { echo "gl-final FAIL: $(1)" > $(GATE_DIR)/summary.txt; cat $(GATE_DIR)/summary.txt; exit 1; }

.PHONY: gl-final

gl-final: $(GATE_BIN)
	@python3 tb/gate_sim.py run --binary $(GATE_BIN) --dir $(GATE_DIR) \
	  --cluster "$(GL_CLUSTER_NETLIST)" --slice "$(GL_SLICE_NETLIST)" \
	  --cells $(GATE_DIR)/cells.txt --build-seconds $(GATE_DIR)/build_seconds \
	  --summary $(GATE_DIR)/summary.txt --period $(GATE_PERIOD) --seed $(GATE_SEED) \
	  --limit $(GATE_RUN_LIMIT) --tests $(GATE_RUNS); \
	status=$$?; cat $(GATE_DIR)/summary.txt; exit $$status

# inputs
# An old summary goes first, so that a run stopped by a missing input leaves no pass behind.
$(GATE_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@rm -f $(GATE_DIR)/summary.txt
	@for input in "$(GL_CLUSTER_NETLIST)" "$(GL_SLICE_NETLIST)" $(GATE_OWN_MODELS) $(GATE_TB) \
	  tb/gate_sim.py "$(GATE_KIT)/dff.v" "$(GATE_KIT)/empty.v"; do \
	  test -s "$$input" || $(call gate_fail,missing input $$input); \
	done
	@{ sha256sum "$(GL_CLUSTER_NETLIST)" "$(GL_SLICE_NETLIST)" $(GATE_OWN_MODELS) $(GATE_TB) \
	   $(GATE_KIT)/*.v; echo '$(GATE_FLAGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# cell models
$(GATE_DIR)/cells.v: $(GATE_DIR)/inputs.sha256 tb/gate_sim.py
	@python3 tb/gate_sim.py models --cluster "$(GL_CLUSTER_NETLIST)" --slice "$(GL_SLICE_NETLIST)" \
	  --kit $(GATE_KIT) --out $@ --cells $(GATE_DIR)/cells.txt --summary $(GATE_DIR)/summary.txt

# simulation
$(GATE_BIN): $(GATE_DIR)/cells.v $(GATE_DIR)/inputs.sha256
	@rm -f $@ $(GATE_DIR)/build_seconds
	@echo "gl-final: building the simulation, log in $(GATE_DIR)/build.log"
	@start=$$(date +%s); \
	verilator $(GATE_FLAGS) -Mdir $(GATE_DIR)/obj $(GATE_DIR)/cells.v \
	  "$(GL_SLICE_NETLIST)" "$(GL_CLUSTER_NETLIST)" $(GATE_TB) > $(GATE_DIR)/build.log 2>&1 \
	  || { tail -30 $(GATE_DIR)/build.log; $(call gate_fail,the build failed; see $(GATE_DIR)/build.log); }; \
	echo "$$(( $$(date +%s) - start )) s on $$(date '+%Y-%m-%d %H:%M')" > $(GATE_DIR)/build_seconds
