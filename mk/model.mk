# ---------------------------------------------------------------------------
# model.mk  Model checking of the link protocols
# ---------------------------------------------------------------------------

MODEL_DIR     := model/murphi
MODEL_BUILD   := build/model
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16 -pthread
MODEL_THREADS := 4
MODEL_TIMEOUT := 600

# ---------------------------------------------------------------------------
# One run: model, variant name, sed edit of its constants, expected result
# ---------------------------------------------------------------------------

# A variant that restores a rule as first written must fail with the given
# message, so every check is seen to fail on the trace that it was made for.
define model_run
	@mkdir -p $(MODEL_BUILD)
	sed -e '$(3)' $(MODEL_DIR)/$(1).m > $(MODEL_BUILD)/$(1)_$(2).m
	$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1)_$(2).c $(MODEL_BUILD)/$(1)_$(2).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1)_$(2) $(MODEL_BUILD)/$(1)_$(2).c
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1)_$(2) > $(MODEL_BUILD)/$(1)_$(2).log 2>&1 || status=$$?; \
	grep -E 'states, ' $(MODEL_BUILD)/$(1)_$(2).log | sed 's/^[[:space:]]*/$(1) $(2): /'; \
	if [ $$status -eq 124 ]; then echo "$(1) $(2): FAIL, over $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ '$(4)' = pass ]; then \
	  if [ $$status -ne 0 ]; then echo "$(1) $(2): FAIL, see $(MODEL_BUILD)/$(1)_$(2).log"; exit 1; fi; \
	  echo "$(1) $(2): PASS"; \
	else \
	  if [ $$status -eq 0 ] || ! grep -q '$(4)' $(MODEL_BUILD)/$(1)_$(2).log; then \
	    echo "$(1) $(2): FAIL, expected '$(4)'"; exit 1; fi; \
	  echo "$(1) $(2): PASS, counterexample found"; \
	fi
endef

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: model model-pacp model-deskew

# marker wait of releases 1.0 and 1.1
RELEASE_1_1 := s/AGED_FLAGS  : true;/AGED_FLAGS  : false;/; s/LOCK_GATE   : true;/LOCK_GATE   : false;/

model: model-pacp model-deskew

model-pacp:
	$(call model_run,pacp_power,settled,,pass)
	$(call model_run,pacp_power,drain_rule,s/DRAIN_RULE  : true;/DRAIN_RULE  : false;/,gates closed with a word in flight)
	$(call model_run,pacp_power,resume_rule,s/RESUME_RULE : true;/RESUME_RULE : false;/,PWR_REQ not expected in this state)

model-deskew:
	$(call model_run,deskew_release,settled,,pass)
	$(call model_run,deskew_release,hold_limit,s/HOLD_LIMIT  : WORDS - 1;/HOLD_LIMIT  : WORDS;/; s/RELOCK      : true;/RELOCK      : false;/; $(RELEASE_1_1),row read on the edge that writes it)
	$(call model_run,deskew_release,keep_credits,s/FLUSH_CREDITS : true;/FLUSH_CREDITS : false;/,lanes delivered words of different link words)
	$(call model_run,deskew_release,skew_past_buffer,s/MAX_SKEW    : 2;/MAX_SKEW    : 3;/; s/LANE_CUT    : true;/LANE_CUT    : false;/,aligned words keep leaving)
	$(call model_run,deskew_release,wait_rule,$(RELEASE_1_1),lanes released on different markers)
	$(call model_run,deskew_release,aged_flag,s/AGED_FLAGS  : true;/AGED_FLAGS  : false;/,lanes released on different markers)
	$(call model_run,deskew_release,lock_gate,s/LOCK_GATE   : true;/LOCK_GATE   : false;/,lanes released on different markers)
	$(call model_run,deskew_release,short_interval,s/MARKER      : 13;/MARKER      : 8;/; s/SEQ         : 26;/SEQ         : 16;/,lanes released on different markers)
	$(call model_run,deskew_release,pair_wait,s/PAIR_WAIT   : true;/PAIR_WAIT   : false;/,pair dropped at the end of alignment)
