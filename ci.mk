# Continuous integration

CI_OUT := build/ci
CI_JOBS ?= 6
CI_STEPS := function xcheck engines7 limits900 global-place early floorplan

# Every step runs even when an earlier one fails, and the last line counts
# them. A step without a status file counts as failed.
.PHONY: ci ci-function ci-flow-checks ci-early ci-floorplan
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/*.status
	@$(MAKE) --no-print-directory -j2 -k ci-function ci-flow-checks; true
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_OUT)/$$step.status 2>/dev/null)" = 0 ]; then \
	    echo "ci: $$step passed"; passed=$$((passed + 1)); \
	  else \
	    echo "ci: $$step FAILED (log in $(CI_OUT)/$$step.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed = 0

# Bench, coverage and mutants, and the benches that sign-off does not run
ci-function:
	@mkdir -p $(CI_OUT)
	signoff run signoff/bolero_spt.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
	    --out $(CI_OUT)/function > $(CI_OUT)/function.log 2>&1; \
	    echo $$? > $(CI_OUT)/function.status; tail -n 25 $(CI_OUT)/function.log
	scripts/xcheck.sh > $(CI_OUT)/xcheck.log 2>&1; \
	    echo $$? > $(CI_OUT)/xcheck.status; tail -n 3 $(CI_OUT)/xcheck.log
	scripts/engines7.sh $(CURDIR)/rtl $(CI_OUT)/engines7 > $(CI_OUT)/engines7.log 2>&1; \
	    echo $$? > $(CI_OUT)/engines7.status; tail -n 9 $(CI_OUT)/engines7.log
	python3 scripts/eco900_limits.py --check > $(CI_OUT)/limits900.log 2>&1; \
	    echo $$? > $(CI_OUT)/limits900.status; cat $(CI_OUT)/limits900.log

# Flow to global placement
# Both checks read the database file directly and run side by side. Through
# make they would start the flow again after a failed global placement.
ci-flow-checks:
	@mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory -j1 global-place > $(CI_OUT)/global-place.log 2>&1; \
	    echo $$? > $(CI_OUT)/global-place.status; tail -n 5 $(CI_OUT)/global-place.log
	@$(MAKE) --no-print-directory -j2 -k ci-early ci-floorplan; true

ci-early:
	@mkdir -p $(CI_OUT)
	signoff run signoff/bolero_spt.toml --early $(RESULTS)/3_3_place_gp.odb -j $(CI_JOBS) \
	    --out $(CI_OUT)/early > $(CI_OUT)/early.log 2>&1; \
	    echo $$? > $(CI_OUT)/early.status; tail -n 15 $(CI_OUT)/early.log

ci-floorplan:
	@mkdir -p $(CI_OUT)
	PLACED_DB=$(RESULTS)/3_3_place_gp.odb openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
	    > $(CI_OUT)/floorplan.log 2>&1; \
	    echo $$? > $(CI_OUT)/floorplan.status; cat $(CI_OUT)/floorplan.log
