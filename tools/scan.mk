# SCAN SHIFT
# Every chain of the stitched netlist is shifted in the four-state simulator,
# and a copy with one chain broken must fail on that chain alone.
SCAN_NETLIST ?= $(B)/7_stitch.v
SCAN_CHAINS ?= $(B)/scan_chains.tsv
SCAN_STAMP ?= $(B)/7_stitch.stamp
SCAN_OUT ?= $(B)/scan_shift
SCAN_RUN = SCAN_SIMULATOR=tools/scan_sim.sh taskset -c $(CHECK_CPUS) bash tests/scan/run.sh

scan-shift: $(SCAN_STAMP) scan-shift-bad
	$(SCAN_RUN) $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_OUT)/good

scan-shift-bad: $(SCAN_STAMP)
	$(SCAN_RUN) -b $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_OUT)/bad

.PHONY: scan-shift scan-shift-bad
