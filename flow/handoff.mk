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
TYP_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
HANDOFF_LIBS_slow = $(SLOW_LIBS)
HANDOFF_LIBS_typ = $(TYP_LIBS)
HANDOFF_LIBS_fast = $(FAST_LIBS)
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

$(HANDOFF)/$(TOP).gds: $(B)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(TOP).upf: constraints/$(TOP).upf
	@mkdir -p $(HANDOFF)
	cp $< $@

.PHONY: handoff
