# NETLIST POWER SIMULATION
# Power down and up of the trailer domain on the gate-level netlist, with its
# outputs forced unknown while it is off. The bad target opens one clamp and
# must fail.
POWER_NETLIST ?= $(SYNTH_NETLIST)
POWER_CASES ?= power_owed power axi
POWER_BAD_CLAMP ?= u_clamp_events

.PHONY: power-netlist power-netlist-bad

power-netlist:
	POWER_SIM=tools/power_netlist_sim.sh POWER_NETLIST=$(POWER_NETLIST) \
	  bash tests/power_netlist/run.sh $(POWER_CASES)

power-netlist-bad:
	POWER_SIM=tools/power_netlist_sim.sh POWER_NETLIST=$(POWER_NETLIST) \
	  bash tests/power_netlist/run.sh --bad $(POWER_BAD_CLAMP) power
