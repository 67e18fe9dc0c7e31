# TOOLS
SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
VIEW_EXE ?= openroad

# CPUS
# Every run is pinned to its own eight cores, because the machine is shared.
FLOW_CPUS ?= 7-14
FLOW_THREADS ?= 8
PIN_CPUS = taskset -c $(FLOW_CPUS)
# The checks of a finished layout take their cores from CHECK_CPUS. Setting
# FLOW_CPUS or FLOW_THREADS for them instead would change every stage's stamp
# and lay the block out again beside the checks that read it.
CHECK_CPUS ?= $(FLOW_CPUS)

# SYNTHESIS
# $(call synth_run,TOP,FILE_LIST,SDC,PARAMETERS,OUT_DIR)
synth_run = SYNTH_TOP=$(1) SYNTH_FILES=$(2) SYNTH_SDC=$(3) SYNTH_PARAMS="$(4)" SYNTH_OUT=$(5) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEF="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_SDC_DIR=$(SDC_HELPERS) \
	$(PIN_CPUS) $(SYNTH_EXE) tools/synth.tcl > $(5)/synth.log 2>&1

# PLACE AND ROUTE
# $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PIN_CPUS) $(PNR_EXE) -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(2) $(1) > /dev/null

# PICTURE
# $(call view_run,SCRIPT,LOG)
view_run = QT_QPA_PLATFORM=offscreen $(PIN_CPUS) $(VIEW_EXE) -no_init -no_splash -gui $(1) > $(2) 2>&1

# SIMULATION
include tools/sim.mk

# EQUIVALENCE
include tools/eqcheck/eqcheck.mk

# SCAN SHIFT
include tools/scan.mk

# NETLIST POWER SIMULATION
include tools/power_netlist.mk
include tools/mbist_netlist.mk
