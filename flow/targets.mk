TARGETS_BUILD := $(BUILD)/targets
OPENROAD ?= openroad
SLICE_VIEWS ?= $(BUILD)/llr_slice/abstract

# databases and netlists under check
TARGETS_STAGE ?= 4_place
TARGETS_CLOCK_STAGE ?= 5_cts
llr_slice_CLOCK_DB ?= $(BUILD)/llr_slice/$(TARGETS_CLOCK_STAGE).odb
llr_cluster_CLOCK_DB ?= $(BUILD)/llr_cluster/$(TARGETS_CLOCK_STAGE).odb
llr_slice_TARGETS_NETLISTS ?= $(BUILD)/llr_slice/synth/llr_slice.v
llr_cluster_TARGETS_NETLISTS ?= $(llr_slice_TARGETS_NETLISTS) $(BUILD)/llr_cluster/synth/llr_cluster.v

# The slice runs past its 1,024-cycle quiet time to its first sync request. The cluster
# netlist takes about a minute to load, so it runs only past its reset pipeline.
llr_slice_RESET_CYCLES ?= 1100
llr_cluster_RESET_CYCLES ?= 64

# parasitics of a routed database, which the clock check requires
llr_slice_SPEF ?=
llr_cluster_SPEF ?=

.PHONY: targets targets-slice targets-cluster targets-selftest

# check, level, command
define target_check
	@mkdir -p $(TARGETS_BUILD)/$(2)
	@$(3) > $(TARGETS_BUILD)/$(2)/$(1).log 2>&1; status=$$?; \
	  grep -v ORD-0039 $(TARGETS_BUILD)/$(2)/$(1).log; exit $$status
endef

# level, database, report
define clock_check
	LEVEL=$(1) BUILD_DIR=$(patsubst %/,%,$(dir $(3))) FLOW_LIB=flow/lib SDC=constraints/$(1).func.sdc \
	  DB_IN=$(2) SPEF=$($(1)_SPEF) CLOCK_REPORT=$(3) \
	  SLICE_LIB_SS=$(SLICE_VIEWS)/llr_slice_ss.lib SLICE_LIB_FF=$(SLICE_VIEWS)/llr_slice_ff.lib \
	  SLICE_CLOCK_REPORT=$(TARGETS_BUILD)/llr_slice/clock.txt \
	  $(OPENROAD) -no_init -no_splash -exit -threads 2 scripts/targets/clock_tree.tcl
endef

define level_targets
.PHONY: targets-outline-$(1) targets-channels-$(1) targets-slvt-$(1) targets-clock-$(1) targets-sim-$(1)

targets-outline-$(1):
	$$(call target_check,outline,$(1),python3 scripts/targets/outline.py --level $(1) \
	  --db $(BUILD)/$(1)/$(TARGETS_STAGE).odb)

targets-channels-$(1):
	$$(call target_check,channels,$(1),python3 scripts/targets/channels.py --level $(1) \
	  --db $(BUILD)/$(1)/$(TARGETS_STAGE).odb)

targets-slvt-$(1):
	$$(call target_check,slvt,$(1),python3 scripts/targets/slvt.py --level $(1) \
	  --db $(BUILD)/$(1)/$(TARGETS_STAGE).odb)

# The openroad log is long, so only the report is shown.
targets-clock-$(1):
	@mkdir -p $(TARGETS_BUILD)/$(1)
	@$$(call clock_check,$(1),$$($(1)_CLOCK_DB),$(TARGETS_BUILD)/$(1)/clock.txt) \
	  > $(TARGETS_BUILD)/$(1)/clock.log 2>&1; status=$$$$?; \
	  sed -n '/^clock tree of\|cannot check\|^\[ERROR\|^Error/,$$$$p' $(TARGETS_BUILD)/$(1)/clock.log; exit $$$$status

targets-sim-$(1):
	$$(call target_check,reset_sim,$(1),python3 scripts/targets/reset_sim.py --level $(1) \
	  $$(addprefix --netlist ,$$($(1)_TARGETS_NETLISTS)) --work $(TARGETS_BUILD)/$(1)/reset_sim \
	  --cycles $$($(1)_RESET_CYCLES))
endef

$(eval $(call level_targets,llr_slice))
$(eval $(call level_targets,llr_cluster))

targets-slice: targets-outline-llr_slice targets-channels-llr_slice targets-slvt-llr_slice \
  targets-clock-llr_slice targets-sim-llr_slice
targets-cluster: targets-outline-llr_cluster targets-channels-llr_cluster targets-slvt-llr_cluster \
  targets-clock-llr_cluster targets-sim-llr_cluster
targets: targets-slice targets-cluster

# self-test on bad inputs
# Every check must fail on its case, with the message expected, and the FAIL lines are shown.
CASES := $(TARGETS_BUILD)/cases

# case, expected message, command
define expect_failure
	@mkdir -p $(CASES)
	@if $(3) > $(CASES)/$(1).log 2>&1; then \
	  cat $(CASES)/$(1).log; echo "targets-selftest: $(1) passed a bad input"; exit 1; fi
	@grep -q '$(2)' $(CASES)/$(1).log || { cat $(CASES)/$(1).log; \
	  echo "targets-selftest: $(1) failed without '$(2)'"; exit 1; }
	@grep -E '^FAIL|cannot check' $(CASES)/$(1).log | head -4 | sed 's/^/$(1): /'
endef

targets-selftest:
	@mkdir -p $(CASES)
	python3 tests/cases/targets_databases.py $(CASES) > $(CASES)/databases.log 2>&1 \
	  || { tail -20 $(CASES)/databases.log; exit 1; }
	$(call expect_failure,outline_wide,not 2:1,python3 scripts/targets/outline.py --level llr_slice \
	  --db $(CASES)/outline_wide.odb)
	$(call expect_failure,outline_missing,missing database,python3 scripts/targets/outline.py --level llr_slice \
	  --db $(CASES)/missing.odb)
	$(call expect_failure,channels_cluster,channel of 12.960 um,python3 scripts/targets/channels.py --level llr_cluster \
	  --db $(CASES)/channels_cluster.odb)
	$(call expect_failure,slvt_heavy,SLVT is 40.00%,python3 scripts/targets/slvt.py --level llr_slice \
	  --db $(CASES)/slvt_heavy.odb)
	$(call expect_failure,clock_no_tree,no clock tree,$(call clock_check,llr_slice,$(BUILD)/llr_slice/$(TARGETS_STAGE).odb,$(CASES)/clock_no_tree.txt))
	DB_IN=$(llr_slice_CLOCK_DB) DB_OUT=$(CASES)/clock_early_macro.odb \
	  $(OPENROAD) -no_init -no_splash -exit -threads 2 tests/cases/targets_clock_early_macro.tcl \
	  > $(CASES)/clock_early_macro_db.log 2>&1 || { tail -20 $(CASES)/clock_early_macro_db.log; exit 1; }
	$(call expect_failure,clock_early_macro,leads the register mean,$(call clock_check,llr_slice,$(CASES)/clock_early_macro.odb,$(CASES)/clock_early_macro.txt))
	$(call expect_failure,sim_unreset,txl_sync_req is unknown,python3 scripts/targets/reset_sim.py --level llr_slice \
	  --netlist tests/cases/targets_sim_unreset.v --work $(CASES)/reset_sim_unreset --cycles 64)
	$(call expect_failure,sim_missing,missing netlist,python3 scripts/targets/reset_sim.py --level llr_slice \
	  --netlist $(CASES)/missing.v --work $(CASES)/reset_sim_missing)
	@echo "targets-selftest: every check failed on its bad input"
