TOP := dinslaken_svc
PYTHON ?= python3
FLOW_BUILD ?= build/flow
B := $(FLOW_BUILD)

# KIT
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
# Sign-off reads the layout with the platform's technology LEF, whose via
# rules and TopMetal1 pitch differ from the kit's, so placement and routing
# use it too. Synthesis keeps the kit's for its wire estimates.
PNR_TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
MACRO_LEFS := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef)
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
SDC_HELPERS := /opt/signoff

include tools/tools.mk

STAMP := $(PYTHON) flow/stamp.py

# SOURCES AND CONSTRAINTS
# Until the flow's constraints exist, the flow runs on the three clocks alone.
FLOW_FILES ?= $(B)/files.txt
FLOW_SDC ?= $(firstword $(wildcard constraints/$(TOP)_flow.sdc) $(B)/interim.sdc)
SDC_FILES := $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard constraints/*.sdc))
FUNC_SDC ?= $(firstword $(wildcard constraints/$(TOP)_func.sdc) $(FLOW_SDC))

$(B)/files.txt: design.json flow/sources.py
	@mkdir -p $(B)
	$(PYTHON) flow/sources.py design.json $@

$(B)/interim.sdc:
	@mkdir -p $(B)
	printf '%s\n' \
	  'create_clock -name clk_core -period 6.4516 [get_ports clk_core]' \
	  'create_clock -name clk_fabric -period 6.6667 [get_ports clk_fabric]' \
	  'create_clock -name tck -period 50 [get_ports tck]' \
	  'set_clock_groups -asynchronous -group clk_core -group clk_fabric -group tck' \
	  'set_clock_uncertainty -setup 0.2 [all_clocks]' \
	  'set_clock_uncertainty -hold 0.05 [all_clocks]' \
	  'set_timing_derate -early 0.95' \
	  'set_timing_derate -late 1.05' > $@

# SYNTHESIS
SYNTH_NETLIST := $(B)/synth/$(TOP).v

synth: $(B)/synth.stamp
	@cat $(B)/synth/summary.txt

$(B)/synth.stamp: $(FLOW_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk flow/synth_summary.py FORCE
	@mkdir -p $(B)/synth
	$(STAMP) $@ --in @$(FLOW_FILES) $(SDC_FILES) tools/synth.tcl \
	  --out $(SYNTH_NETLIST) -- \
	  sh -c '$(call synth_run,$(TOP),$(FLOW_FILES),$(FLOW_SDC),,$(B)/synth)'
	$(PYTHON) flow/synth_summary.py $(B)/synth > $(B)/synth/summary.txt

# Trial synthesis of the correlator alone, for the size of its region
# The floorplan sizes the correlator zone from the trial at the RTL's default.
CORR_COLUMNS := $(shell sed -n 's/.*parameter int CORR_COLUMNS *= *\([0-9]*\).*/\1/p' rtl/$(TOP).sv | head -n 1)
CORR_COLUMNS_TRIALS := $(sort $(CORR_COLUMNS) 96 128)
CORR_TRIAL := $(B)/trial_corr_$(CORR_COLUMNS)/summary.txt
trial: $(foreach c,$(CORR_COLUMNS_TRIALS),$(B)/trial_corr_$(c).stamp)
	@for c in $(CORR_COLUMNS_TRIALS); do echo "CORR_COLUMNS=$$c"; cat $(B)/trial_corr_$$c/summary.txt; done

$(B)/trial.sdc:
	@mkdir -p $(B)
	echo 'create_clock -name clk_core -period 6.4516 [get_ports {clk clk_core}]' > $@

$(B)/trial_corr_%.stamp: $(FLOW_FILES) $(B)/trial.sdc tools/synth.tcl flow/synth_summary.py FORCE
	@mkdir -p $(B)/trial_corr_$*
	$(STAMP) $@ --in @$(FLOW_FILES) $(B)/trial.sdc tools/synth.tcl flow/synth_summary.py \
	  --out $(B)/trial_corr_$*/summary.txt -- sh -c '$(call synth_run,svc_correlator,$(FLOW_FILES),$(B)/trial.sdc,CORR_COLUMNS=$*,$(B)/trial_corr_$*) && \
	  $(PYTHON) flow/synth_summary.py $(B)/trial_corr_$* > $(B)/trial_corr_$*/summary.txt'

