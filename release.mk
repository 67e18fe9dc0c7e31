# RELEASE
# make signoff rebuilds the layout from the sources, runs the whole sign-off
# command on it and then the project's own checks on the final netlist and
# layout. Each check runs even when one before it has failed, and the results
# are printed as a table at the end. A failed build of the layout stops the
# checks, because they would read an older layout.
SIGNOFF_OUT ?= build/signoff/release
SIGNOFF_ONLY ?=
SIGNOFF_JOBS ?= $(FLOW_THREADS)
RELEASE_DIR ?= build/release
RELEASE_RESULTS := $(RELEASE_DIR)/results.tsv

# STEPS
# Each can be replaced on the command line, to try the target without
# rebuilding the layout.
RELEASE_GDS ?= $(MAKE) gds
RELEASE_PICTURE ?= $(MAKE) final-picture
RELEASE_SIGNOFF ?= taskset -c $(FLOW_CPUS) signoff run signoff/$(TOP).toml $(SIGNOFF_ONLY) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)
RELEASE_SCAN ?= $(MAKE) scan-shift SCAN_NETLIST=$(B)/final.v SCAN_STAMP=$(B)/final.stamp SCAN_OUT=$(B)/scan_shift_final
RELEASE_FOUR_STATE ?= $(MAKE) sim-four-state
RELEASE_POWER ?= taskset -c $(FLOW_CPUS) $(MAKE) -j $(FLOW_THREADS) power-netlist-bad power-netlist-bad-buffer power-netlist-bad-group \
  power-netlist-bad-ack power-netlist
RELEASE_FLOORPLAN ?= $(MAKE) check-floorplan
RELEASE_MBIST ?= $(MAKE) mbist-netlist-bad mbist-netlist MBIST_NETLIST=$(B)/final.v
RELEASE_EQUIVALENCE ?= $(MAKE) equivalence-final-bad equivalence-final
RELEASE_CLOCKS ?= $(MAKE) clock-report

# $(call release_step,NAME,OPEN_ITEM_KEY,NEEDED_STEP,COMMAND,VERDICT)
# Runs one step into its own log and appends its row to the results. With a
# key, the step runs through scripts/open_item.sh, so that a failure listed in
# signoff/pending is OPEN. A step whose needed step did not pass is NOT RUN.
# With VERDICT set, a log without the sign-off command's verdict fails.
define release_step
@mkdir -p $(RELEASE_DIR); log=$(RELEASE_DIR)/$(1).log; \
if [ -n "$(3)" ] && ! awk -F '\t' '$$1 == "$(3)" && $$2 == "PASS" { found = 1 } END { exit !found }' $(RELEASE_RESULTS) 2>/dev/null; then \
  row="NOT RUN	-	0	$(3) did not pass"; \
else \
  start=$$(date +%s); \
  $(if $(2),scripts/open_item.sh $(2)) $(4) > $$log 2>&1; status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  note=$$(grep -o '^SIGNOFF [A-Z]*' $$log | tail -n 1); \
  if [ $$status -ne 0 ]; then result=FAIL; \
  elif [ -n "$(5)" ] && [ -z "$$note" ]; then result=FAIL; note="no verdict"; \
  elif [ "$$note" = "SIGNOFF OPEN" ]; then result=OPEN; \
  elif [ -n "$(2)" ] && tail -n 1 $$log | grep -q '^OPEN $(2) '; then result=OPEN; note="listed in signoff/pending"; \
  else result=PASS; fi; \
  row="$$result	$$status	$$seconds	$$note"; \
fi; \
printf '%s\t%s\n' '$(1)' "$$row" >> $(RELEASE_RESULTS); \
printf 'signoff: %-18s %s\n' '$(1)' "$$(echo "$$row" | cut -f 1)"
endef

.PHONY: signoff clock-report

