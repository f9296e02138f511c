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

# hand-off views of the routed cluster, one corner a session
# setup.tcl reads the slice's view of the session's corner, TT included, so all three are
# inputs. The abstract is written in the SS session and made ready for the die afterwards.
CLUSTER_VIEWS := $(BUILD)/llr_cluster/views
SLICE_LIB_TT := $(SLICE_VIEWS)/llr_slice_tt.lib
CLUSTER_VIEW_INPUTS := $(BUILD)/llr_cluster/6_final.odb $(SLICE_LEF) $(SLICE_LIBS) $(SLICE_LIB_TT)

$(SLICE_LIB_TT): $(SLICE_LEF)
	@test -f $@

$(BUILD)/llr_cluster/stamps/views.sha256: FORCE | $(CLUSTER_VIEW_INPUTS)
	$(call stamp,flow/llr_cluster/views.tcl $(PNR_LIB) $(CLUSTER_VIEW_INPUTS) $(BUILD)/llr_cluster/6_final.spef \
	  $(wildcard $(llr_cluster_SDC)),views)

$(CLUSTER_VIEWS)/llr_cluster.abstract.lef: $(BUILD)/llr_cluster/stamps/views.sha256
	@rm -f $@
	$(call openroad,llr_cluster,flow/llr_cluster/views.tcl,DB_IN=$(BUILD)/llr_cluster/6_final.odb SPEF=$(BUILD)/llr_cluster/6_final.spef SLICE_LIB_TT=$(SLICE_LIB_TT) VIEWS_DIR=$(CLUSTER_VIEWS) CORNERS=ff,views_ff)
	$(call openroad,llr_cluster,flow/llr_cluster/views.tcl,DB_IN=$(BUILD)/llr_cluster/6_final.odb SPEF=$(BUILD)/llr_cluster/6_final.spef SLICE_LIB_TT=$(SLICE_LIB_TT) VIEWS_DIR=$(CLUSTER_VIEWS) CORNERS=tt,views_tt)
	$(call openroad,llr_cluster,flow/llr_cluster/views.tcl,DB_IN=$(BUILD)/llr_cluster/6_final.odb SPEF=$(BUILD)/llr_cluster/6_final.spef SLICE_LIB_TT=$(SLICE_LIB_TT) VIEWS_DIR=$(CLUSTER_VIEWS) CORNERS=ss,views_ss)

$(CLUSTER_VIEWS)/llr_cluster.lef: $(CLUSTER_VIEWS)/llr_cluster.abstract.lef scripts/cluster_abstract.py
	python3 scripts/cluster_abstract.py $< $(CLUSTER_VIEWS)/supply_straps.txt $@

$(CLUSTER_VIEWS)/llr_cluster_ss.lib $(CLUSTER_VIEWS)/llr_cluster_tt.lib $(CLUSTER_VIEWS)/llr_cluster_ff.lib \
  $(CLUSTER_VIEWS)/insertion_ss.txt $(CLUSTER_VIEWS)/insertion_tt.txt $(CLUSTER_VIEWS)/insertion_ff.txt: \
  $(CLUSTER_VIEWS)/llr_cluster.abstract.lef
	@test -f $@

.PHONY: views-cluster
views-cluster: $(CLUSTER_VIEWS)/llr_cluster.lef
