# The kit-cell models stand in for the sign-off command's own and serve this
# local build only.  The RTL list comes from design.json, or from
# $(BENCH_DIR)/files.txt while design.json does not exist.

BUILD ?= build
BENCH_DIR := $(BUILD)/bench
BENCH_TOP := llr_cluster_tb
BENCH_TB := tb/llr_tb_pkg.sv tb/llr_cluster_tb.sv
BENCH_MODELS := tests/models/asap7_icg.v tests/models/fakeram_256x128.v
BENCH_PERIOD := 0.889
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)

BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || cat $(BENCH_DIR)/files.txt 2>/dev/null)

BENCH_DEFAULT_RUNS := workload latency replay,walk,burst_end,retried overtake,drain,held,dropped,refused,hole_drain contention recovery stall,holes reset,ack_reset,request_reset config,starve multicast respill,awaited,overtaken resume,boundary

.PHONY: bench-quick bench-build bench-peak bench-naks

PEAK_DIR := $(BENCH_DIR)/peak
PEAK_BIN := $(PEAK_DIR)/obj/V$(BENCH_TOP)

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -30 $(BENCH_DIR)/build.log; exit 1)

# one run per plusargs entry of design.json, else per default test
bench-quick: $(BENCH_BIN)
	@python3 -c 'import json; [print(a) for a in json.load(open("design.json"))["bench"]["plusargs"]]' 2>/dev/null \
	  > $(BENCH_DIR)/runs.txt || true
	@test -s $(BENCH_DIR)/runs.txt || for t in $(BENCH_DEFAULT_RUNS); do echo "+test=$$t"; done > $(BENCH_DIR)/runs.txt
	@status=0; total=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- \|^$$' $$log | tail -1); \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  printf '%-22s %7.2f s  %s\n' "$$name" "$$seconds" "$$last"; \
	  grep -h '^FIGURE' $$log | sed 's/^/                       /'; \
	  case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done < $(BENCH_DIR)/runs.txt; \
	printf 'total %.2f s\n' "$$total"; \
	exit $$status

$(PEAK_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) tb/llr_ring_peak.sv
	@mkdir -p $(PEAK_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -Mdir $(PEAK_DIR)/obj \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) tb/llr_ring_peak.sv > $(PEAK_DIR)/build.log 2>&1 \
	  || (tail -30 $(PEAK_DIR)/build.log; exit 1)

# the runs of bench-quick with the highest occupancy of any RX ring
bench-peak: $(PEAK_BIN)
	@python3 -c 'import json; [print(a) for a in json.load(open("design.json"))["bench"]["plusargs"]]' 2>/dev/null \
	  > $(PEAK_DIR)/runs.txt || true
	@test -s $(PEAK_DIR)/runs.txt || for t in $(BENCH_DEFAULT_RUNS); do echo "+test=$$t"; done > $(PEAK_DIR)/runs.txt
	@while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(PEAK_DIR)/$$name.log; \
	  $(PEAK_BIN) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  peak=$$(grep '^RING PEAK' $$log | awk '{print $$NF}' | sort -n | tail -1); \
	  last=$$(grep -v '^- \|^$$\|^RING PEAK' $$log | tail -1); \
	  printf '%-22s ring peak %2s beats  %s\n' "$$name" "$$peak" "$$last"; \
	done < $(PEAK_DIR)/runs.txt

NAKS_DIR := $(BENCH_DIR)/naks
NAKS_BIN := $(NAKS_DIR)/obj/V$(BENCH_TOP)
NAKS_PRELOAD := 07fffffd

$(NAKS_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) tb/llr_naks_preload.sv
	@mkdir -p $(NAKS_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -Mdir $(NAKS_DIR)/obj \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) tb/llr_naks_preload.sv > $(NAKS_DIR)/build.log 2>&1 \
	  || (tail -30 $(NAKS_DIR)/build.log; exit 1)

# the config run with every port's NAKS preloaded below bit 27 before its NAK burst
bench-naks: $(NAKS_BIN)
	@log=$(NAKS_DIR)/config,starve.log; \
	$(NAKS_BIN) +test=config,starve +naks_preload=$(NAKS_PRELOAD) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	grep -h 'NAKS preloaded' $$log; \
	last=$$(grep -v '^- \|^$$' $$log | tail -1); \
	printf '%-22s %s\n' "test=config,starve" "$$last"; \
	test "$$last" = "BENCH PASS"

# Runs that the design fails, kept out of the sign-off's run list: the drain ahead of an
# awaited replay over 45 rounds, and awaited replays after an overtake that ended before
# their hole opened. The target fails while any of them fails.
BENCH_MISS_RUNS := hole_drain_sweep late_hole

.PHONY: bench-misses
bench-misses: $(BENCH_BIN)
	@status=0; \
	for t in $(BENCH_MISS_RUNS); do \
	  log=$(BENCH_DIR)/$$t.log; \
	  $(BENCH_BIN) +test=$$t +period_ns=$(BENCH_PERIOD) +error_limit=100 > $$log 2>&1; \
	  last=$$(grep -v '^- \|^$$\|^Aborting\|%Error' $$log | tail -1); \
	  printf '%-22s %s\n' "test=$$t" "$$last"; \
	  grep -h '^ERROR\|^rounds at one beat\|^late hole\|^late holes' $$log | sed 's/^/                       /'; \
	  case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status
