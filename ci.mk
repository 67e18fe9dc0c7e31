# CONTINUOUS INTEGRATION
# The README's test command. Own checks that fail pass only while signoff/pending
# lists them (scripts/open_item.sh).
CI_SIGNOFF_OUT := build/signoff/ci-function
CI_LAYOUT_OUT := build/signoff/ci-layout
CI_CPUS ?= 0-6
CI_THREADS ?= 7
CI_LOGS := build/ci
# The second bench's cases, which sign-off counts for coverage and mutants only.
EXTRA_CASES := short_rows snapshot_reset power_owed odd_rows reset_handshake tile_refresh config_timing polar_restart \
  power_lost ack_owed template_swap mbist_tck odd_region region_end overlay_top_rows overlay_fabric_reset overlay_next_set overlay_short_row \
  overlay_early_end overlay_close_frames overlay_same_row overlay_full_frames overlay_early_pair \
  overlay_frame_train overlay_set_replaced overlay_wide_turn \
  overlay_wide_frames overlay_shared_tiles overlay_dropped_prefetch overlay_late_set overlay_undrawn_frame
# A second-bench case that fails, run on its own while signoff/pending lists it.
OPEN_CASES := overlay_full_train

.PHONY: ci ci-functional ci-physical ci-model ci-unit ci-function ci-four-state ci-flow ci-layout ci-self \
  ci-layout-signoff ci-layout-netlist ci-layout-power ci-synth-equivalence ci-final-equivalence ci-final-scan ci-final-mbist ci-final-power

# The functional checks run on CI_CPUS beside the flow on FLOW_CPUS. Each
# group runs its parts in order into a log of its own, and both logs are
# printed once both groups have ended. A failed group fails the run.
ci:
	@$(MAKE) -j2 --no-print-directory ci-functional ci-physical; status=$$?; \
	for group in functional physical; do \
	  echo; echo "==== ci-$$group ($(CI_LOGS)/$$group.log)"; cat $(CI_LOGS)/$$group.log; \
	done; \
	echo; for group in functional physical; do \
	  echo "ci-$$group: $$(cat $(CI_LOGS)/$$group.status 2>/dev/null || echo 'no result')"; \
	done; \
	exit $$status

# A sub-make with -j1 -S runs the parts in order and stops at the first that
# fails, and each part's own make calls inherit both.
ci-functional:
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/functional.status; \
	taskset -c $(CI_CPUS) $(MAKE) -j1 -S ci-self ci-model ci-unit ci-function ci-four-state \
	  > $(CI_LOGS)/functional.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo PASS; else echo "FAIL (exit $$status)"; fi > $(CI_LOGS)/functional.status; \
	exit $$status

ci-physical:
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/physical.status; \
	taskset -c $(FLOW_CPUS) $(MAKE) -j1 -S ci-flow ci-layout \
	  > $(CI_LOGS)/physical.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo PASS; else echo "FAIL (exit $$status)"; fi > $(CI_LOGS)/physical.status; \
	exit $$status

# The project's own checks must each refuse a bad input. The floorplan check's
# bad input writes its log in a folder of its own, because the flow's group
# runs the same check at the same time.
ci-self: check-open-item-bad
	$(MAKE) check-floorplan-bad FLOW_BUILD=$(CI_LOGS)/self

ci-model:
	taskset -c $(CI_CPUS) python3 -m pytest -q model

ci-unit:
	taskset -c $(CI_CPUS) $(MAKE) check-fabric-crossings
	taskset -c $(CI_CPUS) bash tests/unit/run.sh
	taskset -c $(CI_CPUS) bash tests/unit/test_aon_run.sh
	taskset -c $(CI_CPUS) bash tests/unit/test_search_run.sh
	taskset -c $(CI_CPUS) bash tests/unit/test_remap_run.sh
	taskset -c $(CI_CPUS) bash tests/unit/test_port_run.sh
	taskset -c $(CI_CPUS) bash tests/unit/test_cover_run.sh

ci-function:
	taskset -c $(CI_CPUS) signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage -j 7 --out $(CI_SIGNOFF_OUT)
	taskset -c $(CI_CPUS) bash tests/run_bench.sh $(EXTRA_CASES)
	scripts/open_item.sh overlay_full_train taskset -c $(CI_CPUS) bash tests/run_bench.sh $(OPEN_CASES)

# No output may be unknown after reset in any case.
ci-four-state:
	$(MAKE) sim-four-state CHECK_CPUS=$(CI_CPUS)

ci-flow:
	$(MAKE) place
	$(MAKE) early
	scripts/open_item.sh floorplan $(MAKE) check-floorplan

# The full-size flow through detailed routing and the GDS. Three groups then
# run side by side: sign-off's routing and slack checks on the flow's cores,
# which fail on what signoff/pending does not list; the equivalence checks
# and the scan and MBIST simulations of the final netlist on CI_NETLIST_CPUS;
# and the netlist power simulation, the longest of them (871 s on two free
# cores in run 021), on CI_POWER_CPUS. The last two share the functional
# group's cores, which that group has left by then on this machine; where it
# has not, they only share the cores. The equivalence check of the
# synthesized netlist runs here, not before the layout, so that it is off the
# flow's path. The checks get their cores through CHECK_CPUS and leave FLOW_CPUS
# and FLOW_THREADS alone, because each stage's stamp holds the command with
# them: with other values the checks' own make calls had synthesized and laid
# the block out again under the sign-off run that read it.
CI_NETLIST_CPUS ?= 2-6
CI_POWER_CPUS ?= 0-1
CI_POWER_JOBS ?= 2
ci-layout:
	$(MAKE) gds
	$(MAKE) -j3 -O ci-layout-signoff ci-layout-netlist ci-layout-power

ci-layout-signoff:
	taskset -c $(FLOW_CPUS) signoff run signoff/$(TOP).toml --only routing,slack -j $(FLOW_THREADS) --out $(CI_LAYOUT_OUT)

ci-layout-netlist:
	$(MAKE) -j1 -S ci-synth-equivalence ci-final-equivalence ci-final-scan ci-final-mbist \
	  CHECK_CPUS=$(CI_NETLIST_CPUS)

ci-layout-power:
	$(MAKE) ci-final-power CHECK_CPUS=$(CI_POWER_CPUS)

ci-synth-equivalence:
	scripts/open_item.sh equivalence $(MAKE) equivalence
	$(MAKE) equivalence-bad

ci-final-equivalence:
	scripts/open_item.sh equivalence_final $(MAKE) equivalence-final
	$(MAKE) equivalence-final-bad

ci-final-scan:
	$(MAKE) scan-shift SCAN_NETLIST=$(B)/final.v SCAN_STAMP=$(B)/final.stamp SCAN_OUT=$(B)/scan_shift_final

ci-final-mbist:
	$(MAKE) mbist-netlist-bad MBIST_NETLIST=$(B)/final.v
	$(MAKE) mbist-netlist MBIST_NETLIST=$(B)/final.v

ci-final-power:
	taskset -c $(CHECK_CPUS) $(MAKE) -j $(CI_POWER_JOBS) power-netlist-bad power-netlist-bad-buffer power-netlist-bad-group \
	  power-netlist POWER_CASES=power_owed

# BAD INPUTS
check-open-item-bad:
	! PENDING=tests/cases/open_item/pending scripts/open_item.sh unlisted_check false
	! PENDING=tests/cases/open_item/pending scripts/open_item.sh example_check true
	PENDING=tests/cases/open_item/pending scripts/open_item.sh example_check false

.PHONY: check-open-item-bad
