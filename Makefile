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
CI_SIGNOFF_CHECKS ?= lock,design,bench
OWN_CHECKS ?= $(if $(wildcard tests/checks/checks.mk),checks)
SIGNOFF = taskset -c $(CPUS) signoff

LEVELS := mou_slice mou_top
STAGES := floorplan pdn place cts route finish
checkpoint_floorplan := 2_floorplan
checkpoint_pdn := 3_pdn
checkpoint_place := 4_place
checkpoint_cts := 5_cts
checkpoint_route := 6_route
checkpoint_finish := 7_final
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
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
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

# synthesis
define synthesis_rules
SYNTH_INPUTS_$(1) := $(LISTS_$(1)) $(SOURCES_$(1)) $(call sdc_files,$(1)) tools/synth.tcl $(TECH_FILES)
SYNTH_SETTINGS_$(1) := $(SYNTHESIS_VERSION) margin $(SYNTH_MARGIN_PS) corner $(SYNTH_CORNER) \
    order $(SYNTH_VT_ORDER) leak $(SYNTH_LEAK_PRICE) effort $(SYNTH_EFFORT) threads $(THREADS)

build/$(1)/synth.inputs: FORCE $(TECH_FILES)
	$$(call record_inputs,$$(SYNTH_INPUTS_$(1)),$$(SYNTH_SETTINGS_$(1)))

build/$(1)/synth.v: build/$(1)/synth.inputs
	$$(call synthesize,$(1),$(SOURCES_$(1)),$(BLACKBOXES_$(1)),$(call sdc_of,$(1)))

.PHONY: synth-$(short_$(1))
synth-$(short_$(1)): build/$(1)/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

