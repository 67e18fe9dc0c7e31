# NETLIST POWER SIMULATION
# Power down and up of the trailer domain on the gate-level netlist, with the
# cells of PD_TRL in the DEF unknown while it is off. Each bad target changes a
# copy of the netlist (and DEF) and must fail.
POWER_NETLIST ?= $(B)/final.v
POWER_DEF ?= $(B)/final.def
POWER_CASES ?= power_owed power power_rate axi
POWER_BAD_CLAMP ?= u_clamp_events
POWER_BAD_NET ?= out_tvalid
POWER_BAD_CASE ?= power

# The simulator runs on the checks' cores (SIM_CPUS); the script's own default
# of 0-6 had put it on other runs' cores whatever FLOW_CPUS said (run 021).
POWER_RUN = SIM_CPUS=$(CHECK_CPUS) POWER_SIM=tools/power_netlist_sim.sh POWER_NETLIST=$(POWER_NETLIST) POWER_DEF=$(POWER_DEF) \
	bash tests/power_netlist/run.sh

.PHONY: power-netlist power-netlist-bad power-netlist-bad-buffer power-netlist-bad-group power-netlist-bad-ack

# Each case runs in a build folder of its own, so that make -j runs them side
# by side. The case targets are not phony, because make looks up no pattern
# rule for a phony target.
POWER_CASE_BUILD ?= build/power_netlist/case

power-netlist: $(foreach c,$(POWER_CASES),power-netlist-case-$(c))

power-netlist-case-%:
	POWER_BUILD=$(POWER_CASE_BUILD)_$* $(POWER_RUN) $*

power-netlist-bad:
	$(POWER_RUN) --bad-clamp $(POWER_BAD_CLAMP) $(POWER_BAD_CASE)

power-netlist-bad-buffer:
	$(POWER_RUN) --bad-buffer $(POWER_BAD_NET) $(POWER_BAD_CASE)

power-netlist-bad-group:
	$(POWER_RUN) --bad-group $(POWER_BAD_NET)

power-netlist-bad-ack:
	$(POWER_RUN) --bad-ack $(POWER_BAD_CASE)
