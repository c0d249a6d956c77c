SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 8
CPUS ?= 0-7
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TECH_DIR := build/tech
MACROS := fakeregfile_64x64

include tools/tools.mk

# synthesis defaults
# The clock target is the period less SYNTH_MARGIN_PS: 60 ps holds the scan flip-flops' larger
# setup and clock-to-output, and what placement's real wires and legalization take from the
# estimate, so that placement starts with positive slack (flow set-up manual, Synthesis margin).
SYNTH_MARGIN_PS ?= 60
SYNTH_CORNER ?= SS
SYNTH_VT_ORDER ?= LVT RVT SLVT
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_EFFORT ?= high
SYNTH_FAR_MISS ?= fail

LAYER_RC_SOURCE ?= $(firstword $(wildcard flow/tech/layer_rc_fit.tcl) platform)
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants
OWN_CHECKS ?= $(if $(wildcard tests/checks/checks.mk),checks)
SIGNOFF = taskset -c $(CPUS) signoff
# sign-off's own parallel jobs; the layout's THREADS stay fixed so that its results repeat
SIGNOFF_JOBS ?= $(THREADS)

LEVELS := mou_slice mou_top

# configuration
# OT_ENTRIES sets the ordering table's size through a define that the RTL package reads. The base
# size builds in build/LEVEL with signoff/LEVEL.toml; any other size builds in build/LEVELNN, reads
# flow/LEVELNN.tcl after flow/LEVEL.tcl where that exists, and is judged by signoff/LEVELNN.toml.
BASE_ENTRIES := 24
OT_ENTRIES ?= $(BASE_ENTRIES)
CONFIG := $(if $(filter $(BASE_ENTRIES),$(OT_ENTRIES)),,$(OT_ENTRIES))
RTL_DEFINES := $(if $(CONFIG),MOU_OT_ENTRIES=$(OT_ENTRIES))
$(foreach level,$(LEVELS),$(eval BUILD_$(level) := build/$(level)$(CONFIG)))
$(foreach level,$(LEVELS),$(eval NAME_$(level) := $(level)$(CONFIG)))
flow_configs = flow/$(1).tcl $(if $(CONFIG),$(wildcard flow/$(1)$(CONFIG).tcl))
STAGES := floorplan pdn place cts route finish
checkpoint_floorplan := 2_floorplan
checkpoint_pdn := 3_pdn
checkpoint_place := 4_place
checkpoint_cts := 5_cts
checkpoint_route := 6_route
checkpoint_finish := 7_final
checkpoint_eco := 8_eco
short_mou_slice := slice
short_mou_top := top

# sources
list_files = $(shell grep -v -e '^\s*$$' -e '^\s*//' $(1) 2>/dev/null)
SLICE_SOURCES := $(call list_files,rtl/slice.f)
SOURCES_mou_slice := $(SLICE_SOURCES)
SOURCES_mou_top := $(filter %/mou_pkg.sv,$(SLICE_SOURCES)) $(call list_files,rtl/top.f) \
    $(filter %/mou_slice.sv,$(SLICE_SOURCES))
LISTS_mou_slice := rtl/slice.f
LISTS_mou_top := rtl/slice.f rtl/top.f
BLACKBOXES_mou_top := mou_slice
CLOCKS_mou_slice := clk_core
CLOCKS_mou_top := clk_core clk_fab

# constraints
# the level's functional SDC, or its base file
# The top's flow also reads the functional mode's case analysis, so that the test bypass of the
# reset synchronizers and the scan enable are not timed as live paths; sign-off reads the same file.
FLOW_SDC_mou_top := constraints/func_mode.sdc
sdc_of = $(firstword $(wildcard constraints/$(1)_func.sdc constraints/$(1).sdc)) $(FLOW_SDC_$(1))
sdc_files = $(sort $(call sdc_of,$(1)) $(wildcard constraints/$(1).sdc))

# content hashes
# A stage's inputs are hashed into a file beside its checkpoint, which is rewritten only when a
# hash differs. Make then compares dates of these files alone, so a touched input with the same
# content redoes nothing.
# The scratch file carries the shell's process number, since both configurations' builds check
# the shared technology set-up at the same time in CI.
define record_inputs
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1) && echo '$(2)'; } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@: inputs changed"; fi
endef

.PHONY: all tech flow model bench early check-floorplan signoff own-checks test ci clean FORCE
all: flow

