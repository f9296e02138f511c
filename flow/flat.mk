# flat timing of the cluster with its eight slices, one sta session a mode and corner
# Several corners in one session mix their clock latencies, so every corner gets its own.
STA ?= sta
OPENROAD ?= openroad
FLAT_THREADS ?= 2
FLAT_OUT ?= $(BUILD)/flat
FLAT_RUNS := func_ss func_ff shift_ss shift_ff

SLICE_NETLIST ?= $(BUILD)/llr_slice/6_final.v
SLICE_SPEF ?= $(BUILD)/llr_slice/6_final.spef
CLUSTER_NETLIST ?= $(BUILD)/llr_cluster/6_final.v
CLUSTER_SPEF ?= $(BUILD)/llr_cluster/6_final.spef
FLAT_BUDGETS ?= signoff/llr_slice.toml

# DEV=1 allows a run without parasitics, and IDEAL=1 with ideal clocks as well. Neither gives a
# sign-off figure.
DEV ?= 0
IDEAL ?= 0

define flat_session
	SLICE_NETLIST=$(strip $(1)) SLICE_SPEF=$(strip $(2)) CLUSTER_NETLIST=$(strip $(3)) CLUSTER_SPEF=$(strip $(4)) \
	  BUDGETS=$(strip $(5)) MODE=$(strip $(6)) CORNER=$(strip $(7)) OUT_DIR=$(strip $(8)) \
	  DEV=$(strip $(9)) IDEAL=$(strip $(10)) THREADS=$(FLAT_THREADS) \
	  $(STA) -no_splash -exit scripts/flat_timing.tcl
endef

.PHONY: flat-timing flat-timing-selftest

# Every session runs even after a failure, so the summary covers all four.
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  echo "flat timing $$mode $$corner"; \
	  $(call flat_session,$(SLICE_NETLIST),$(SLICE_SPEF),$(CLUSTER_NETLIST),$(CLUSTER_SPEF),$(FLAT_BUDGETS),$$mode,$$corner,$(FLAT_OUT),$(DEV),$(IDEAL)) \
	    > $(FLAT_OUT)/flat_$$run.log 2>&1 || status=1; \
	  grep -E '^FAIL|^flat ' $(FLAT_OUT)/flat_$$run.log | head -20; \
	done; \
	tclsh scripts/flat_summary.tcl $(FLAT_OUT) "$(FLAT_RUNS)" > /dev/null || status=1; \
	cat $(FLAT_OUT)/summary.txt; \
	exit $$status

# self-test on bad inputs
# The stand-ins are netlists and placement estimates of both levels' placed databases. They are
# made once, so remove their folder to refresh them. Every case must fail with the message
# given, and its FAIL lines are shown.
FLAT_DEV := $(BUILD)/flat_dev
FLAT_CASES := $(FLAT_DEV)/cases
FLAT_STANDIN := $(FLAT_DEV)/standin

# case, expected message, inputs as for flat_session up to IDEAL
# A DEV case names a SPEF that does not exist where it runs without parasitics, because an
# empty name would fall back on the final SPEF.
define flat_expect_failure
	@mkdir -p $(FLAT_CASES)/$(1)
	@if $(call flat_session,$(3),$(4),$(5),$(6),$(7),$(8),$(9),$(FLAT_CASES)/$(1),$(10),$(11)) \
	  > $(FLAT_CASES)/$(1)/log 2>&1; then \
	  tail -20 $(FLAT_CASES)/$(1)/log; echo "flat-timing-selftest: $(1) passed a bad input"; exit 1; fi
	@grep -q -- '$(2)' $(FLAT_CASES)/$(1)/log || { tail -20 $(FLAT_CASES)/$(1)/log; \
	  echo "flat-timing-selftest: $(1) failed without '$(2)'"; exit 1; }
	@grep -E '^FAIL' $(FLAT_CASES)/$(1)/log | grep -- '$(2)' | head -2 | sed 's/^/$(1): /'
