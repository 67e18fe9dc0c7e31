# FOUR-STATE SIMULATION
# Every testbench case in the four-state simulator, where an unknown output is seen.
.PHONY: sim-four-state

sim-four-state:
	taskset -c $(CHECK_CPUS) bash tools/sim_poppy.sh
