# Murphi models of the ordering protocol, run by hand and not in CI

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4

# The message model ends a run with an idle rule, so only a state with no
# rule left is a deadlock. The pipeline model restarts after a drained run,
# so a clock that changes nothing is one.
MODEL_DEADLOCK_spt_messages := stuck
MODEL_DEADLOCK_spt_pipeline := stuttering

MODELS := spt_messages spt_pipeline

.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c)

# Every model runs, and the target fails at the end if any of them failed.
.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%)
	@failed=""; \
	for name in $(MODELS); do \
	  echo "== $$name"; \
	  start=$$(date +%s); \
	  $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A4 -e "^Status" $(MODEL_BUILD)/$$name.log | grep -v "^$$"; \
	  grep -e "states, .* rules fired" $(MODEL_BUILD)/$$name.log; \
	  echo "   $$(( $$(date +%s) - start )) s, log in $(MODEL_BUILD)/$$name.log"; \
	  if [ $$status -ne 0 ]; then \
	    grep -A3 -e "error trace for the error" $(MODEL_BUILD)/$$name.log; \
	    grep -e "not hit" $(MODEL_BUILD)/$$name.log; \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "failed:$$failed"; \
	  exit 1; \
	fi

$(MODEL_BUILD)/%.c: model/%.m model/model.mk
	mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) \
	  --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