endef

$(FLAT_STANDIN)/llr_slice.v:
	@test -f $(BUILD)/llr_slice/4_place.odb || { echo "missing $(BUILD)/llr_slice/4_place.odb"; exit 1; }
	@mkdir -p $(@D)
	DB_IN=$(BUILD)/llr_slice/4_place.odb OUT_DIR=$(@D) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(FLAT_THREADS) tests/cases/flat_standin.tcl \
	  > $(@D)/llr_slice.log 2>&1 || { tail -20 $(@D)/llr_slice.log; exit 1; }

$(FLAT_STANDIN)/llr_cluster.v:
	@test -f $(BUILD)/llr_cluster/4_place.odb || { echo "missing $(BUILD)/llr_cluster/4_place.odb"; exit 1; }
	@mkdir -p $(@D)
	DB_IN=$(BUILD)/llr_cluster/4_place.odb SLICE_LIB=$(BUILD)/llr_slice/abstract/llr_slice_ss.lib OUT_DIR=$(@D) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(FLAT_THREADS) tests/cases/flat_standin.tcl \
	  > $(@D)/llr_cluster.log 2>&1 || { tail -20 $(@D)/llr_cluster.log; exit 1; }

# The bad inputs: a cluster without u_slice5, and a slice SPEF cut after 20,000 of its nets.
$(FLAT_CASES)/no_slice5.v: $(FLAT_STANDIN)/llr_cluster.v
	@mkdir -p $(@D)
	awk '/^ llr_slice u_slice5 / {skip = 1} !skip {print} skip && /\);$$/ {skip = 0}' $< > $@

$(FLAT_CASES)/short.spef: $(FLAT_STANDIN)/llr_slice.v
	@mkdir -p $(@D)
	awk '/^\*D_NET / {nets++} nets > 20000 {exit} {print}' $(FLAT_STANDIN)/llr_slice.spef > $@

flat-timing-selftest: $(FLAT_STANDIN)/llr_slice.v $(FLAT_STANDIN)/llr_cluster.v \
  $(FLAT_CASES)/no_slice5.v $(FLAT_CASES)/short.spef
	$(call flat_expect_failure,missing_spef,missing input,$(FLAT_STANDIN)/llr_slice.v,$(FLAT_STANDIN)/llr_slice.spef,\
	  $(FLAT_STANDIN)/llr_cluster.v,$(FLAT_CASES)/missing.spef,$(FLAT_BUDGETS),func,ff,0,0)
	$(call flat_expect_failure,unlinked,does not link,tests/cases/flat_wrong_slice.v,$(FLAT_CASES)/none.spef,\
	  $(FLAT_STANDIN)/llr_cluster.v,$(FLAT_CASES)/none.spef,$(FLAT_BUDGETS),func,ff,1,1)
	$(call flat_expect_failure,no_slice5,u_slice5 is missing,$(FLAT_STANDIN)/llr_slice.v,$(FLAT_CASES)/none.spef,\
	  $(FLAT_CASES)/no_slice5.v,$(FLAT_CASES)/none.spef,$(FLAT_BUDGETS),func,ff,1,1)
	$(call flat_expect_failure,short_spef,drivers without parasitics,$(FLAT_STANDIN)/llr_slice.v,$(FLAT_CASES)/short.spef,\
	  $(FLAT_STANDIN)/llr_cluster.v,$(FLAT_STANDIN)/llr_cluster.spef,$(FLAT_BUDGETS),func,ff,1,1)
	$(call flat_expect_failure,tight_budget,rx_\* input: .* exceeds the budget of 50.0,$(FLAT_STANDIN)/llr_slice.v,$(FLAT_CASES)/none.spef,\
	  $(FLAT_STANDIN)/llr_cluster.v,$(FLAT_CASES)/none.spef,tests/cases/flat_tight_budgets.toml,func,ff,1,1)
	@echo "flat-timing-selftest: every case failed on its bad input"
