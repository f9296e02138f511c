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
