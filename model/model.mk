MODEL_SRC ?= model
MODEL_DIR := $(BUILD)/model
MODELS := llr_link llr_link_fails llr_replay_pipe
RUMUR_FLAGS := --deadlock-detection stuck --value-type int16_t --threads 4

$(MODEL_DIR)/%.c: $(MODEL_SRC)/%.m
	mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

# the message model again with three failed flits, and no lost message or reset
$(MODEL_DIR)/llr_link_fails.c: $(MODEL_SRC)/llr_link.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  MAX_FAIL: 2;/  MAX_FAIL: 3;/' -e 's/^  MAX_DROP: 1;/  MAX_DROP: 0;/' \
	  -e 's/^  MAX_RESET: 1;/  MAX_RESET: 0;/' -e '/cover "reset with/d' $< > $(MODEL_DIR)/llr_link_fails.m
	test $$(grep -c '^  MAX_FAIL: 3;\|^  MAX_DROP: 0;\|^  MAX_RESET: 0;' $(MODEL_DIR)/llr_link_fails.m) -eq 3
	rumur $(RUMUR_FLAGS) --output $@ $(MODEL_DIR)/llr_link_fails.m

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# a verifier past five minutes counts as a failure
model: $(MODELS:%=$(MODEL_DIR)/%.bin)
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  timeout 300 $(MODEL_DIR)/$$name.bin > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    grep -v "explored\|constraints proved" $(MODEL_DIR)/$$name.log | tail -n 60; \
	    echo "model $$name failed (exit $$status)"; \
	    exit 1; \
	  fi; \
	  grep "states, " $(MODEL_DIR)/$$name.log | tail -n 1; \
	done
