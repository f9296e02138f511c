BUILD ?= build
UNIT_BUILD := $(BUILD)/unit
VERILATOR_UNIT := verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style

FEC_DECODER ?= rtl/llr_fec_decoder.sv
FEC_CHECKER ?= rtl/llr_crc_checker.sv
FEC_RTL := rtl/llr_pkg.sv $(FEC_DECODER) $(FEC_CHECKER) rtl/llr_beat_fix.sv
FEC_SEED ?= 1
FEC_FLITS ?= 4000
CRC_CYCLE ?= 5

RX_RING ?= rtl/llr_rx_ring.sv
RING_RTL := rtl/llr_clock_gate.sv tests/models/asap7_icg.v $(RX_RING)
RING_ARGS ?=

.PHONY: unit-fec unit-ring

unit-fec:
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR_UNIT) --top-module fec_crc_tb -GCRC_CYCLE=$(CRC_CYCLE) -Mdir $(UNIT_BUILD)/fec_obj -o fec_crc_tb $(FEC_RTL) tests/unit/fec_crc_tb.sv > $(UNIT_BUILD)/fec_build.log 2>&1 || (tail -30 $(UNIT_BUILD)/fec_build.log; exit 1)
	$(UNIT_BUILD)/fec_obj/fec_crc_tb +seed=$(FEC_SEED) +flits=$(FEC_FLITS) > $(UNIT_BUILD)/fec_crc_tb.log 2>&1; status=$$?; cat $(UNIT_BUILD)/fec_crc_tb.log; exit $$status

unit-ring:
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR_UNIT) --top-module ring_tb -Mdir $(UNIT_BUILD)/ring_obj -o ring_tb $(RING_RTL) tests/unit/ring_tb.sv > $(UNIT_BUILD)/ring_build.log 2>&1 || (tail -30 $(UNIT_BUILD)/ring_build.log; exit 1)
	$(UNIT_BUILD)/ring_obj/ring_tb $(RING_ARGS) > $(UNIT_BUILD)/ring_tb.log 2>&1; status=$$?; cat $(UNIT_BUILD)/ring_tb.log; exit $$status
