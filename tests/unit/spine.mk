# spine and configuration unit bench: make -f tests/unit/spine.mk unit-spine
BUILD ?= build
UNIT_SPINE_DIR := $(BUILD)/unit_spine

UNIT_SPINE_RTL := \
  rtl/llr_reset_pipe.sv \
  rtl/llr_clock_gate.sv \
  rtl/llr_landing_buffer.sv \
  rtl/llr_uplink_allocator.sv \
  rtl/llr_crossbar.sv \
  rtl/llr_spine.sv \
  rtl/llr_cfg_unit.sv \
  rtl/llr_cfg_station.sv \
  tests/models/asap7_icg.v

.PHONY: unit-spine

unit-spine: $(UNIT_SPINE_DIR)/Vspine_tb
	$(UNIT_SPINE_DIR)/Vspine_tb | tee $(UNIT_SPINE_DIR)/run.log

$(UNIT_SPINE_DIR)/Vspine_tb: $(UNIT_SPINE_RTL) tests/unit/spine_tb.sv tests/unit/spine.mk
	mkdir -p $(UNIT_SPINE_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-LATCH \
	  --timescale 1ns/1ps --top-module spine_tb --Mdir $(UNIT_SPINE_DIR)/obj \
	  -o ../Vspine_tb $(UNIT_SPINE_RTL) tests/unit/spine_tb.sv > $(UNIT_SPINE_DIR)/build.log 2>&1 || (tail -40 $(UNIT_SPINE_DIR)/build.log; exit 1)
