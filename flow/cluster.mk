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
# The slice pins lead the top's registers by the slice's mean register arrival, which the
# slice's view sessions measure from the bare clk pin on the routed parasitics, one corner
# a session, so those reports count as an input.
SLICE_INSERTION_REPORT := $(SLICE_VIEWS)/insertion.txt
export SLICE_INSERTION_REPORT
$(SLICE_INSERTION_REPORT): $(SLICE_LEF)
	@cat $(SLICE_VIEWS)/insertion_ss.txt $(SLICE_VIEWS)/insertion_ff.txt > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call pnr_stage,llr_cluster,cts,flow/llr_cluster/cts.tcl,$(BUILD)/llr_cluster/4_stitched.odb,$(SLICE_LEF) $(SLICE_LIBS) $(SLICE_INSERTION_REPORT) /opt/signoff/sdc.tcl,5_cts))

cts-cluster: $(BUILD)/llr_cluster/5_cts.odb
