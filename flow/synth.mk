BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_PERIOD_PS := 889
SYNTH_VT := LVT RVT SLVT
SYNTH_LIB_DIR := $(BUILD)/asap7_ss
SYNTH_KIT_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# sources come from each level's design description, in its order
json_list = $(shell python3 -c 'import json, sys; v = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; print(" ".join(f"{k}={x}" for k, x in v.items()) if isinstance(v, dict) else " ".join(v))' $(1) $(2))
level_json = $(firstword $(wildcard $(1)))
rtl_list = $(if $(call level_json,$(1)),$(call json_list,$(1),files),$(shell cat rtl/filelist.txt 2>/dev/null))
include_list = $(if $(call level_json,$(1)),$(call json_list,$(1),inc))
define_list = $(if $(call level_json,$(1)),$(call json_list,$(1),defines))

SLICE_JSON := designs/llr_slice.json
CLUSTER_JSON := design.json

.PHONY: synth synth-slice synth-cluster FORCE
FORCE:

synth: synth-slice synth-cluster
synth-slice: $(BUILD)/llr_slice/synth/llr_slice.v
synth-cluster: $(BUILD)/llr_cluster/synth/llr_cluster.v

# kit libraries at the slow corner, unpacked once for ABC
$(SYNTH_LIB_DIR)/done: $(SYNTH_KIT_LIBS)
	@mkdir -p $(@D)
	@for lib in $^; do \
	  case $$lib in \
	    *.gz) gzip -dc $$lib > $(@D)/$$(basename $$lib .gz) ;; \
	    *) cp $$lib $(@D)/ ;; \
	  esac; \
	done
	@touch $@

# A stage reruns when the content of its inputs changes, never on dates alone: the stamp
# holds their hash and is rewritten only when that hash differs.
define synth_rules
$(BUILD)/$(1)/synth/inputs.sha256: FORCE
	@mkdir -p $$(@D)
	@test -n "$(strip $(3))" || { echo "synth: no RTL listed for $(1) in $(2) or rtl/filelist.txt"; exit 1; }
	@{ echo "$(1) $(SYNTH_PERIOD_PS) $(SYNTH_VT) $(4) $(5) $(6) $(notdir $(SYNTH_KIT_LIBS))"; \
	   sha256sum $(3) flow/synth.tcl; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha256 | $(SYNTH_LIB_DIR)/done
	TOP=$(1) SYNTH_DIR=$$(@D) SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) FLOW_HOME=$(FLOW_HOME) \
	CLOCK_PERIOD_PS=$(SYNTH_PERIOD_PS) SYNTH_VT="$(SYNTH_VT)" SYNTH_BLACKBOXES="$(4)" \
	RTL_FILES="$(3)" RTL_INCLUDES="$(5)" RTL_DEFINES="$(6)" \
	yosys -q -l $$(@D)/yosys.log -c flow/synth.tcl
endef

$(eval $(call synth_rules,llr_slice,$(SLICE_JSON),$(call rtl_list,$(SLICE_JSON)),,$(call include_list,$(SLICE_JSON)),$(call define_list,$(SLICE_JSON))))
$(eval $(call synth_rules,llr_cluster,$(CLUSTER_JSON),$(call rtl_list,$(CLUSTER_JSON)),llr_slice,$(call include_list,$(CLUSTER_JSON)),$(call define_list,$(CLUSTER_JSON))))