# technology set-up
TECH_FILES := $(TECH_DIR)/lib/manifest.txt $(TECH_DIR)/dont_use.txt $(TECH_DIR)/synth_dont_use.txt \
    $(TECH_DIR)/clock_cells.txt $(TECH_DIR)/layer_rc.tcl

tech: $(TECH_FILES)

$(TECH_DIR)/lib.inputs: FORCE
	$(call record_inputs,flow/tech/libraries.tcl $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/lib/NLDM/*)

$(TECH_DIR)/lib/manifest.txt: $(TECH_DIR)/lib.inputs
	tclsh flow/tech/libraries.tcl $(PLATFORM_DIR) $(TECH_DIR)
	cd $(TECH_DIR)/lib && sha256sum */*.lib > manifest.txt

$(TECH_DIR)/cells.inputs: FORCE $(TECH_DIR)/lib/manifest.txt
	$(call record_inputs,flow/tech/cell_lists.tcl $(TECH_DIR)/lib/manifest.txt)

$(TECH_DIR)/dont_use.txt $(TECH_DIR)/synth_dont_use.txt $(TECH_DIR)/clock_cells.txt &: $(TECH_DIR)/cells.inputs
	tclsh flow/tech/cell_lists.tcl $(TECH_DIR) SS

RC_INPUTS := flow/tech/layer_rc.tcl $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
    $(wildcard $(PLATFORM_DIR)/lef/*_tech_*.lef) $(filter-out platform,$(LAYER_RC_SOURCE))

$(TECH_DIR)/rc.inputs: FORCE
	$(call record_inputs,$(RC_INPUTS),source $(LAYER_RC_SOURCE))

$(TECH_DIR)/layer_rc.tcl: $(TECH_DIR)/rc.inputs
	tclsh flow/tech/layer_rc.tcl $(PLATFORM_DIR) $(TECH_DIR) $(LAYER_RC_SOURCE)

# layer-RC fit
# The fit is taken on the routed slice and committed as flow/tech/layer_rc_fit.tcl, which the
# technology set-up then prefers to the platform's figures. Every stage is redone after a new fit.
FIT_DEF ?= $(BUILD_mou_slice)/8_eco.def
FIT_LEFS ?= $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

.PHONY: fit-layer-rc
fit-layer-rc:
	@[ -f $(FIT_DEF) ] || { echo "fit-layer-rc: no routed slice $(FIT_DEF)"; exit 1; }
	@mkdir -p build/fit
	env PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) DEF=$(FIT_DEF) LEFS="$(FIT_LEFS)" OUTPUT=build/fit/layer_rc.tcl \
	    $(PIN) openroad -no_init -no_splash -threads $(THREADS) -exit flow/tech/fit_layer_rc.tcl > build/fit/fit.log 2>&1 \
	    || { tail -n 5 build/fit/fit.log; exit 1; }
	{ echo "# per-layer wire resistance (kOhm/um) and capacitance (fF/um) fitted to extraction of $(FIT_DEF)"; \
	  echo "# generated by flow/tech/fit_layer_rc.tcl through make fit-layer-rc; do not edit"; \
	  cat build/fit/layer_rc.tcl; } > flow/tech/layer_rc_fit.tcl
	@cat flow/tech/layer_rc_fit.tcl

# The layers above the slice (M6, M7) are fitted on the routed top and added to the slice's fit,
# whose rows for the other layers are kept.
FIT_TOP_DEF ?= $(BUILD_mou_top)/8_eco.def
FIT_TOP_LAYERS ?= M6 M7

.PHONY: fit-layer-rc-top
fit-layer-rc-top:
	@[ -f $(FIT_TOP_DEF) ] || { echo "fit-layer-rc-top: no routed top $(FIT_TOP_DEF)"; exit 1; }
	@[ -f $(BUILD_mou_slice)/mou_slice.lef ] || { echo "fit-layer-rc-top: no abstract of the slice"; exit 1; }
	@[ -f flow/tech/layer_rc_fit.tcl ] || { echo "fit-layer-rc-top: fit the slice first (make fit-layer-rc)"; exit 1; }
	@mkdir -p build/fit
	env PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) DEF=$(FIT_TOP_DEF) \
	    LEFS="$(FIT_LEFS) $(BUILD_mou_slice)/mou_slice.lef" LAYERS="$(FIT_TOP_LAYERS)" BASE=flow/tech/layer_rc_fit.tcl \
	    OUTPUT=build/fit/layer_rc_top.tcl \
	    $(PIN) openroad -no_init -no_splash -threads $(THREADS) -exit flow/tech/fit_layer_rc.tcl > build/fit/fit_top.log 2>&1 \
	    || { tail -n 5 build/fit/fit_top.log; exit 1; }
	{ grep '^# per-layer' flow/tech/layer_rc_fit.tcl | head -n 1; \
	  echo "# $(FIT_TOP_LAYERS) fitted to extraction of $(FIT_TOP_DEF)"; \
	  echo "# generated by flow/tech/fit_layer_rc.tcl through make fit-layer-rc and make fit-layer-rc-top; do not edit"; \
	  cat build/fit/layer_rc_top.tcl; } > build/fit/layer_rc_fit.tcl
	mv build/fit/layer_rc_fit.tcl flow/tech/layer_rc_fit.tcl
	@cat flow/tech/layer_rc_fit.tcl

# synthesis
define synthesis_rules
SYNTH_INPUTS_$(1) := $(LISTS_$(1)) $(SOURCES_$(1)) $(call sdc_files,$(1)) tools/synth.tcl $(TECH_FILES)
SYNTH_SETTINGS_$(1) := $(SYNTHESIS_VERSION) margin $(SYNTH_MARGIN_PS) corner $(SYNTH_CORNER) \
    order $(SYNTH_VT_ORDER) leak $(SYNTH_LEAK_PRICE) effort $(SYNTH_EFFORT) threads $(THREADS) \
    $(if $(RTL_DEFINES),defines $(RTL_DEFINES))

$(BUILD_$(1))/synth.inputs: FORCE $(TECH_FILES)
	$$(call record_inputs,$$(SYNTH_INPUTS_$(1)),$$(SYNTH_SETTINGS_$(1)))

$(BUILD_$(1))/synth.v: $(BUILD_$(1))/synth.inputs
	$$(call synthesize,$(1),$(SOURCES_$(1)),$(BLACKBOXES_$(1)),$(call sdc_of,$(1)))

.PHONY: synth-$(short_$(1))
synth-$(short_$(1)): $(BUILD_$(1))/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

# layout stages
STAGE_SCRIPTS := $(foreach stage,$(STAGES) eco,flow/scripts/$(stage).tcl)
FLOW_HELPERS := $(filter-out $(STAGE_SCRIPTS) flow/scripts/handoff%.tcl flow/scripts/picture_floorplan.tcl flow/scripts/power_estimate.tcl,$(wildcard flow/scripts/*.tcl))
FLOW_HOOK_FILES := $(wildcard tools/hooks/*.tcl)
ABSTRACT_STAGE ?= 8_eco
VIEWS := lef SS TT FF
SLICE_VIEWS := $(BUILD_mou_slice)/mou_slice.lef $(foreach corner,SS TT FF,$(BUILD_mou_slice)/mou_slice_$(corner).lib)
# The top's stages that time the design read the slice's views, so each is redone when they change.
EXTRA_INPUTS_mou_top_floorplan := $(SLICE_VIEWS)
EXTRA_INPUTS_mou_top_place := $(SLICE_VIEWS)
EXTRA_INPUTS_mou_top_cts := $(SLICE_VIEWS)
EXTRA_INPUTS_mou_top_route := $(SLICE_VIEWS)
EXTRA_INPUTS_mou_slice_finish := flow/scripts/gds.py
EXTRA_INPUTS_mou_top_finish := flow/scripts/gds.py $(BUILD_mou_slice)/eco.gds $(SLICE_VIEWS)
EXTRA_INPUTS_mou_slice_eco := flow/scripts/gds.py
EXTRA_INPUTS_mou_top_eco := flow/scripts/gds.py $(BUILD_mou_slice)/eco.gds $(SLICE_VIEWS)

stage_env = env DESIGN=$(1) BUILD_DIR=$(BUILD_$(1)) TECH_DIR=$(TECH_DIR) NETLIST=$(BUILD_$(1))/synth.v \
    SDC="$(strip $(call sdc_of,$(1)))" THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOOKS=tools/hooks \
    FLOW_CONFIGS="$(call flow_configs,$(1))"

# $(call stage_rules,LEVEL,STAGE,PREVIOUS)
define stage_rules
STAGE_INPUTS_$(1)_$(2) := $(BUILD_$(1))/$(3) flow/scripts/$(2).tcl $(FLOW_HELPERS) $(FLOW_HOOK_FILES) $(call flow_configs,$(1)) \
    $(call sdc_files,$(1)) $(TECH_FILES) $(EXTRA_INPUTS_$(1)_$(2))

$(BUILD_$(1))/$(checkpoint_$(2)).inputs: FORCE $(BUILD_$(1))/$(3) $(EXTRA_INPUTS_$(1)_$(2))
	$$(call record_inputs,$$(STAGE_INPUTS_$(1)_$(2)),$(ROUTER_VERSION) threads $(THREADS))

$(BUILD_$(1))/$(checkpoint_$(2)).odb: $(BUILD_$(1))/$(checkpoint_$(2)).inputs
	@mkdir -p $(BUILD_$(1))/logs $(BUILD_$(1))/reports
	$(call stage_env,$(1)) $$(PNR) flow/scripts/$(2).tcl > $(BUILD_$(1))/logs/$(checkpoint_$(2)).log 2>&1 \
	    || { tail -n 30 $(BUILD_$(1))/logs/$(checkpoint_$(2)).log; exit 1; }

.PHONY: $(2)-$(short_$(1))
$(2)-$(short_$(1)): $(BUILD_$(1))/$(checkpoint_$(2)).odb
endef
$(foreach level,$(LEVELS),\
    $(eval $(call stage_rules,$(level),floorplan,synth.v))\
    $(eval $(call stage_rules,$(level),pdn,2_floorplan.odb))\
    $(eval $(call stage_rules,$(level),place,3_pdn.odb))\
    $(eval $(call stage_rules,$(level),cts,4_place.odb))\
    $(eval $(call stage_rules,$(level),route,5_cts.odb))\
    $(eval $(call stage_rules,$(level),finish,6_route.odb))\
    $(eval $(call stage_rules,$(level),eco,7_final.odb)))

# slice views for the top, one corner a session
$(BUILD_mou_slice)/views.inputs: FORCE $(BUILD_mou_slice)/$(ABSTRACT_STAGE).odb
	$(call record_inputs,$(BUILD_mou_slice)/$(ABSTRACT_STAGE).odb $(FLOW_HELPERS) $(call flow_configs,mou_slice) \
	    $(wildcard constraints/mou_slice*.sdc) $(TECH_FILES),$(ROUTER_VERSION) $(ABSTRACT_STAGE))

$(SLICE_VIEWS) &: $(BUILD_mou_slice)/views.inputs
	for view in $(VIEWS); do \
	    $(call stage_env,mou_slice) VIEW=$$view ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(PNR) flow/scripts/abstract.tcl \
	        > $(BUILD_mou_slice)/logs/views_$$view.log 2>&1 || { tail -n 30 $(BUILD_mou_slice)/logs/views_$$view.log; exit 1; }; \
	done

.PHONY: views-slice
views-slice: $(SLICE_VIEWS)

# The ECO stage also writes the slice's GDS, which the top's last stages merge. Named as a target,
# it is looked for again once that stage has run, rather than taken from make's record of the
# folder at start-up, where a build from nothing does not yet have it.
$(BUILD_mou_slice)/eco.gds: $(BUILD_mou_slice)/8_eco.odb
	@[ -s $@ ] || { echo "$@: the ECO stage wrote no GDS"; exit 1; }

# Each level takes its last hold and slew repairs in the ECO stage, which sign-off reads. The
# slice's views and layout come from its ECO database, so the top sees what the slice signs off.
flow: eco-slice views-slice eco-top

# power and drop before routing
# Sign-off reads power and drop only on a routed layout. This reads a placed or clock-tree
# checkpoint with the placement estimate of its wires and the activity of a sign-off run's
# workload on the same netlist (its activity/activity.tcl), and solves the level's grid from its
# feed points. The top's grid is left to check-ir-blocks, which needs the instance powers written here.
POWER_STAGE ?= 5_cts
POWER_ACTIVITY_mou_slice ?= build/signoff/$(NAME_mou_slice)/activity/activity.tcl
POWER_ACTIVITY_mou_top ?= build/signoff/$(NAME_mou_top)/activity/activity.tcl
POWER_MEMORY_MW ?= 3.0
POWER_SOURCE_UM ?= 0.312
POWER_FEEDS_mou_slice = $(BUILD_mou_slice)/feed_points.toml
POWER_FEEDS_mou_top =

define power_rules
.PHONY: power-estimate-$(short_$(1))
power-estimate-$(short_$(1)):
	@mkdir -p $(BUILD_$(1))/logs
	$(call stage_env,$(1)) POWER_STAGE=$$(POWER_STAGE) POWER_ACTIVITY=$$(POWER_ACTIVITY_$(1)) POWER_MEMORY_MW=$$(POWER_MEMORY_MW) \
	    POWER_FEEDS="$$(POWER_FEEDS_$(1))" POWER_VOLTS=0.7 POWER_SOURCE_UM=$$(POWER_SOURCE_UM) \
	    $$(PNR) flow/scripts/power_estimate.tcl > $(BUILD_$(1))/logs/power_estimate_$$(POWER_STAGE).log 2>&1 \
	    || { tail -n 20 $(BUILD_$(1))/logs/power_estimate_$$(POWER_STAGE).log; exit 1; }
	@grep -A12 '^Group' $(BUILD_$(1))/reports/power_$$(POWER_STAGE).rpt
	@cat $(BUILD_$(1))/reports/power_estimate_$$(POWER_STAGE).txt 2>/dev/null || true
endef
$(foreach level,$(LEVELS),$(eval $(call power_rules,$(level))))

# checks on a level
# early: constraints and taps on the last placed checkpoint, else on the synthesized netlist
define check_rules
.PHONY: equiv-$(short_$(1)) flow-checks-$(short_$(1)) early-$(short_$(1)) check-floorplan-$(short_$(1))
equiv-$(short_$(1)): $(TECH_FILES)
	$$(call prove,$(1),$(SOURCES_$(1)),$(BLACKBOXES_$(1)),$(CLOCKS_$(1)))

# the layout's counts for CI; constraints that match nothing are read off the session's warnings
flow-checks-$(short_$(1)):
	@mkdir -p $(BUILD_$(1))/logs $(BUILD_$(1))/reports
	$(call stage_env,$(1)) $$(PNR) flow/scripts/flow_checks.tcl > $(BUILD_$(1))/logs/flow_checks.log 2>&1 \
	    || { tail -n 30 $(BUILD_$(1))/logs/flow_checks.log; exit 1; }
	@echo "unmatched_constraints $$$$(grep -cE 'not found\.|does nothing' $(BUILD_$(1))/logs/flow_checks.log)" \
	    >> $(BUILD_$(1))/reports/flow_checks.txt
	@cat $(BUILD_$(1))/reports/flow_checks.txt

early-$(short_$(1)):
	@design=$$$$(for file in $(BUILD_$(1))/{4_place,3_pdn,2_floorplan}.def $(BUILD_$(1))/synth.v; do [ -f $$$$file ] && echo $$$$file; done | head -n 1); \
	[ -n "$$$$design" ] || { echo "early-$(short_$(1)): nothing synthesized or placed"; exit 1; }; \
	echo "early-$(short_$(1)): $$$$design"; \
	$(SIGNOFF) run signoff/$(NAME_$(1)).toml --early $$$$design --out build/signoff/$(NAME_$(1)).early -j $(THREADS)

check-floorplan-$(short_$(1)):
	env DESIGN=$(1) BUILD_DIR=$(BUILD_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	    FLOW_CONFIGS="$(call flow_configs,$(1))" CONFIG_NAME=$(NAME_$(1)) \
	    openroad -no_init -no_splash -exit tests/check_floorplan.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

early: early-slice early-top
check-floorplan: check-floorplan-slice check-floorplan-top

# models and testbench
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model: model/model.mk is missing"; exit 1
endif

bench:
	@if [ -f tb/tb.mk ]; then $(MAKE) -f tb/tb.mk; else echo "bench: tb/tb.mk is missing"; exit 1; fi

# the project's own checks
-include tests/checks/checks.mk

# port events of two RTL versions on the testbench's runs
-include tests/compare/compare.mk

# sign-off, every level from nothing built
signoff:
	$(MAKE) clean
	$(MAKE) flow
	@failed=""; \
	for level in $(LEVELS); do \
	    $(SIGNOFF) run signoff/$$level$(CONFIG).toml -j $(SIGNOFF_JOBS) || failed="$$failed $$level"; \
	done; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi

own-checks:
	@if [ -z "$(strip $(OWN_CHECKS))" ]; then echo "own-checks: none is defined"; exit 1; fi
	$(MAKE) $(OWN_CHECKS)

# continuous integration
# Sign-off's checks of each level run beside the flow, each on cores of its own, so that the
# mutant runs do not wait for the layout. Every part runs even when an earlier one fails.
CI_FLOW_CPUS ?= 0-7
CI_FLOW_THREADS ?= 8
CI_SIGNOFF_CPUS_mou_slice ?= 8-10
CI_SIGNOFF_CPUS_mou_top ?= 11-14
CI_SIGNOFF_JOBS_mou_slice ?= 3
CI_SIGNOFF_JOBS_mou_top ?= 4
CI_SELFTESTS := $(if $(CONFIG),,flow-checks-selftest check-floorplan-selftest)
CI_CHECKS := $(CI_SELFTESTS) flow-checks-slice flow-checks-top early-slice early-top \
    check-floorplan-slice check-floorplan-top equiv-slice equiv-top
CI_DIR := build/ci$(CONFIG)
ci_flow = $(MAKE) CPUS=$(CI_FLOW_CPUS) THREADS=$(CI_FLOW_THREADS)

test: ci

ci:
	@mkdir -p $(CI_DIR); failed=""; start=$$(date +%s); \
	$(foreach level,$(LEVELS),taskset -c $(CI_SIGNOFF_CPUS_$(level)) signoff run signoff/$(NAME_$(level)).toml \
	    --only $(CI_SIGNOFF_CHECKS) -j $(CI_SIGNOFF_JOBS_$(level)) > $(CI_DIR)/signoff_$(level).log 2>&1 & \
	    pid_$(short_$(level))=$$!;) \
	$(ci_flow) eco-slice views-slice || failed="$$failed flow-slice"; \
	$(ci_flow) eco-top || echo "ci: the top's flow stopped early; the flow checks judge how far it got"; \
	for target in $(CI_CHECKS); do \
	    $(ci_flow) $$target || failed="$$failed $$target"; \
	done; \
	echo "ci: flow and checks took $$(( $$(date +%s) - start )) s"; \
	$(foreach level,$(LEVELS),wait $$pid_$(short_$(level)) || failed="$$failed signoff-$(level)"; \
	    echo "=== sign-off checks of $(NAME_$(level))"; grep -E '^(PASS|FAIL|N/A|SIGNOFF|checks)' $(CI_DIR)/signoff_$(level).log \
	    || tail -n 30 $(CI_DIR)/signoff_$(level).log;) \
	echo "ci: $$(( $$(date +%s) - start )) s in all"; \
	if [ -n "$$failed" ]; then echo "ci failed:$$failed"; exit 1; fi; \
	echo "ci passed"

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD_$(level)) build/signoff/$(NAME_$(level)) build/signoff/$(NAME_$(level)).early) \
	    $(TECH_DIR) build/handoff$(CONFIG)

FORCE:

# the flow checks must refuse negative slack that signoff/pending does not list
.PHONY: flow-checks-selftest
flow-checks-selftest:
	@if FLOW_CHECKS_FILE=tests/cases/flow_checks_unlisted_slack.txt .ci/flow_checks selftest_level; then \
	    echo "flow-checks-selftest: FAIL, negative slack passed"; exit 1; \
	else echo "flow-checks-selftest: PASS, negative slack refused"; fi

# the floorplan check must fail on a slice whose west memory column faces the wrong way
.PHONY: check-floorplan-selftest
check-floorplan-selftest:
	@if env DESIGN=mou_slice BUILD_DIR=build/mou_slice PLATFORM_DIR=$(PLATFORM_DIR) \
	    CHECK_DEF=tests/cases/floorplan_mirrored_column.def CHECK_FLOORPLAN_DEF=tests/cases/floorplan_mirrored_column.def \
	    openroad -no_init -no_splash -exit tests/check_floorplan.tcl > build/check_floorplan_selftest.log 2>&1; then \
	    echo "check-floorplan-selftest: FAIL, the mirrored column passed"; exit 1; \
	elif grep -q 'memory orientation\|orientation' build/check_floorplan_selftest.log \
	    && grep -q '^check_floorplan mou_slice: [0-9]* failed' build/check_floorplan_selftest.log; then \
	    echo "check-floorplan-selftest: PASS, the mirrored column was refused"; \
	else echo "check-floorplan-selftest: FAIL, the check did not run to its verdict"; exit 1; fi

# hand-off views and floorplan pictures
include flow/handoff.mk