$(CORR_TRIAL): $(B)/trial_corr_$(CORR_COLUMNS).stamp ;

# PLACE AND ROUTE STAGES
# Each stage reads the database of the one before. A stage runs again only
# when the content of a script, the netlist, the constraints or the previous
# database has changed.
PNR_ENV = FLOW_TOP=$(TOP) FLOW_BUILD=$(B) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	FLOW_PLATFORM=$(PLATFORM) PYTHON=$(PYTHON) FLOW_CORR_TRIAL=$(CORR_TRIAL) FLOW_FUNC_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=constraints/$(TOP)_shift.sdc \
	FLOW_LEFS="$(PNR_TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
	FLOW_SLOW_LIBS="$(PNR_SLOW_LIBS)" FLOW_FAST_LIBS="$(PNR_FAST_LIBS)"

# The layout is timed with the platform's cell libraries, which sign-off reads.
# The kit's give each input pin a capacitance range, whose top loads the late
# paths and whose bottom the early ones: 66 ps of setup on run 017's worst path.
PNR_SLOW_LIBS = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(wordlist 2,$(words $(SLOW_LIBS)),$(SLOW_LIBS))
PNR_FAST_LIBS = $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(wordlist 2,$(words $(FAST_LIBS)),$(FAST_LIBS))
SETUP := flow/setup.tcl $(SDC_FILES) $(PNR_SLOW_LIBS) $(PNR_FAST_LIBS)

# EXTRACTION RULES
# The routed stages extract each corner's wires with the platform's rules, the
# capacitance scaled as sign-off scales it (1.12 slow, 0.88 fast).
RULES := $(B)/rules/rcx_slow.rules $(B)/rules/rcx_fast.rules

$(B)/rules/rcx_slow.rules: flow/rcx_rules.py $(PLATFORM)/IHP_rcx_patterns.rules
	@mkdir -p $(dir $@)
	$(PYTHON) flow/rcx_rules.py $(PLATFORM)/IHP_rcx_patterns.rules 1.12 $@

$(B)/rules/rcx_fast.rules: flow/rcx_rules.py $(PLATFORM)/IHP_rcx_patterns.rules
	@mkdir -p $(dir $@)
	$(PYTHON) flow/rcx_rules.py $(PLATFORM)/IHP_rcx_patterns.rules 0.88 $@

# $(call stage,NAME,SCRIPT,INPUT_DB,EXTRA_INPUTS)
define stage
$(B)/$(1).stamp: $(2) $(SETUP) $(if $(3),$(B)/$(3).stamp,$(B)/synth.stamp) $(4) FORCE
	$(STAMP) $$@ --in $(2) $(SETUP) $(if $(3),$(B)/$(3).odb,$(SYNTH_NETLIST)) $(4) \
	  --out $(B)/$(1).odb -- \
	  env $(PNR_ENV) FLOW_IN=$(if $(3),$(B)/$(3).odb,) \
	  sh -c '$$(call pnr_run,$(2),$(B)/$(1).log)'
endef

