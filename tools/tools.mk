PIN = taskset -c $(CPUS)

SYNTHESIS = $(PIN) gatesyn
ROUTER = $(PIN) laypnr -exit -no_init -no_splash -threads $(THREADS)
SIMULATOR = $(PIN) poppy
EQUIVALENCE = $(PIN) eqcheck

SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -n 1)
ROUTER_VERSION := $(shell laypnr -version 2>/dev/null | head -n 1)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null | head -n 1)

# stage scripts run in the router as: $(PNR) script
PNR = $(ROUTER)

SIGNOFF_SDC_DIR = /opt/signoff

# synthesis of one level
# $(call synthesize,LEVEL,SOURCES,BLACKBOXES,SDC)
# A note FLOW-042 means that one path missed the clock by over 15% and the whole clock was relaxed,
# so the netlist is not built for the period. The run then fails unless SYNTH_FAR_MISS is keep.
define synthesize
	@mkdir -p $(BUILD_$(1))/logs $(BUILD_$(1))/reports
	rm -rf $(BUILD_$(1))/stages
	env DESIGN=$(1) BUILD_DIR=$(BUILD_$(1)) TECH_DIR=$(TECH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    THREADS=$(THREADS) RTL_DEFINES="$(RTL_DEFINES)" SDC="$(strip $(4))" SDC_READ_DIR=$(SIGNOFF_SDC_DIR) RTL_FILES="$(2)" BLACKBOXES="$(3)" \
	    MACROS="$(MACROS)" SYNTH_CORNER=$(SYNTH_CORNER) SYNTH_VT_ORDER="$(SYNTH_VT_ORDER)" \
	    SYNTH_MARGIN_PS=$(SYNTH_MARGIN_PS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(SYNTHESIS) tools/synth.tcl > $(BUILD_$(1))/logs/synth.log 2>&1 \
	    || { tail -n 20 $(BUILD_$(1))/logs/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|FLOW-046' $(BUILD_$(1))/logs/synth.log | tee $(BUILD_$(1))/reports/synth_notes.txt
	@if grep -q 'FLOW-042' $(BUILD_$(1))/logs/synth.log && [ "$(SYNTH_FAR_MISS)" != keep ]; then \
	    echo "synthesis of $(1): the clock was relaxed (FLOW-042); mend the path in reports/synth_estimate.txt"; \
	    exit 1; fi
endef

# equivalence of the last netlist of the flow with the RTL
# $(call prove,LEVEL,SOURCES,BLACKBOXES,CLOCKS)
# eqcheck refuses inputs reached through a symbolic link and inputs in its own folder, so it runs
# in the real build folder with its inputs one folder below.
define prove
	@mkdir -p $(BUILD_$(1))/logs
	@work=$$(realpath -m $(BUILD_$(1)))/eqcheck; rm -rf $$work; mkdir -p $$work/in; \
	netlist=$(BUILD_$(1))/synth.v; \
	for stage in 8_eco 7_final 6_route 5_cts 4_place 3_pdn 2_floorplan; do \
	    if [ -f $(BUILD_$(1))/$$stage.odb ]; then netlist=$$work/in/$$stage.v; checkpoint=$(BUILD_$(1))/$$stage.odb; break; fi; \
	done; \
	if [ -n "$$checkpoint" ]; then \
	    env CHECKPOINT=$$checkpoint OUTPUT=$$netlist $(ROUTER) tools/eqcheck_netlist.tcl > $(BUILD_$(1))/logs/eqcheck_netlist.log 2>&1 \
	        || { tail -n 20 $(BUILD_$(1))/logs/eqcheck_netlist.log; exit 1; }; \
	fi; \
	[ -f $$netlist ] || { echo "equiv-$(1): no netlist"; exit 1; }; \
	echo "equiv-$(1): $$netlist against the RTL"; \
	libraries="$$(realpath $(TECH_DIR)/lib/$(SYNTH_CORNER)/*.lib)"; \
	$(SYNTHESIS) ref --top $(1) $$(for lib in $$libraries; do echo --lib $$lib; done) \
	    $(foreach box,$(3),--blackbox $(box)) $(foreach define,$(RTL_DEFINES),-D $(define)) --remove-port scan_out \
	    --findings $$work/in/findings.txt -o $$work/in/reference.v $(2) > $(BUILD_$(1))/logs/eqcheck_reference.log 2>&1 \
	    || { tail -n 20 $(BUILD_$(1))/logs/eqcheck_reference.log; exit 1; }; \
	if [ -d $(BUILD_$(1))/stages ]; then cp -r $(BUILD_$(1))/stages $$work/in/stages; fi; \
	tclsh tools/eqcheck_job.tcl $(1) $$netlist $$work "$(4)" "$$libraries" $(THREADS); \
	cd $$work && $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -h 'Verdict' eqcheck.out | tail -n 1; \
	exit $$status
endef
