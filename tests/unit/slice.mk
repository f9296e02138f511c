# port slice bench: make -f tests/unit/slice.mk unit-slice
BUILD ?= build
UNIT_SLICE_DIR := $(BUILD)/unit_slice

UNIT_SLICE_RTL := \
  rtl/llr_pkg.sv \
  rtl/llr_clock_gate.sv \
  rtl/llr_sram_256x128.sv \
  rtl/llr_fec_decoder.sv \
  rtl/llr_crc_checker.sv \
  rtl/llr_beat_fix.sv \
  rtl/llr_rx_ring.sv \
  rtl/llr_route_table.sv \
  rtl/llr_egress_queue.sv \
  rtl/llr_wait_buffer.sv \
  rtl/llr_replay_ctrl.sv \
  rtl/llr_forward_engine.sv \
  rtl/llr_slice_regs.sv \
  rtl/llr_slice.sv \
  tests/models/asap7_icg.v \
  tests/models/fakeram_256x128.v

.PHONY: unit-slice

unit-slice: $(UNIT_SLICE_DIR)/Vslice_tb
	$(UNIT_SLICE_DIR)/Vslice_tb > $(UNIT_SLICE_DIR)/run.log 2>&1; status=$$?; cat $(UNIT_SLICE_DIR)/run.log; exit $$status

$(UNIT_SLICE_DIR)/Vslice_tb: $(UNIT_SLICE_RTL) tests/unit/slice_tb.sv tests/unit/slice.mk
	mkdir -p $(UNIT_SLICE_DIR)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-LATCH \
	  --timescale 1ns/1ps --top-module slice_tb --Mdir $(UNIT_SLICE_DIR)/obj \
	  -o ../Vslice_tb $(UNIT_SLICE_RTL) tests/unit/slice_tb.sv > $(UNIT_SLICE_DIR)/build.log 2>&1 || (tail -40 $(UNIT_SLICE_DIR)/build.log; exit 1)