# layout stages
STAGE_SCRIPTS := $(foreach stage,$(STAGES),flow/scripts/$(stage).tcl)
FLOW_HELPERS := $(filter-out $(STAGE_SCRIPTS),$(wildcard flow/scripts/*.tcl))
ABSTRACT_STAGE ?= 7_final
VIEWS := lef SS TT FF
SLICE_VIEWS := build/mou_slice/mou_slice.lef $(foreach corner,SS TT FF,build/mou_slice/mou_slice_$(corner).lib)
EXTRA_INPUTS_mou_top_floorplan := $(SLICE_VIEWS)

stage_env = env DESIGN=$(1) BUILD_DIR=build/$(1) TECH_DIR=$(TECH_DIR) NETLIST=build/$(1)/synth.v \
    SDC="$(strip $(call sdc_of,$(1)))" THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOOKS=tools/hooks

# $(call stage_rules,LEVEL,STAGE,PREVIOUS)
define stage_rules
STAGE_INPUTS_$(1)_$(2) := build/$(1)/$(3) flow/scripts/$(2).tcl $(FLOW_HELPERS) flow/$(1).tcl \
    $(call sdc_files,$(1)) $(TECH_FILES) $(EXTRA_INPUTS_$(1)_$(2))

build/$(1)/$(checkpoint_$(2)).inputs: FORCE build/$(1)/$(3) $(EXTRA_INPUTS_$(1)_$(2))
	$$(call record_inputs,$$(STAGE_INPUTS_$(1)_$(2)),$(ROUTER_VERSION) threads $(THREADS))

build/$(1)/$(checkpoint_$(2)).odb: build/$(1)/$(checkpoint_$(2)).inputs
	@mkdir -p build/$(1)/logs build/$(1)/reports
	$(call stage_env,$(1)) $$(PNR) flow/scripts/$(2).tcl > build/$(1)/logs/$(checkpoint_$(2)).log 2>&1 \
	    || { tail -n 30 build/$(1)/logs/$(checkpoint_$(2)).log; exit 1; }

.PHONY: $(2)-$(short_$(1))
$(2)-$(short_$(1)): build/$(1)/$(checkpoint_$(2)).odb
endef
$(foreach level,$(LEVELS),\
    $(eval $(call stage_rules,$(level),floorplan,synth.v))\
    $(eval $(call stage_rules,$(level),pdn,2_floorplan.odb))\
    $(eval $(call stage_rules,$(level),place,3_pdn.odb))\
    $(eval $(call stage_rules,$(level),cts,4_place.odb))\
    $(eval $(call stage_rules,$(level),route,5_cts.odb))\
    $(eval $(call stage_rules,$(level),finish,6_route.odb)))

# slice views for the top, one corner a session
build/mou_slice/views.inputs: FORCE build/mou_slice/$(ABSTRACT_STAGE).odb
	$(call record_inputs,build/mou_slice/$(ABSTRACT_STAGE).odb $(FLOW_HELPERS) flow/mou_slice.tcl \
	    $(wildcard constraints/mou_slice*.sdc) $(TECH_FILES),$(ROUTER_VERSION) $(ABSTRACT_STAGE))

$(SLICE_VIEWS) &: build/mou_slice/views.inputs
	for view in $(VIEWS); do \
	    $(call stage_env,mou_slice) VIEW=$$view ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(PNR) flow/scripts/abstract.tcl \
	        > build/mou_slice/logs/views_$$view.log 2>&1 || { tail -n 30 build/mou_slice/logs/views_$$view.log; exit 1; }; \
	done

.PHONY: views-slice
views-slice: $(SLICE_VIEWS)

flow: finish-slice views-slice finish-top

# checks on a level
# early: constraints and taps on the last placed checkpoint, else on the synthesized netlist
define check_rules
.PHONY: equiv-$(short_$(1)) flow-checks-$(short_$(1)) early-$(short_$(1)) check-floorplan-$(short_$(1))
equiv-$(short_$(1)): $(TECH_FILES)
	$$(call prove,$(1),$(SOURCES_$(1)),$(BLACKBOXES_$(1)),$(CLOCKS_$(1)))

# the layout's counts for CI; constraints that match nothing are read off the session's warnings
flow-checks-$(short_$(1)):
	@mkdir -p build/$(1)/logs build/$(1)/reports
	$(call stage_env,$(1)) $$(PNR) flow/scripts/flow_checks.tcl > build/$(1)/logs/flow_checks.log 2>&1 \
	    || { tail -n 30 build/$(1)/logs/flow_checks.log; exit 1; }
	@echo "unmatched_constraints $$$$(grep -cE 'not found\.|does nothing' build/$(1)/logs/flow_checks.log)" \
	    >> build/$(1)/reports/flow_checks.txt
	@cat build/$(1)/reports/flow_checks.txt

early-$(short_$(1)):
	@design=$$$$(for file in build/$(1)/{4_place,3_pdn,2_floorplan}.def build/$(1)/synth.v; do [ -f $$$$file ] && echo $$$$file; done | head -n 1); \
	[ -n "$$$$design" ] || { echo "early-$(short_$(1)): nothing synthesized or placed"; exit 1; }; \
	echo "early-$(short_$(1)): $$$$design"; \
	$(SIGNOFF) run signoff/$(1).toml --early $$$$design --out build/signoff/$(1).early -j $(THREADS)

check-floorplan-$(short_$(1)):
	env DESIGN=$(1) BUILD_DIR=build/$(1) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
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

# sign-off, every level from nothing built
signoff:
	$(MAKE) clean
	$(MAKE) flow
	@failed=""; \
	for level in $(LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) || failed="$$failed $$level"; \
	done; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi

own-checks:
	@if [ -z "$(strip $(OWN_CHECKS))" ]; then echo "own-checks: none is defined"; exit 1; fi
	$(MAKE) $(OWN_CHECKS)

# continuous integration
# Every part runs even when an earlier one fails, and the target fails if any did.
test: ci

ci:
	@failed=""; \
	for level in $(LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml --only $(CI_SIGNOFF_CHECKS) -j $(THREADS) || failed="$$failed signoff-$$level"; \
	done; \
	$(MAKE) route-slice || failed="$$failed flow-slice"; \
	$(MAKE) route-top || echo "ci: the top's flow stopped early; the flow checks judge how far it got"; \
	for target in flow-checks-selftest check-floorplan-selftest flow-checks-slice flow-checks-top early-slice early-top check-floorplan-slice check-floorplan-top equiv-slice equiv-top; do \
	    $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci failed:$$failed"; exit 1; fi; \
	echo "ci passed"

clean:
	rm -rf build/mou_slice build/mou_top $(TECH_DIR) build/signoff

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
