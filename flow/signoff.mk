# sign-off of both levels from a clean checkout
# Each level is built to GDS, then judged whole by the sign-off command, then by the
# project's own scripts. The slice is judged before the cluster, because the cluster's
# level check reads the slice's report; the slice's sign-off runs beside the cluster's
# build, and the own checks beside the cluster's sign-off, two jobs at a time.

SIGNOFF_OUT := $(BUILD)/signoff

# each whole run writes its figures into runs/signoff.csv
SIGNOFF_FLAGS ?= --record

.PHONY: signoff signoff-slice signoff-cluster

signoff-slice: $(BUILD)/llr_slice/6_final.gds $(FINAL_VIEWS)/llr_slice.lef
	signoff run signoff/llr_slice.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/llr_slice > $(BUILD)/signoff_llr_slice.log 2>&1; \
	  status=$$?; tail -n 45 $(BUILD)/signoff_llr_slice.log; test $$status -eq 0

signoff-cluster: $(BUILD)/llr_cluster/6_final.gds
	signoff run signoff/llr_cluster.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/llr_cluster > $(BUILD)/signoff_llr_cluster.log 2>&1; \
	  status=$$?; tail -n 45 $(BUILD)/signoff_llr_cluster.log; test $$status -eq 0

signoff:
	$(MAKE) -k -j2 signoff-slice $(BUILD)/llr_cluster/6_final.gds; s1=$$?; \
	$(MAKE) -k -j2 signoff-cluster own-checks; s2=$$?; \
	echo "signoff: slice sign-off and cluster build $$s1, cluster sign-off and own checks $$s2 (0 is a pass or an open verdict)"; \
	test $$s1 -eq 0 -a $$s2 -eq 0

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

own-checks: $(BUILD)/llr_slice/6_final.odb $(BUILD)/llr_cluster/6_final.odb
	status=0; \
	$(MAKE) -k scan-sim-final || status=1; \
	$(MAKE) -k $(FINAL_TARGETS) targets || status=1; \
	$(MAKE) -k flat-timing || status=1; \
	$(MAKE) -k ir-spread || status=1; \
	$(MAKE) -k gl-final || status=1; \
	exit $$status

# cluster IR drop with each slice's current drawn along its M5 straps
# The sign-off analysis feeds a slice at the middle of each of its straps. Here the
# straps are cut into pieces of one M8 pitch, so each piece takes its share beside the
# via stacks over it. The slice's power is its recorded sign-off figure.
IR_SPREAD := $(BUILD)/llr_cluster/ir_spread
SLICE_POWER_MW = $(shell awk -F, '$$1 == "llr_slice" && $$2 == "power_mw" {print $$3}' runs/signoff.csv)
IR_SPREAD_RUN = DEF=$(BUILD)/llr_cluster/6_final.def SLICE_MW=$(SLICE_POWER_MW) LIMIT_PCT=2.2 \
  $(OPENROAD) -no_init -no_splash -exit -threads 2 scripts/ir_spread.tcl

.PHONY: ir-spread ir-spread-selftest
$(IR_SPREAD)/llr_slice_split.lef: $(SLICE_LEF) scripts/split_supply_pins.py
	@mkdir -p $(@D)
	python3 scripts/split_supply_pins.py $< $@ M5 10.8

ir-spread: $(IR_SPREAD)/llr_slice_split.lef $(BUILD)/llr_cluster/6_final.odb
	@test -n "$(SLICE_POWER_MW)" || { echo "ir-spread: no slice power in runs/signoff.csv"; exit 1; }
	status=0; \
	for net in VDD VSS; do \
	  SLICE_LEF=$< NET=$$net OUT=$(IR_SPREAD)/$$net $(IR_SPREAD_RUN) > $(IR_SPREAD)/$$net.log 2>&1 || status=1; \
	  cat $(IR_SPREAD)/$$net.txt || status=1; \
	done; \
	exit $$status

# the straps as drawn must fail, as the sign-off analysis does
ir-spread-selftest: $(BUILD)/llr_cluster/6_final.odb
	@mkdir -p $(IR_SPREAD)
	@if SLICE_LEF=$(SLICE_LEF) NET=VDD OUT=$(IR_SPREAD)/drawn_VDD $(IR_SPREAD_RUN) > $(IR_SPREAD)/drawn_VDD.log 2>&1; then \
	  cat $(IR_SPREAD)/drawn_VDD.txt; echo "ir-spread-selftest: the drawn straps passed"; exit 1; fi
	@grep -q "^VDD slice .*FAIL\|: FAIL$$" $(IR_SPREAD)/drawn_VDD.txt || { echo "ir-spread-selftest: failed without a drop figure"; exit 1; }
	@cat $(IR_SPREAD)/drawn_VDD.txt
	@echo "ir-spread-selftest: the drawn straps failed"

# hand-off folders, one a level
# Each folder holds copies, so that it can be shipped alone. The kit's extraction rules hold
# one corner, so each level has one SPEF, which the names of the three corners link to.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff

$(FINAL_VIEWS)/insertion_%.txt: $(FINAL_VIEWS)/llr_slice.lef
	@test -f $@

# level, folder of its views
define handoff_folder
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $(2)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(2)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/insertion_%.txt: $(2)/insertion_%.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef: $(HANDOFF)/$(1)/$(1).%: $(BUILD)/$(1)/6_final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/6_final.$$* $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF)/$(1)/$(1).spef
	ln -sf $(1).spef $$@

$(HANDOFF)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/README.rst: flow/handoff.rst
	@mkdir -p $$(@D)
	sed 's/@LEVEL@/$(1)/g' $$< > $$@

HANDOFF_FILES += $(addprefix $(HANDOFF)/$(1)/,README.rst $(1).gds $(1).lef $(1).v $(1).spef $(1).func.sdc $(1).shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef insertion_$(corner).txt))
endef

$(eval $(call handoff_folder,llr_slice,$(FINAL_VIEWS)))
$(eval $(call handoff_folder,llr_cluster,$(CLUSTER_VIEWS)))

# read-back of the cluster's timing views against its port budgets, one sta session a corner
# A view that cannot be read fails; a port group over its budget is reported, since the
# sign-off slack check judges timing.
HANDOFF_CHECK_DIR ?= $(HANDOFF)/llr_cluster
HANDOFF_CHECK_OUT ?= $(BUILD)/llr_cluster/reports

define handoff_check
	@mkdir -p $(2)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  rm -f $(2)/handoff_timing_$$corner.txt; \
	  VIEWS_DIR=$(1) CORNER=$$corner OUT_DIR=$(2) $(STA) -no_splash -exit scripts/handoff_timing.tcl \
	    > $(2)/handoff_timing_$$corner.log 2>&1 || status=1; \
	  cat $(2)/handoff_timing_$$corner.txt || { tail -20 $(2)/handoff_timing_$$corner.log; status=1; }; \
	  grep -q '^handoff timing [A-Z]*: read' $(2)/handoff_timing_$$corner.txt 2>/dev/null || status=1; \
	done; \
	exit $$status
endef

.PHONY: handoff handoff-check
handoff: $(HANDOFF_FILES)
	$(call handoff_check,$(HANDOFF)/llr_cluster,$(HANDOFF_CHECK_OUT))

handoff-check:
	$(call handoff_check,$(HANDOFF_CHECK_DIR),$(HANDOFF_CHECK_OUT))
