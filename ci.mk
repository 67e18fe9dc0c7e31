# CONTINUOUS INTEGRATION
# The README's test command. Own checks that fail pass only while signoff/pending
# lists them (scripts/open_item.sh).
CI_SIGNOFF_OUT := build/signoff/ci-function
CI_LAYOUT_OUT := build/signoff/ci-layout
CI_CPUS ?= 0-6
# The second bench's cases, which sign-off counts for coverage and mutants only.
EXTRA_CASES := short_rows snapshot_reset power_owed odd_rows reset_handshake tile_refresh config_timing polar_restart

.PHONY: ci ci-model ci-unit ci-function ci-four-state ci-flow ci-layout ci-self

ci: ci-self ci-model ci-unit ci-function ci-four-state ci-flow ci-layout

# The project's own checks must each refuse a bad input.
ci-self: check-open-item-bad check-floorplan-bad

ci-model:
	python3 -m pytest -q model

ci-unit:
	taskset -c $(CI_CPUS) bash tests/unit/run.sh
	taskset -c $(CI_CPUS) bash tests/unit/test_aon_run.sh
	taskset -c $(CI_CPUS) bash tests/unit/test_search_run.sh
	taskset -c $(CI_CPUS) bash tests/unit/test_remap_run.sh
	taskset -c $(CI_CPUS) bash tests/unit/test_port_run.sh
	taskset -c $(CI_CPUS) bash tests/unit/test_cover_run.sh

ci-function:
	taskset -c $(CI_CPUS) signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage -j 7 --out $(CI_SIGNOFF_OUT)
	taskset -c $(CI_CPUS) bash tests/run_bench.sh $(EXTRA_CASES)

# No output may be unknown after reset in any case.
ci-four-state:
	$(MAKE) sim-four-state

ci-flow:
	$(MAKE) place
	$(MAKE) early
	scripts/open_item.sh floorplan $(MAKE) check-floorplan
	scripts/open_item.sh equivalence $(MAKE) equivalence
	$(MAKE) equivalence-bad

# The full-size flow through detailed routing and the GDS. Sign-off's routing
# and slack checks judge the routed layout, and fail on what signoff/pending
# does not list.
ci-layout:
	$(MAKE) gds
	scripts/open_item.sh equivalence_final $(MAKE) equivalence-final
	$(MAKE) scan-shift SCAN_NETLIST=$(B)/final.v SCAN_STAMP=$(B)/final.stamp SCAN_OUT=$(B)/scan_shift_final
	taskset -c $(CI_CPUS) $(MAKE) power-netlist-bad POWER_NETLIST=$(B)/final.v
	taskset -c $(CI_CPUS) $(MAKE) power-netlist POWER_NETLIST=$(B)/final.v POWER_CASES=power_owed
	taskset -c $(CI_CPUS) signoff run signoff/$(TOP).toml --only routing,slack -j 7 --out $(CI_LAYOUT_OUT)

# BAD INPUTS
check-open-item-bad:
	! PENDING=tests/cases/open_item/pending scripts/open_item.sh unlisted_check false
	! PENDING=tests/cases/open_item/pending scripts/open_item.sh example_check true
	PENDING=tests/cases/open_item/pending scripts/open_item.sh example_check false

.PHONY: check-open-item-bad
