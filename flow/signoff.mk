# sign-off of both levels from a clean checkout
# Each level is built to GDS, then judged whole by the sign-off command, then by the
# project's own scripts. The slice is run first, because the cluster's level check reads
# the slice's report.

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff signoff-slice signoff-cluster handoff

handoff: $(BUILD)/llr_slice/6_final.gds $(FINAL_VIEWS)/llr_slice.lef \
  $(BUILD)/llr_cluster/6_final.gds

signoff-slice: $(BUILD)/llr_slice/6_final.gds $(FINAL_VIEWS)/llr_slice.lef
	signoff run signoff/llr_slice.toml --out $(SIGNOFF_OUT)/llr_slice > $(BUILD)/signoff_llr_slice.log 2>&1; \
	  status=$$?; tail -n 45 $(BUILD)/signoff_llr_slice.log; test $$status -eq 0

signoff-cluster: $(BUILD)/llr_cluster/6_final.gds
	signoff run signoff/llr_cluster.toml --out $(SIGNOFF_OUT)/llr_cluster > $(BUILD)/signoff_llr_cluster.log 2>&1; \
	  status=$$?; tail -n 45 $(BUILD)/signoff_llr_cluster.log; test $$status -eq 0

signoff:
	$(MAKE) -k signoff-slice; s1=$$?; \
	$(MAKE) -k signoff-cluster; s2=$$?; \
	$(MAKE) -k own-checks; s3=$$?; \
	echo "signoff: slice $$s1, cluster $$s2, own checks $$s3 (0 is a pass or an open verdict)"; \
	test $$s1 -eq 0 -a $$s2 -eq 0 -a $$s3 -eq 0

# the project's own checks on the final databases and netlists
FINAL_TARGETS := TARGETS_STAGE=6_final TARGETS_CLOCK_STAGE=6_final \
  llr_slice_SPEF=$(BUILD)/llr_slice/6_final.spef llr_cluster_SPEF=$(BUILD)/llr_cluster/6_final.spef \
  llr_slice_TARGETS_NETLISTS=$(BUILD)/llr_slice/6_final.v \
  llr_cluster_TARGETS_NETLISTS="$(BUILD)/llr_slice/6_final.v $(BUILD)/llr_cluster/6_final.v"

.PHONY: own-checks scan-sim-final
scan-sim-final: $(BUILD)/llr_slice/6_final.odb $(BUILD)/llr_cluster/6_final.odb
	OPENROAD=$(OPENROAD) python3 scripts/scan_shift_sim.py --build $(BUILD)/llr_slice \
	  --netlist $(BUILD)/llr_slice/6_final.v --work $(BUILD)/llr_slice/scan_sim_final
	OPENROAD=$(OPENROAD) python3 scripts/scan_shift_sim.py --build $(BUILD)/llr_cluster --top llr_cluster \
	  --block llr_slice $(SLICE_LEF) --netlist $(BUILD)/llr_cluster/6_final.v \
	  --work $(BUILD)/llr_cluster/scan_sim_final

own-checks:
	status=0; \
	$(MAKE) -k scan-sim-final || status=1; \
	$(MAKE) -k $(FINAL_TARGETS) targets || status=1; \
	$(MAKE) -k flat-timing || status=1; \
	exit $$status
