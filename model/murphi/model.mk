MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
MODEL_BUILD := build/model
MODEL_NAMES := retransmission replay_pipeline
MODEL_THREADS := 4

$(MODEL_BUILD)/%.c: $(MODEL_DIR)%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# a checker that fails, times out or prints no verdict fails the target
.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.checker)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout 600 $(MODEL_BUILD)/$$name.checker > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  explored=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$log); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model $$name: pass, $$explored, $$seconds s"; \
	  else \
	    echo "model $$name: FAIL (exit $$code), $$explored, $$seconds s, see $$log"; \
	    grep -m1 -A2 'error trace for the error' $$log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
