# ==========================================================================
# model.mk
# Slot lifecycle model checks with Rumur
# ==========================================================================

MODEL_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_SOURCE  := $(MODEL_ROOT)/formal
MODEL_BUILD   := $(MODEL_ROOT)/build/formal
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

# One run a line: name, model, deadlock mode, constant settings, expected
# result. An expected result other than pass is a text that the verifier
# must print, so every rule switch is seen to fail.
define MODEL_RUNS
messages|slot_messages|stuck||pass
messages_same_owner|slot_messages|stuck|SAME_OWNER_ACCEPTS=true|word overwritten before read-out
messages_any_order|slot_messages|stuck|PRODUCER_ANY_ORDER=true|deadlock
messages_no_range|slot_messages|stuck|NO_RANGE_CHECK=true|accepted limbs are inside the limb count
pipeline|slot_pipeline|stuttering||pass
pipeline_full_beats|slot_pipeline|stuttering|LOCAL_BEATS=4,READ_GROUPS=4|pass
pipeline_reset_2|slot_pipeline|stuttering|RESET_CYCLES=2|pass
pipeline_reset_1|slot_pipeline|stuttering|RESET_CYCLES=1|landed report from before the reset reaches the scoreboard
pipeline_delay_2_reset_3|slot_pipeline|stuttering|PARTITION_RESET_DELAY=2,RESET_CYCLES=3|pass
pipeline_delay_2_reset_2|slot_pipeline|stuttering|PARTITION_RESET_DELAY=2,RESET_CYCLES=2|landed report from before the reset reaches the scoreboard
pipeline_same_owner|slot_pipeline|stuttering|SAME_OWNER_ACCEPTS=true|word overwritten before read-out
pipeline_late_claim|slot_pipeline|stuttering|LATE_CLAIM=true|word overwritten before read-out
pipeline_any_order|slot_pipeline|stuttering|PRODUCER_ANY_ORDER=true|deadlock
endef

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

$(MODEL_BUILD):
	mkdir -p $@

.PHONY: model
model: $(MODEL_SOURCE)/slot_messages.m $(MODEL_SOURCE)/slot_pipeline.m | $(MODEL_BUILD)
	$(file >$(MODEL_BUILD)/runs.txt,$(MODEL_RUNS))
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found"; exit 1; }
	@failed=0; \
	while IFS='|' read -r name model deadlock settings expected; do \
	  [ -n "$$name" ] || continue; \
	  work=$(MODEL_BUILD)/$$name; \
	  cp $(MODEL_SOURCE)/$$model.m $$work.m; \
	  for setting in $$(echo "$$settings" | tr ',' ' '); do \
	    key=$${setting%%=*}; value=$${setting#*=}; \
	    sed -i "s/^\(  $$key *: \)[^;]*;/\1$$value;/" $$work.m; \
	    grep -q "^  $$key *: $$value;" $$work.m || { echo "$$name: no constant $$key"; exit 1; }; \
	  done; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $$deadlock \
	    --output $$work.c $$work.m || exit 1; \
	  $(MODEL_CC) -O2 -mcx16 -o $$work $$work.c -lpthread || exit 1; \
	  start=$$(date +%s); status=0; \
	  timeout $(MODEL_TIMEOUT) $$work > $$work.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]+[0-9]+ states' $$work.log | head -n 1 | awk '{print $$1}'); \
	  if [ $$status -eq 124 ]; then \
	    result="FAIL time-out after $(MODEL_TIMEOUT) s"; failed=1; \
	  elif [ "$$expected" = pass ]; then \
	    if [ $$status -eq 0 ] && grep -q 'No error found' $$work.log; then result=pass; \
	    else result="FAIL $$(grep -m 1 -E 'failed|deadlock|error' $$work.log | sed 's/^[[:space:]]*//')"; failed=1; fi; \
	  else \
	    if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -qF "$$expected" $$work.log; then \
	      result="counterexample as expected ($$expected)"; \
	    else result="FAIL no counterexample for: $$expected"; failed=1; fi; \
	  fi; \
	  printf '%-26s %10s states %4s s  %s\n' $$name "$$states" $$seconds "$$result"; \
	done < $(MODEL_BUILD)/runs.txt; \
	exit $$failed
