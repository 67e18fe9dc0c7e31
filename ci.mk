# CONTINUOUS INTEGRATION
# The README's test command. Each part fails the whole run.
CI_SIGNOFF_OUT := build/signoff/ci-function
CI_CPUS ?= 0-6

.PHONY: ci ci-model ci-unit ci-function ci-flow

ci: ci-model ci-unit ci-function ci-flow

ci-model:
	python3 -m pytest -q model

ci-unit:
	taskset -c $(CI_CPUS) bash tests/unit/run.sh
	taskset -c $(CI_CPUS) bash tests/unit/test_aon_run.sh
	taskset -c $(CI_CPUS) bash tests/unit/test_search_run.sh
	taskset -c $(CI_CPUS) bash tests/unit/test_remap_run.sh

ci-function:
	taskset -c $(CI_CPUS) signoff run signoff/$(TOP).toml --only lock,design,bench,mutants -j 7 --out $(CI_SIGNOFF_OUT)

ci-flow: check-slack-bad
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) eqcheck
	python3 scripts/check_slack.py

# The slack check must refuse a negative slack that no open item names.
check-slack-bad:
	! python3 scripts/check_slack.py --summary tests/cases/check_slack_bad/summary.txt \
	  --pending tests/cases/check_slack_bad/pending

.PHONY: check-slack-bad
