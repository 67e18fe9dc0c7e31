# MBIST ON THE NETLIST
# Memory BIST through the TAP on the gate-level netlist in the four-state
# simulator. The bad target corrupts one read data bit of an always-on and of
# a trailer SRAM in copies of the netlist, and each must fail on that SRAM.
MBIST_NETLIST ?= $(B)/final.v
MBIST_OUT ?= $(B)/mbist_netlist
MBIST_CPUS ?= $(CHECK_CPUS)
MBIST_BAD_AON ?= u_delay.g_bank[1].u_bank.u_macro
MBIST_BAD_TRL ?= u_trl.u_remap.u_cache[3].u_bank.u_macro
MBIST_RUN = MBIST_SIMULATOR=tools/scan_sim.sh taskset -c $(MBIST_CPUS) bash tests/mbist_netlist/run.sh

.PHONY: mbist-netlist mbist-netlist-bad mbist-netlist-bad-each

mbist-netlist:
	$(MBIST_RUN) $(MBIST_NETLIST) $(MBIST_OUT)/good

mbist-netlist-bad:
	$(MBIST_RUN) --bad '$(MBIST_BAD_AON)' --mode stuck0 --bit 5 $(MBIST_NETLIST) $(MBIST_OUT)/bad_aon
	$(MBIST_RUN) --bad '$(MBIST_BAD_TRL)' --mode invert --bit 0 $(MBIST_NETLIST) $(MBIST_OUT)/bad_trl

# One corrupted copy for every macro of the netlist, which also proves the
# order of the result bits against the instance names.
mbist-netlist-bad-each:
	@names=$$(awk '$$1 ~ /^RM_IHPSG13_/ {print substr($$2, 2)}' $(MBIST_NETLIST)); \
	if [ $$(echo $$names | wc -w) -ne 18 ]; then echo "FAIL MBIST netlist: 18 SRAMs expected in $(MBIST_NETLIST)"; exit 1; fi; \
	mkdir -p $(MBIST_OUT)/each; \
	for name in $$names; do \
	  dir=$(MBIST_OUT)/each/$$(echo $$name | tr -c 'A-Za-z0-9_\n' '_'); \
	  $(MBIST_RUN) --bad "$$name" $(MBIST_NETLIST) $$dir > $$dir.txt 2>&1; \
	  status=$$?; tail -n 1 $$dir.txt; \
	  [ $$status -eq 0 ] || exit 1; \
	done
