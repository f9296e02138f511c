# scan chains of the top's own flops, stitched by location after placement
$(eval $(call pnr_stage,llr_cluster,stitch,$(FLOW_LIB)/scan_stitch.tcl,$(BUILD)/llr_cluster/4_place.odb,$(SLICE_LEF) $(SLICE_LIBS),4_stitched))

# The slices are replaced by one-stage stand-ins, so the slices' chains are checked as
# wires through the top and the top's own chains flop by flop. The second run skips a
# flop of chain 35 and passes only if that chain alone fails.
.PHONY: stitch-cluster scan-sim-cluster cts-cluster
stitch-cluster: $(BUILD)/llr_cluster/4_stitched.odb

scan-sim-cluster: $(BUILD)/llr_cluster/4_stitched.odb
	OPENROAD=$(OPENROAD) python3 scripts/scan_shift_sim.py --build $(BUILD)/llr_cluster --top llr_cluster \
	  --block llr_slice $(SLICE_LEF)
	OPENROAD=$(OPENROAD) python3 scripts/scan_shift_sim.py --build $(BUILD)/llr_cluster --top llr_cluster \
	  --block llr_slice $(SLICE_LEF) --netlist $(BUILD)/llr_cluster/scan_sim/llr_cluster.v \
	  --work $(BUILD)/llr_cluster/scan_sim_broken --break-chain 35

# cluster clock tree
# The slice pins lead the top's registers by the slice's mean register arrival, which is
# read from the slice's tree report, so that report counts as an input. The report times
# clk through the SDC's driving cell, whose share (SS, FF in ps) the views leave out.
SLICE_TREE_REPORT ?= $(BUILD)/llr_slice/reports/cts_tree.txt
SLICE_CLOCK_DRIVER ?= 46.8 16.5
export SLICE_TREE_REPORT SLICE_CLOCK_DRIVER
# The slice's tree stage writes that report beside its database; the rule lets a parallel
# make wait for the stage instead of stopping on a file that it cannot make.
ifeq ($(SLICE_TREE_REPORT),$(BUILD)/llr_slice/reports/cts_tree.txt)
$(SLICE_TREE_REPORT): $(BUILD)/llr_slice/5_cts.odb
	@test -f $@ || { echo "$@: the slice's tree stage wrote no report"; exit 1; }
endif
SLICE_CLOCK_DRIVER_FILE := $(BUILD)/llr_cluster/stamps/slice_clock_driver.txt
$(SLICE_CLOCK_DRIVER_FILE): FORCE
	@mkdir -p $(@D)
	@echo '$(SLICE_CLOCK_DRIVER)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call pnr_stage,llr_cluster,cts,flow/llr_cluster/cts.tcl,$(BUILD)/llr_cluster/4_stitched.odb,$(SLICE_LEF) $(SLICE_LIBS) $(SLICE_TREE_REPORT) $(SLICE_CLOCK_DRIVER_FILE) /opt/signoff/sdc.tcl,5_cts))

cts-cluster: $(BUILD)/llr_cluster/5_cts.odb
