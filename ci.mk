# What CI runs: functional sign-off items with coverage, the four-state
# simulation, the 900 MHz limits against the locked ones, the flow through
# placement, the early sign-off run on the placed database and the floorplan
# check. Each step is run even when an earlier one fails, and the last line
# counts them.

CI_OUT := build/ci
CI_JOBS ?= 6

.PHONY: ci ci-function ci-flow ci-early ci-floorplan
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/*.status
	@$(MAKE) --no-print-directory -j2 -k ci-function ci-flow-checks; true
	@passed=0; failed=0; \
	for step in function xcheck limits900 place early floorplan; do \
	  if [ "$$(cat $(CI_OUT)/$$step.status 2>/dev/null)" = 0 ]; then \
	    echo "ci: $$step passed"; passed=$$((passed + 1)); \
	  else \
	    echo "ci: $$step FAILED (log in $(CI_OUT)/$$step.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed = 0

# The bench and mutants run beside the flow.
ci-function:
	@mkdir -p $(CI_OUT)
	signoff run signoff/bolero_spt.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
	    --out $(CI_OUT)/function > $(CI_OUT)/function.log 2>&1; \
	    echo $$? > $(CI_OUT)/function.status; tail -n 25 $(CI_OUT)/function.log
	scripts/xcheck.sh > $(CI_OUT)/xcheck.log 2>&1; \
	    echo $$? > $(CI_OUT)/xcheck.status; tail -n 3 $(CI_OUT)/xcheck.log
	python3 scripts/eco900_limits.py --check > $(CI_OUT)/limits900.log 2>&1; \
	    echo $$? > $(CI_OUT)/limits900.status; cat $(CI_OUT)/limits900.log

.PHONY: ci-flow-checks
ci-flow-checks:
	@mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory -j1 place > $(CI_OUT)/place.log 2>&1; \
	    echo $$? > $(CI_OUT)/place.status; tail -n 5 $(CI_OUT)/place.log
	signoff run signoff/bolero_spt.toml --early $(RESULTS)/3_place.odb -j $(CI_JOBS) \
	    --out $(CI_OUT)/early > $(CI_OUT)/early.log 2>&1; \
	    echo $$? > $(CI_OUT)/early.status; tail -n 15 $(CI_OUT)/early.log
	$(MAKE) --no-print-directory -j1 check-floorplan > $(CI_OUT)/floorplan.log 2>&1; \
	    echo $$? > $(CI_OUT)/floorplan.status; cat $(CI_OUT)/floorplan.log
