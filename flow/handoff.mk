# HAND-OFF VIEWS
# Views of the final layout for chip integration, in $(B)/handoff. Each corner
# is timed in a session of its own with only its libraries loaded, because a
# session with several corners writes the slow clock-to-output into the fast
# model. The typical session also writes the views that have no corner.
HANDOFF := $(B)/handoff
HANDOFF_WORK := $(B)/handoff_work
HANDOFF_DB := $(B)/$(FINAL_STAGE).odb
HANDOFF_MODES := func trl_off shift mbist
HANDOFF_CORNERS := slow typ fast
# The cells are timed with the platform's libraries, as in the layout stages.
TYP_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
HANDOFF_LIBS_slow = $(PNR_SLOW_LIBS)
HANDOFF_LIBS_typ = $(TYP_LIBS)
HANDOFF_LIBS_fast = $(PNR_FAST_LIBS)
HANDOFF_CAP_slow := 1.12
HANDOFF_CAP_typ := 1
HANDOFF_CAP_fast := 0.88
HANDOFF_RULES := $(PLATFORM)/IHP_rcx_patterns.rules
HANDOFF_TYP_VIEWS := $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_pg.v \
	$(foreach m,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(m).sdc)

handoff: $(foreach c,$(HANDOFF_CORNERS),$(B)/handoff_$(c).stamp) $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).upf
	@ls -l $(HANDOFF)

# The final database and GDS are plain prerequisites, so a hand-off never
# starts a layout stage again.
$(B)/handoff_%.stamp: flow/handoff.tcl $(SDC_FILES) $(HANDOFF_DB) FORCE
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(STAMP) $@ --in flow/handoff.tcl $(SDC_FILES) $(HANDOFF_DB) $(HANDOFF_LIBS_$*) $(HANDOFF_RULES) \
	  --key $(HANDOFF_CAP_$*) "$(HANDOFF_MODES)" \
	  --out $(HANDOFF)/$(TOP)_$*.lib $(HANDOFF)/$(TOP)_$*.spef $(if $(filter typ,$*),$(HANDOFF_TYP_VIEWS)) -- \
	  env $(PNR_ENV) FLOW_IN=$(HANDOFF_DB) FLOW_CORNER=$* FLOW_CORNER_LIBS="$(HANDOFF_LIBS_$*)" \
	  FLOW_CAP_SCALE=$(HANDOFF_CAP_$*) FLOW_RCX_RULES=$(HANDOFF_RULES) FLOW_SDC_DIR=constraints \
	  FLOW_MODES="$(HANDOFF_MODES)" FLOW_HANDOFF=$(HANDOFF) FLOW_HANDOFF_WORK=$(HANDOFF_WORK) \
	  sh -c '$(call pnr_run,flow/handoff.tcl,$(HANDOFF_WORK)/$*.log)'

$(HANDOFF)/$(TOP).gds: flow/handoff_gds.py $(B)/final.gds
	@mkdir -p $(HANDOFF)
	$(LAYOUT_PYTHON) flow/handoff_gds.py $(B)/final.gds $@ $(TOP)

$(HANDOFF)/$(TOP).upf: constraints/$(TOP).upf
	@mkdir -p $(HANDOFF)
	cp $< $@

.PHONY: handoff

# READ-BACK CHECK
# Open tools read every hand-off view once, as chip integration will. The
# check reads $(HANDOFF) as it stands and never starts a stage of the flow.
HANDOFF_CHECK_WORK := $(B)/handoff_check
HANDOFF_CHECK = $(PYTHON) flow/handoff_check.py $(1) --top $(TOP) --report $(2) --work $(3) \
	--lefs $(PNR_TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	$(foreach c,$(HANDOFF_CORNERS),--libs $(c) $(HANDOFF_LIBS_$(c))) \
	--layer-map $(PLATFORM)/sg13g2.map --layout-python $(LAYOUT_PYTHON)

handoff-check:
	@test -d $(HANDOFF) || { echo "handoff-check: no $(HANDOFF); run make handoff first"; exit 1; }
	taskset -c $(FLOW_CPUS) $(call HANDOFF_CHECK,$(HANDOFF),$(HANDOFF)/reports/readback.txt,$(HANDOFF_CHECK_WORK))

# The check must refuse a copy of the views with an output's arcs taken out
# of the typical Liberty, a pin renamed in the LEF and an output's setup slack
# moved in the slow port report, and name each fault.
# The large views are linked, not copied.
HANDOFF_BAD := $(B)/handoff_bad
HANDOFF_BAD_PORT := out_tvalid
HANDOFF_BAD_PIN := in_tvalid
HANDOFF_BAD_SLACK := out_tlast

handoff-check-bad:
	@test -d $(HANDOFF) || { echo "handoff-check-bad: no $(HANDOFF); run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/views/reports
	for view in $(HANDOFF)/* $(HANDOFF)/reports/ports_*; do \
	  test -f $$view && ln -s $$(realpath $$view) $(HANDOFF_BAD)/views/$${view#$(HANDOFF)/}; done; true
	rm $(HANDOFF_BAD)/views/$(TOP)_typ.lib $(HANDOFF_BAD)/views/$(TOP).lef $(HANDOFF_BAD)/views/reports/ports_slow.txt
	$(PYTHON) flow/handoff_check_bad.py $(HANDOFF) $(HANDOFF_BAD)/views $(TOP) $(HANDOFF_BAD_PORT) $(HANDOFF_BAD_PIN) $(HANDOFF_BAD_SLACK)
	! taskset -c $(FLOW_CPUS) $(call HANDOFF_CHECK,$(HANDOFF_BAD)/views,$(HANDOFF_BAD)/readback.txt,$(HANDOFF_BAD)/work)
	grep -q '^FAIL shell_typ .*$(HANDOFF_BAD_PORT) setup [-0-9.]* vs -' $(HANDOFF_BAD)/readback.txt
	grep -q '^FAIL pins_typ .*$(HANDOFF_BAD_PIN)_renamed' $(HANDOFF_BAD)/readback.txt
	grep -q '^FAIL flat_slow .*$(HANDOFF_BAD_SLACK) setup [-0-9.]* vs [-0-9.]*' $(HANDOFF_BAD)/readback.txt
	@echo "handoff-check-bad: the check refused the broken views"

.PHONY: handoff-check handoff-check-bad