$(eval $(call stage,1_floorplan,flow/floorplan.tcl,,flow/floorplan.py $(CORR_TRIAL)))
$(eval $(call stage,2_macros,flow/macros.tcl,1_floorplan,flow/macros.py $(B)/plan.json $(B)/inventory.json))
$(eval $(call stage,3_regions,flow/regions.tcl,2_macros,$(B)/plan_boxes.tcl))
$(eval $(call stage,4_pins,flow/pins.tcl,3_regions,flow/pins.py $(B)/plan.json $(B)/inventory.json))
$(eval $(call stage,5_scan,flow/scan_swap.tcl,4_pins,flow/fanout_trees.tcl))
$(eval $(call stage,6_grid,flow/power_grid.tcl,5_scan,flow/supplies.tcl))
$(eval $(call stage,7_global,flow/global_place.tcl,6_grid,flow/domains.tcl flow/fanout_trees.tcl $(B)/plan_boxes.tcl))
$(eval $(call stage,7_stitch,flow/scan_stitch.tcl,7_global,$(B)/scan_flops.tsv))
$(eval $(call stage,8_repair,flow/repair.tcl,7_stitch,flow/domains.tcl flow/fanout_trees.tcl))
$(eval $(call stage,9_placed,flow/detail_place.tcl,8_repair,flow/domains.tcl))
# clk_core's tree is built from the floorplan (flow/cts_floorplan.tcl): its
# mean arrival at the slow corner fell from 4.73 to about 3.2 ns (run 020).
# CTS_SCRIPT=flow/cts.tcl builds it with the tree builder instead, as release
# 1.3 and before did.
CTS_SCRIPT ?= flow/cts_floorplan.tcl
$(eval $(call stage,10_cts,$(CTS_SCRIPT),9_placed,flow/cts_finish.tcl flow/domains.tcl flow/fanout_trees.tcl flow/trees_placed.tcl))
$(eval $(call stage,11_groute,flow/global_route.tcl,10_cts,flow/domains.tcl flow/trees_placed.tcl))
$(eval $(call stage,12_route,flow/route.tcl,11_groute,$(B)/11_groute.guide))
$(eval $(call stage,13_eco,flow/eco.tcl,12_route,flow/domains.tcl $(RULES)))
# Delay buffers of the clock tree ahead of failing launches are taken out
# where hold allows, and weak drivers left on failing paths by the routed
# repair get a strong buffer beside them (flow/eco_drivers.tcl, after release
# 1.9's layouts missed setup by 0.52 and 0.23 ns there).
$(eval $(call stage,14_drivers,flow/eco_drivers.tcl,13_eco,flow/domains.tcl $(RULES)))
# The trailer's supply straps are widened on TopMetal1 alone (flow/straps.tcl,
# after run 026's static drop on VDD_TRL read 1.62%).
$(eval $(call stage,15_straps,flow/straps.tcl,14_drivers))

$(B)/11_groute.guide: $(B)/11_groute.stamp ;
$(B)/7_stitch.v $(B)/scan_chains.tsv: $(B)/7_stitch.stamp ;
$(B)/scan_flops.tsv: $(B)/5_scan.stamp ;

floorplan: $(B)/6_grid.stamp
	$(PYTHON) scripts/check_floorplan.py --def $(B)/6_grid.def --plan $(B)/plan.json --stage floorplan

place: $(B)/report.stamp $(B)/picture.stamp
	$(PYTHON) scripts/check_floorplan.py --def $(B)/9_placed.def --plan $(B)/plan.json --chains $(B)/scan_chains.tsv

$(B)/report.stamp: flow/report.tcl $(SETUP) $(B)/9_placed.stamp FORCE
	$(STAMP) $@ --in flow/report.tcl $(SETUP) $(B)/9_placed.odb --out $(B)/reports/summary.txt -- \
	  env $(PNR_ENV) FLOW_IN=$(B)/9_placed.odb sh -c '$(call pnr_run,flow/report.tcl,$(B)/report.log)'

$(B)/picture.stamp: flow/picture.tcl $(B)/9_placed.stamp FORCE
	$(STAMP) $@ --in flow/picture.tcl $(B)/9_placed.def --out $(B)/picture.png -- \
	  env FLOW_BUILD=$(B) FLOW_LEFS="$(PNR_TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" FLOW_DEF=$(B)/9_placed.def \
	  FLOW_PICTURE=$(B)/picture.png sh -c '$(call view_run,flow/picture.tcl,$(B)/picture.log)'

# CLOCK TREES AND ROUTING
# Each prints its stage's timing; global route also its overflow and antennas.
cts: $(B)/10_cts.stamp
	@cat $(B)/reports/cts_summary.txt

groute: $(B)/11_groute.stamp
	@cat $(B)/reports/groute_summary.txt

route: $(B)/12_route.stamp
	@cat $(B)/reports/route_summary.txt

# FINAL LAYOUT
# The last stage's DEF and netlist become the final ones, and the GDS is
# streamed from the DEF with the kit's drawn cells and SRAMs.
FINAL_STAGE ?= 15_straps
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/gds/$(m).gds)

gds: $(B)/final.stamp