signoff:
	@rm -rf $(RELEASE_DIR)
	$(call release_step,gds,,,$(RELEASE_GDS))
	$(call release_step,final_picture,,gds,$(RELEASE_PICTURE))
	$(call release_step,signoff_run,,gds,$(RELEASE_SIGNOFF),verdict)
	$(call release_step,scan_shift,scan_shift_final,gds,$(RELEASE_SCAN))
	$(call release_step,four_state,four_state,,$(RELEASE_FOUR_STATE))
	$(call release_step,power_netlist,power_netlist_final,gds,$(RELEASE_POWER))
	$(call release_step,floorplan,floorplan,gds,$(RELEASE_FLOORPLAN))
	$(call release_step,mbist_netlist,mbist_netlist_final,gds,$(RELEASE_MBIST))
	$(call release_step,equivalence_final,equivalence_final,gds,$(RELEASE_EQUIVALENCE))
	$(call release_step,clocks,clocks,gds,$(RELEASE_CLOCKS))
	@echo
	@awk -F '\t' 'BEGIN { printf "%-18s %-8s %5s %8s  %s\n", "step", "result", "exit", "seconds", "note" } \
	  { printf "%-18s %-8s %5s %8s  %s\n", $$1, $$2, $$3, $$4, $$5 }' $(RELEASE_RESULTS)
	@echo "logs in $(RELEASE_DIR), sign-off report in $(SIGNOFF_OUT)"
	@test $$(wc -l < $(RELEASE_RESULTS)) -eq 10 || { echo "signoff: a step left no result"; exit 1; }
	@awk -F '\t' '$$2 != "PASS" && $$2 != "OPEN" { failed = 1 } END { exit failed }' $(RELEASE_RESULTS) || \
	  { echo "signoff: FAIL"; exit 1; }
	@echo "signoff: every step passed or is listed in signoff/pending"

# CLOCKS AND UTILIZATION OF THE FINAL LAYOUT
# Skew and insertion delay of each clock in each domain, at the slow and fast
# corners on extracted wires, and the cells' share of the core. The report
# must hold both corners of every clock and the utilization.
CLOCK_DB := $(B)/$(FINAL_STAGE).odb
CLOCK_REPORT := $(B)/reports/clocks.txt

clock-report: $(B)/clocks.stamp
	@awk '{ seen[$$1] = ($$2 ~ /^-?[0-9.]+$$/) } END { \
	  split("utilization_core_pct utilization_core_less_srams_pct", wanted, " "); \
	  n = 2; split("clk_core clk_fabric tck", clocks, " "); \
	  for (c = 1; c <= 3; c++) { wanted[++n] = clocks[c] "_all_slow_skew_ns"; wanted[++n] = clocks[c] "_all_fast_skew_ns" } \
	  for (i = 1; i <= n; i++) if (!seen[wanted[i]]) { print "clock-report: no figure " wanted[i]; missing = 1 } \
	  exit missing }' $(CLOCK_REPORT)
	@cat $(CLOCK_REPORT)

$(B)/clocks.stamp: flow/clock_report.tcl $(SETUP) $(RULES) $(CLOCK_DB) FORCE
	@mkdir -p $(B)/reports
	$(STAMP) $@ --in flow/clock_report.tcl $(SETUP) $(RULES) $(CLOCK_DB) --out $(CLOCK_REPORT) -- \
	  env $(PNR_ENV) FLOW_IN=$(CLOCK_DB) sh -c 'rm -f $(CLOCK_REPORT) && $(call pnr_run,flow/clock_report.tcl,$(B)/clock_report.log)'

# Global route of the routed stage's database with every layer's reserve
# raised by MARGIN (run 020); a measurement of how near capacity the layout
# is, which the flow does not use.
MARGIN ?= 0.05
margin-route: $(B)/11_groute.stamp
	env $(PNR_ENV) FLOW_IN=$(B)/11_groute.odb FLOW_MARGIN=$(MARGIN) \
	  sh -c '$(call pnr_run,flow/margin_route.tcl,$(B)/margin_route.log)'
	@grep '^margin_route_overflow' $(B)/margin_route.log

.PHONY: margin-route
