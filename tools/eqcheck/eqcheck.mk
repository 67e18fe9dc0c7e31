# EQUIVALENCE OF THE SYNTHESIZED NETLIST AND THE RTL
B               ?= build/flow
EQCHECK_TOP     ?= dinslaken_svc
EQCHECK_NETLIST ?= build/flow/synth/dinslaken_svc.v
# Stages of another synthesis run mislead the search, which then ends with no answer.
EQCHECK_STAGES  ?= $(dir $(EQCHECK_NETLIST))stages
# A netlist of an older commit is compared with that commit's RTL, unpacked
# with design.json into a folder of its own (EQCHECK_RTL).
EQCHECK_RTL     ?= .
EQCHECK_SOURCES ?= $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(EQCHECK_RTL))
EQCHECK_WORK    ?= build/eqcheck
EQCHECK_THREADS ?= 4
# The checks run on the checks' cores, beside the functional checks in CI. A
# sub-make of this file alone has neither, so the flow's default stands in.
EQCHECK_CPUS    ?= $(or $(CHECK_CPUS),$(FLOW_CPUS),7-14)
EQCHECK_WALL    ?= 1200

# SCAN
# A netlist with scan flops is compared in functional mode only: scan_en and
# test_mode held at 0 (the job's constants) and the scan outputs taken off both.
EQCHECK_SCAN      ?= 0
EQCHECK_SCAN_OUTS ?= scan_out

