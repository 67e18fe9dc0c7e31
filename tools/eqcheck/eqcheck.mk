# EQUIVALENCE OF THE SYNTHESIZED NETLIST AND THE RTL
EQCHECK_TOP     ?= dinslaken_svc
EQCHECK_NETLIST ?= build/flow/synth/dinslaken_svc.v
EQCHECK_STAGES  ?= $(dir $(EQCHECK_NETLIST))stages
EQCHECK_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EQCHECK_WORK    ?= build/eqcheck
EQCHECK_THREADS ?= 4

EQCHECK_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQCHECK_LIBS := $(EQCHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(EQCHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                $(EQCHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: eqcheck

# The checker refuses paths through symbolic links and inputs in its own folder, so it runs in the
# resolved work folder with every input one folder below.
eqcheck: $(EQCHECK_NETLIST)
	rm -rf $(EQCHECK_WORK)
	mkdir -p $(EQCHECK_WORK)/ref $(EQCHECK_WORK)/net
	gatesyn ref --top $(EQCHECK_TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	    --findings $(EQCHECK_WORK)/ref/findings.txt -o $(EQCHECK_WORK)/ref/ref.v $(EQCHECK_SOURCES)
	cp $(EQCHECK_NETLIST) $(EQCHECK_WORK)/net/netlist.v
	if [ -d $(EQCHECK_STAGES) ]; then cp -r $(EQCHECK_STAGES) $(EQCHECK_WORK)/stages; fi
	sed -e 's#@TOP@#$(EQCHECK_TOP)#g' \
	    -e "s#@LIBS@#$(foreach lib,$(EQCHECK_LIBS),'$(lib)',)#; s#,\]#]#" \
	    -e "s#@HINTS@#$$(if [ -d $(EQCHECK_WORK)/stages ]; then echo "'stages'"; fi)#" \
	    -e 's#@THREADS@#$(EQCHECK_THREADS)#' \
	    tools/eqcheck/dinslaken_svc.job > $(EQCHECK_WORK)/job.yaml
	cd $$(readlink -f $(EQCHECK_WORK)) && eqcheck --config job.yaml