$(B)/final.stamp: flow/gds.py $(B)/$(FINAL_STAGE).stamp FORCE
	$(STAMP) $@ --in flow/gds.py $(B)/$(FINAL_STAGE).def $(B)/$(FINAL_STAGE).v --out $(B)/final.gds -- \
	  sh -c 'cp $(B)/$(FINAL_STAGE).def $(B)/final.def && cp $(B)/$(FINAL_STAGE).v $(B)/final.v && \
	  taskset -c $(FLOW_CPUS) $(LAYOUT_PYTHON) flow/gds.py $(B)/final.def $(B)/final.gds $(PLATFORM)/sg13g2.map \
	  "$(PNR_TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" "$(CELL_GDS) $(MACRO_GDS)" $(TOP) > $(B)/gds.log 2>&1'
	@cat $(B)/gds.log

$(B)/12_route.v: $(B)/12_route.stamp ;
$(B)/13_eco.v: $(B)/13_eco.stamp ;
$(B)/14_drivers.v: $(B)/14_drivers.stamp ;
$(B)/15_straps.v: $(B)/15_straps.stamp ;

final-picture: $(B)/final_picture.stamp

$(B)/final_picture.stamp: flow/picture.tcl $(B)/final.stamp FORCE
	$(STAMP) $@ --in flow/picture.tcl $(B)/final.def --out $(B)/final.png -- \
	  env FLOW_BUILD=$(B) FLOW_LEFS="$(PNR_TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" FLOW_DEF=$(B)/final.def \
	  FLOW_PICTURE=$(B)/final.png FLOW_PICTURE_WIRES=1 sh -c '$(call view_run,flow/picture.tcl,$(B)/final_picture.log)'
include flow/handoff.mk

# CHECKS
# The floorplan check must refuse a layout that breaks the targets, and name
# every fault planted in it.
check-floorplan: $(B)/9_placed.stamp check-floorplan-bad
	$(PYTHON) scripts/check_floorplan.py --def $(B)/9_placed.def --plan $(B)/plan.json --chains $(B)/scan_chains.tsv

check-floorplan-bad:
	@mkdir -p $(B)
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	  --plan tests/cases/floorplan_bad/plan.json > $(B)/check_floorplan_bad.log
	@while IFS= read -r fault; do \
	  grep -qF "FAIL $$fault" $(B)/check_floorplan_bad.log || { echo "not found: $$fault"; exit 1; }; \
	done < tests/cases/floorplan_bad/expected.txt
	@echo "check-floorplan-bad: $$(wc -l < tests/cases/floorplan_bad/expected.txt) planted faults found"

# The clk_fabric inputs may see pwr_trl_good and core_rst_n only through a
# capture stage. The bad copy closes the AXI clamps straight from the pin again.
check-fabric-crossings: check-fabric-crossings-bad
	$(PYTHON) scripts/check_fabric_crossings.py --rtl rtl --out $(B)/fabric_crossings

check-fabric-crossings-bad:
	@rm -rf $(B)/fabric_crossings_bad; mkdir -p $(B)/fabric_crossings_bad/rtl
	cp rtl/*.sv $(B)/fabric_crossings_bad/rtl/
	sed -i 's/^  assign clamp_axi  = closed_q | lost_q;/  assign clamp_axi  = closed_q | ~pwr_trl_good;/' $(B)/fabric_crossings_bad/rtl/svc_port_guard.sv
	! cmp -s rtl/svc_port_guard.sv $(B)/fabric_crossings_bad/rtl/svc_port_guard.sv
	! $(PYTHON) scripts/check_fabric_crossings.py --rtl $(B)/fabric_crossings_bad/rtl \
	  --out $(B)/fabric_crossings_bad > $(B)/fabric_crossings_bad.log 2>&1
	grep -q "u_port_guard.owed_q" $(B)/fabric_crossings_bad.log
	@echo "check-fabric-crossings-bad: the planted clamp path is found"

# EARLY SIGN-OFF
# Constraints, exceptions and taps of the placed layout, without parasitics.
EARLY_OUT ?= build/signoff/early-place
early: $(B)/9_placed.stamp
	signoff run signoff/$(TOP).toml --early $(B)/9_placed.def --out $(EARLY_OUT)

clean:
	rm -rf $(B)

# Stamps are always consulted, and each redoes its step only when the content
# of an input has changed.
FORCE:

.PHONY: synth trial floorplan place cts groute route gds final-picture clean check-floorplan check-floorplan-bad \
  check-fabric-crossings check-fabric-crossings-bad early FORCE

# CONTINUOUS INTEGRATION
include ci.mk
include release.mk
