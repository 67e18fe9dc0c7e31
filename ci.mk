# CONTINUOUS INTEGRATION
# The README's test command. Own checks that fail pass only while signoff/pending
# lists them (scripts/open_item.sh).
CI_SIGNOFF_OUT := build/signoff/ci-function
CI_CPUS ?= 0-6

.PHONY: ci ci-model ci-unit ci-function ci-four-state ci-flow ci-self

ci: ci-self ci-model ci-unit ci-function ci-four-state ci-flow

# The project's own checks must each refuse a bad input.
ci-self: check-slack-bad check-open-item-bad check-floorplan-bad

ci-model:
	python3 -m pytest -q model

ci-unit:
	taskset -c $(CI_CPUS) bash tests/unit/run.sh
	taskset -c $(CI_CPUS) bash tests/unit/test_aon_run.sh
	taskset -c $(CI_CPUS) bash tests/unit/test_search_run.sh
	taskset -c $(CI_CPUS) bash tests/unit/test_remap_run.sh

ci-function:
	taskset -c $(CI_CPUS) signoff run signoff/$(TOP).toml --only lock,design,bench,mutants -j 7 --out $(CI_SIGNOFF_OUT)

# No output may be unknown after reset in any case.
ci-four-state:
	$(MAKE) sim-four-state

ci-flow:
	$(MAKE) place
	$(MAKE) early
	scripts/open_item.sh floorplan $(MAKE) check-floorplan
	scripts/open_item.sh equivalence $(MAKE) equivalence
	$(MAKE) equivalence-bad
	scripts/open_item.sh equivalence_placed $(MAKE) equivalence-placed
	python3 scripts/check_slack.py

# BAD INPUTS
check-slack-bad:
	! python3 scripts/check_slack.py --summary tests/cases/check_slack_bad/summary.txt \
	  --pending tests/cases/check_slack_bad/pending

check-open-item-bad:
	! PENDING=tests/cases/open_item/pending scripts/open_item.sh unlisted_check false
	! PENDING=tests/cases/open_item/pending scripts/open_item.sh example_check true
	PENDING=tests/cases/open_item/pending scripts/open_item.sh example_check false

.PHONY: check-slack-bad check-open-item-bad