EQCHECK_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQCHECK_LIBS := $(EQCHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(EQCHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                $(EQCHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

EQCHECK_PIN  := taskset -c $(EQCHECK_CPUS)
EQCHECK_ON_SCAN = $(if $(filter 1,$(EQCHECK_SCAN)),$(1),$(2))

.PHONY: eqcheck eqcheck-bad

# $(call eqcheck_prepare,RUN_FOLDER)
# The checker refuses paths through symbolic links and inputs in its own folder, so it runs in the
# resolved run folder with every input one folder below.
define eqcheck_prepare
	@test -z "$(EQCHECK_STAGES)" -o -d "$(EQCHECK_STAGES)" || \
	  { echo "eqcheck: no stages at $(EQCHECK_STAGES); synthesize with -stages or set EQCHECK_STAGES="; exit 4; }
	rm -rf $(1)
	mkdir -p $(1)/ref $(1)/net
	$(EQCHECK_PIN) gatesyn ref --top $(EQCHECK_TOP) --threads $(EQCHECK_THREADS) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	    $(call EQCHECK_ON_SCAN,$(addprefix --remove-port ,$(EQCHECK_SCAN_OUTS))) \
	    --findings $(1)/ref/findings.txt -o $(1)/ref/ref.v $(EQCHECK_SOURCES) > $(1)/ref/ref.log 2>&1
	$(call EQCHECK_ON_SCAN,python3 tools/eqcheck/drop_ports.py --top $(EQCHECK_TOP) \
	    $(addprefix --port ,$(EQCHECK_SCAN_OUTS)) $(EQCHECK_NETLIST) $(1)/net/netlist.v,cp $(EQCHECK_NETLIST) $(1)/net/netlist.v)
	$(if $(EQCHECK_STAGES),cp -r $(EQCHECK_STAGES) $(1)/stages)
	sed -e 's#@TOP@#$(EQCHECK_TOP)#g' \
	    -e "s#@LIBS@#$(foreach lib,$(EQCHECK_LIBS),'$(lib)',)#; s#,\]#]#" \
	    -e "s#@HINTS@#$(if $(EQCHECK_STAGES),'stages')#" \
	    -e 's#@THREADS@#$(EQCHECK_THREADS)#' \
	    -e 's#@WALL@#$(EQCHECK_WALL)#' \
	    $(call EQCHECK_ON_SCAN,,-e '/^constants:/d') \
	    tools/eqcheck/dinslaken_svc.job > $(1)/job.yaml
endef

# $(call eqcheck_run,RUN_FOLDER)
eqcheck_run = cd $$(readlink -f $(1)) && $(EQCHECK_PIN) eqcheck --config job.yaml

# Only exit 0 passes; 2 (no answer) fails as well.
eqcheck: $(EQCHECK_NETLIST)
	$(call eqcheck_prepare,$(EQCHECK_WORK)/check)
	$(call eqcheck_run,$(EQCHECK_WORK)/check)

# SEEN TO FAIL
# The gate before the register of an output bit is swapped (and for or) in a copy; the
# check must then find the difference (exit 1). A fault in the reset or power logic ran
# 17 minutes into no answer (exit 2), and a refused netlist (exit 3) proves nothing.
# The first of these output bits whose register has a two-input gate before it
# that can be swapped is taken.
EQCHECK_FAULT_AT ?= $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,out_tdata[$(bit)])

eqcheck-bad: $(EQCHECK_NETLIST)
	$(call eqcheck_prepare,$(EQCHECK_WORK)/bad)
	python3 tools/eqcheck/plant_fault.py $(EQCHECK_WORK)/bad/net/netlist.v --output $(foreach bit,$(EQCHECK_FAULT_AT),'$(bit)')
	$(call eqcheck_run,$(EQCHECK_WORK)/bad); rc=$$?; echo "eqcheck-bad: exit $$rc"; test $$rc -eq 1

# LAYOUT NETLISTS
# The synthesis stages lead the checker from the RTL to the synthesized netlist
# only. The layout's repair (port buffers, resizing, rebuffering, hold delays)
# leaves their last step behind, so straight from the RTL the search ran out of
# time (exit 2) with the 361 register bits that synthesis removes as unused
# left without a partner. A layout netlist is therefore proved in two steps: the RTL against
# the synthesized netlist as above, then that netlist against the layout's,
# register by register. The layout keeps every register under its synthesized
# name, so the second step needs no hints and takes seconds.
LAYOUT_SYNTH ?= $(B)/synth/$(EQCHECK_TOP).v
LAYOUT_WALL  ?= 300

# $(call eqcheck_layout_prepare,RUN_FOLDER,NETLIST)
define eqcheck_layout_prepare
	rm -rf $(1)
	mkdir -p $(1)/ref $(1)/net
	python3 tools/eqcheck/drop_ports.py --top $(EQCHECK_TOP) $(addprefix --port ,$(EQCHECK_SCAN_OUTS)) \
	    $(LAYOUT_SYNTH) $(1)/ref/synth.v
	python3 tools/eqcheck/drop_ports.py --top $(EQCHECK_TOP) $(addprefix --port ,$(EQCHECK_SCAN_OUTS)) \
	    $(2) $(1)/net/netlist.v
	sed -e 's#@TOP@#$(EQCHECK_TOP)#g' \
	    -e "s#@LIBS@#$(foreach lib,$(EQCHECK_LIBS),'$(lib)',)#; s#,\]#]#" \
	    -e 's#@THREADS@#$(EQCHECK_THREADS)#' \
	    -e 's#@WALL@#$(LAYOUT_WALL)#' \
	    tools/eqcheck/dinslaken_svc_layout.job > $(1)/job.yaml
endef

# $(call eqcheck_layout,WORK_FOLDER,NETLIST)
# Each step must end in exit 0, and make stops at the first that does not.
define eqcheck_layout
	@test -f $(2) || { echo "eqcheck: no netlist $(2)"; exit 4; }
	$(MAKE) -f tools/eqcheck/eqcheck.mk eqcheck EQCHECK_NETLIST=$(LAYOUT_SYNTH) EQCHECK_SCAN=1 \
	  EQCHECK_WALL=$(LAYOUT_WALL) EQCHECK_WORK=$(1)
	$(call eqcheck_layout_prepare,$(1)/layout,$(2))
	$(call eqcheck_run,$(1)/layout)
endef

# PLACED NETLIST
PLACED_DB      ?= $(B)/9_placed.odb
PLACED_NETLIST ?= $(EQCHECK_WORK)/placed/netlist.v

eqcheck-placed: $(PLACED_DB)
	mkdir -p $(dir $(PLACED_NETLIST))
	PLACED_DB=$(PLACED_DB) PLACED_NETLIST=$(PLACED_NETLIST) $(EQCHECK_PIN) laypnr -no_init -exit tools/eqcheck/write_placed.tcl > $(dir $(PLACED_NETLIST))write.log 2>&1
	$(call eqcheck_layout,$(EQCHECK_WORK)/placed-check,$(PLACED_NETLIST))

.PHONY: eqcheck-placed

# FINAL NETLIST
FINAL_NETLIST ?= $(B)/final.v

eqcheck-final:
	$(call eqcheck_layout,$(EQCHECK_WORK)/final,$(FINAL_NETLIST))

# The same fault as eqcheck-bad, planted in a copy of the final netlist behind
# its port buffer, must make the second step fail (exit 1).
eqcheck-final-bad:
	@test -f $(FINAL_NETLIST) || { echo "eqcheck: no netlist $(FINAL_NETLIST)"; exit 4; }
	$(call eqcheck_layout_prepare,$(EQCHECK_WORK)/final-bad,$(FINAL_NETLIST))
	python3 tools/eqcheck/plant_fault.py $(EQCHECK_WORK)/final-bad/net/netlist.v --output $(foreach bit,$(EQCHECK_FAULT_AT),'$(bit)')
	$(call eqcheck_run,$(EQCHECK_WORK)/final-bad); rc=$$?; echo "eqcheck-final-bad: exit $$rc"; test $$rc -eq 1

.PHONY: eqcheck-final eqcheck-final-bad

# NEUTRAL NAMES
# The rest of the project calls these steps by what they check.
equivalence: eqcheck
equivalence-bad: eqcheck-bad
equivalence-placed: eqcheck-placed
equivalence-final: eqcheck-final
equivalence-final-bad: eqcheck-final-bad

.PHONY: equivalence equivalence-bad equivalence-placed equivalence-final equivalence-final-bad
