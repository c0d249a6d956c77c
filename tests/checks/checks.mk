CHECKS := check-slvt check-flat-timing check-layer-rc check-correlation check-xprop check-scan check-ir-blocks
CHECK_SELFTESTS := $(addsuffix -selftest,$(CHECKS))
# Each configuration's checks read its own build and sign-off folders and write to their own.
CHECK_DIR := build/checks$(CONFIG)

.PHONY: checks check-selftests $(CHECKS) $(CHECK_SELFTESTS)

# every check runs, and the target fails if any did
checks:
	@failed=""; for target in $(CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

check-selftests:
	@failed=""; for target in $(CHECK_SELFTESTS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "check self-tests failed:$$failed"; exit 1; fi

# A self-test runs a check on its bad case. The check must give its verdict FAIL with a figure and
# exit 1; a check that could not run exits 2, which is no catch.
# $(call expect_fail,NAME,COMMAND)
define expect_fail
	@mkdir -p $(CHECK_DIR)
	@$(2) > $(CHECK_DIR)/$(1)-selftest.out 2>&1; status=$$?; cat $(CHECK_DIR)/$(1)-selftest.out; \
	if [ $$status -eq 1 ] && grep -q '^check-$(1): FAIL [^(]' $(CHECK_DIR)/$(1)-selftest.out; then \
	    echo "check-$(1)-selftest: PASS (the bad case fails)"; \
	else echo "check-$(1)-selftest: FAIL (exit $$status, where a FAIL verdict with exit 1 was expected)"; exit 1; fi
endef

# $(call expect_pass,NAME,COMMAND)
define expect_pass
	@mkdir -p $(CHECK_DIR)
	@$(2) > $(CHECK_DIR)/$(1)-selftest-clean.out 2>&1 || { cat $(CHECK_DIR)/$(1)-selftest-clean.out; \
	    echo "check-$(1)-selftest: FAIL (the clean case fails)"; exit 1; }; \
	cat $(CHECK_DIR)/$(1)-selftest-clean.out
endef

# Vt mix
# The specification's share counts the cells of the whole unit, each slice copy included.
SLVT_LIMIT_PCT ?= 32
SLVT_NETLISTS ?= $(BUILD_mou_slice)/8_eco.def $(BUILD_mou_top)/8_eco.def

check-slvt:
	@tclsh tests/checks/slvt_share.tcl $(SLVT_LIMIT_PCT) $(PLATFORM_DIR)/lef $(SLVT_NETLISTS)

check-slvt-selftest:
	$(call expect_fail,slvt,tclsh tests/checks/slvt_share.tcl $(SLVT_LIMIT_PCT) $(PLATFORM_DIR)/lef tests/cases/checks_slvt_over.def)

# flat timing
# Both levels' final netlists and parasitics come from the sign-off runs. Each mode and corner is
# timed in a session of its own, because with several corners loaded one session reads each
# parasitics file into one corner only. The router's timer links the netlists without abstracts;
# sta serves as well but ran out of 32 GB on six full slices.
FLAT_TOP_DIR ?= build/signoff/$(NAME_mou_top)
FLAT_SLICE_DIR ?= build/signoff/$(NAME_mou_slice)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/layout/final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_DIR)/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_DIR)/parasitics/{corner}.spef
FLAT_SLICE_SPEF ?= $(FLAT_SLICE_DIR)/parasitics/{corner}.spef
FLAT_LIBERTY ?= $(TECH_DIR)/lib/{corner}/*.lib
FLAT_MODES ?= func=constraints/func_mode.sdc,constraints/mou_top_func.sdc shift=constraints/shift_mode.sdc,constraints/mou_top_func.sdc
FLAT_CORNERS ?= SS FF
# the register file has a typical view only
FLAT_DERATE ?= fakeregfile_64x64 0.10
FLAT_TIMER ?= $(ROUTER)

flat_timing = tclsh tests/checks/flat_timing.tcl -timer "$(FLAT_TIMER)" -top $(1) -block $(2) \
    -top_netlist $(3) -block_netlist $(4) -top_spef "$(5)" -block_spef "$(6)" -liberty "$(FLAT_LIBERTY)" \
    -modes "$(7)" -corners "$(FLAT_CORNERS)" -derate "$(FLAT_DERATE)" -out $(8)

check-flat-timing:
	@$(call flat_timing,mou_top,mou_slice,$(FLAT_TOP_NETLIST),$(FLAT_SLICE_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_SLICE_SPEF),$(FLAT_MODES),$(CHECK_DIR)/flat_timing)

FLAT_CASE := tests/cases/checks_flat_timing
flat_case = $(call flat_timing,checks_flat_top,checks_flat_block,$(FLAT_CASE)_top.v,$(FLAT_CASE)_block.v,$(FLAT_CASE)_top.spef,$(1),func=$(FLAT_CASE).sdc,$(CHECK_DIR)/flat_timing_selftest)

check-flat-timing-selftest:
	$(call expect_pass,flat-timing,$(call flat_case,$(FLAT_CASE)_block.spef))
	$(call expect_fail,flat-timing,$(call flat_case,$(FLAT_CASE)_block_loaded.spef))

# layer RC
# The slice is measured on every layer that it routes. The top adds only the layers above the
# slice, and only once it is routed.
LAYER_RC_LIMIT_PCT ?= 5
LAYER_RC_TABLE ?= $(TECH_DIR)/layer_rc.tcl
LAYER_RC_SLICE_DEF ?= $(BUILD_mou_slice)/8_eco.def
LAYER_RC_TOP_DEF ?= $(BUILD_mou_top)/8_eco.def
LAYER_RC_SLICE_LEFS ?= $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
LAYER_RC_TOP_LEFS ?= $(LAYER_RC_SLICE_LEFS) $(BUILD_mou_slice)/mou_slice.lef
LAYER_RC_TOP_LAYERS ?= M6 M7
LAYER_RC_EXTRACTOR ?= $(PIN) openroad -no_init -no_splash -threads $(THREADS) -exit

# $(call fit_layer_rc,DEF,LEFS,OUTPUT,LAYERS,BASE)
fit_layer_rc = env PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) DEF=$(1) LEFS="$(2)" OUTPUT=$(3) \
    LAYERS="$(4)" BASE=$(5) $(LAYER_RC_EXTRACTOR) flow/tech/fit_layer_rc.tcl > $(basename $(3)).log 2>&1 \
    || { tail -n 5 $(basename $(3)).log; echo "check-layer-rc: FAIL (could not run) the fit of $(1) stopped"; exit 2; }

check-layer-rc:
	@mkdir -p $(CHECK_DIR)/layer_rc
	@[ -f $(LAYER_RC_SLICE_DEF) ] || { echo "check-layer-rc: FAIL (could not run) no routed slice $(LAYER_RC_SLICE_DEF)"; exit 2; }
	@$(call fit_layer_rc,$(LAYER_RC_SLICE_DEF),$(LAYER_RC_SLICE_LEFS),$(CHECK_DIR)/layer_rc/mou_slice.tcl,,)
	@measured="mou_slice=$(CHECK_DIR)/layer_rc/mou_slice.tsv"; \
	if [ -f $(LAYER_RC_TOP_DEF) ]; then \
	    $(call fit_layer_rc,$(LAYER_RC_TOP_DEF),$(LAYER_RC_TOP_LEFS),$(CHECK_DIR)/layer_rc/mou_top.tcl,$(LAYER_RC_TOP_LAYERS),$(CHECK_DIR)/layer_rc/mou_slice.tcl); \
	    measured="$$measured mou_top=$(CHECK_DIR)/layer_rc/mou_top.tsv"; \
	else echo "check-layer-rc: the top is not routed ($(LAYER_RC_TOP_DEF)), so $(LAYER_RC_TOP_LAYERS) are not judged"; fi; \
	tclsh tests/checks/layer_rc.tcl $(LAYER_RC_LIMIT_PCT) $(LAYER_RC_TABLE) $$measured

LAYER_RC_CASE := tests/cases/checks_layer_rc

check-layer-rc-selftest:
	@mkdir -p $(CHECK_DIR)/layer_rc_selftest
	@$(call fit_layer_rc,$(LAYER_RC_CASE)_wires.def,,$(CHECK_DIR)/layer_rc_selftest/wires.tcl,,)
	$(call expect_pass,layer-rc,tclsh tests/checks/layer_rc.tcl $(LAYER_RC_LIMIT_PCT) $(CHECK_DIR)/layer_rc_selftest/wires.tcl case=$(CHECK_DIR)/layer_rc_selftest/wires.tsv)
	$(call expect_fail,layer-rc,tclsh tests/checks/layer_rc.tcl $(LAYER_RC_LIMIT_PCT) $(LAYER_RC_CASE)_table.tcl case=$(CHECK_DIR)/layer_rc_selftest/wires.tsv)

# correlation
CORRELATION_LIMIT_PS ?= 40
CORRELATION_GLOBAL_ROUTE ?= $(BUILD_mou_slice)/reports/grt_timing.rpt
CORRELATION_EXTRACTED ?= build/signoff/$(NAME_mou_slice)/report.json
CORRELATION_FIGURE ?= setup_slack_func_SS_ns

check-correlation:
	@tclsh tests/checks/correlation.tcl $(CORRELATION_LIMIT_PS) $(CORRELATION_GLOBAL_ROUTE) $(CORRELATION_EXTRACTED) $(CORRELATION_FIGURE)

check-correlation-selftest:
	$(call expect_fail,correlation,tclsh tests/checks/correlation.tcl $(CORRELATION_LIMIT_PS) \
	    tests/cases/checks_correlation_grt_timing.rpt tests/cases/checks_correlation_report.json $(CORRELATION_FIGURE))

# scan shift
# Each level's final netlist shifts its chains from scan_in to scan_out. With SCAN_TOP_SLICES set
# to netlist the top runs with the slice netlist, and its scan ports 8 to 55 are judged through the
# slices' chains. With quiet, a model that ties every output low stands in for the slices.
SCAN_CHAINS ?= 8
SCAN_SLICE_NETLIST ?= $(BUILD_mou_slice)/eco.v
SCAN_SLICE_REPORT ?= $(dir $(SCAN_SLICE_NETLIST))reports/scan_chains.txt
SCAN_TOP_NETLIST ?= $(BUILD_mou_top)/eco.v
SCAN_TOP_REPORT ?= $(dir $(SCAN_TOP_NETLIST))reports/scan_chains.txt
SCAN_TOP_SLICES ?= netlist
SCAN_MODELS ?= $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) model/fakeregfile_64x64.v
SCAN_BROKEN_CHAIN ?= 3
SCAN_DIR = $(CHECK_DIR)/scan
SCAN_TOP_OPTIONS = --block-netlist $(SCAN_SLICE_NETLIST) --block-report $(SCAN_SLICE_REPORT) \
    $(if $(filter netlist,$(SCAN_TOP_SLICES)),--through)

# $(call scan_level,LEVEL,NETLIST,REPORT,OPTIONS,FOLDER)
define scan_level
mkdir -p $(5); \
$(PIN) python3 tests/checks/scan_chains.py prepare --top $(1) --netlist $(2) --report $(3) $(4) \
    --models $(SCAN_MODELS) --chains $(SCAN_CHAINS) --bench tests/checks/scan_tb.sv --out $(5) \
    > $(5)/prepare.log 2>&1 || { tail -n 3 $(5)/prepare.log; exit 2; }; \
rm -f $(5)/sim.log; $(call scan_simulate,$(5)); \
python3 tests/checks/scan_chains.py judge --out $(5) --status $$?
endef

scan_slice = $(call scan_level,mou_slice,$(SCAN_SLICE_NETLIST),$(SCAN_SLICE_REPORT),,$(SCAN_DIR)/mou_slice)
scan_top = $(call scan_level,mou_top,$(SCAN_TOP_NETLIST),$(SCAN_TOP_REPORT),$(SCAN_TOP_OPTIONS),$(SCAN_DIR)/mou_top)

.PHONY: check-scan-slice check-scan-top
check-scan-slice:
	@$(scan_slice)

check-scan-top:
	@$(scan_top)

# both levels run, and the worse result stands
check-scan:
	@( $(scan_slice) ); slice=$$?; ( $(scan_top) ); top=$$?; \
	exit $$(( slice > top ? slice : top ))

# The bad case is the slice netlist with two neighbouring flip-flops of one chain left out,
# which keeps the chain's polarity and shortens it by two cycles. The simulation must fail that
# chain, and the netlist that it was made from must pass.
check-scan-selftest:
	@mkdir -p $(SCAN_DIR)/selftest
	@$(PIN) python3 tests/checks/scan_chains.py break --netlist $(SCAN_SLICE_NETLIST) --report $(SCAN_SLICE_REPORT) \
	    --chain $(SCAN_BROKEN_CHAIN) --output $(SCAN_DIR)/selftest/broken.v
	$(call expect_pass,scan,( $(scan_slice) ))
	$(call expect_fail,scan,( $(call scan_level,mou_slice,$(SCAN_DIR)/selftest/broken.v,$(SCAN_SLICE_REPORT),,$(SCAN_DIR)/selftest) ))
	@grep -q '^check-scan: FAIL .*chain $(SCAN_BROKEN_CHAIN) [0-9]* of [0-9]* bits wrong' $(CHECK_DIR)/scan-selftest.out \
	    || { echo "check-scan-selftest: FAIL (the simulation did not fail chain $(SCAN_BROKEN_CHAIN))"; exit 1; }

# four-state simulation after reset
include tools/checks_sim.mk

# IR drop of the top with the slices' current where their own grid takes it
# Sign-off takes each slice's power at one node in the slice's middle (signoff/pending), so this
# check spreads each slice's power evenly over the feed points of the slice's own sign-off, solves
# the top's grid from its bump sites with the top's cells at their sign-off powers, and adds the
# slice's own drop. The figures come from the two levels' sign-off runs.
IR_TOP_DB ?= $(BUILD_mou_top)/8_eco.odb
IR_SIGNOFF_TOP ?= build/signoff/$(NAME_mou_top)
IR_SIGNOFF_SLICE ?= build/signoff/$(NAME_mou_slice)
IR_SLICE_FEEDS ?= signoff/$(NAME_mou_slice).feed_points.toml
IR_TOP_SOURCES ?= signoff/$(NAME_mou_top).feed_points.toml
IR_TOP_POWERS ?= $(IR_SIGNOFF_TOP)/power/instances.tsv
IR_LEVEL_LIMIT_PCT ?= 1.5
IR_ALL_LIMIT_PCT ?= 3
IR_VOLTS ?= 0.7
# each feed point is a square as wide as the M9 straps (2.0 um)
IR_SOURCE_UM ?= 2.0
slice_figure = $(shell python3 -c "import json; f = json.load(open('$(IR_SIGNOFF_SLICE)/report.json'))['figures']['$(1)']; print(f['value'] if isinstance(f, dict) else f)" 2>/dev/null)
ir_blocks = env IR_DB=$(IR_TOP_DB) IR_BLOCK=mou_slice IR_BLOCK_FEEDS=$(1) IR_BLOCK_MW=$(2) IR_BLOCK_DROP_PCT=$(3) \
    IR_SOURCES=$(IR_TOP_SOURCES) IR_POWERS=$(IR_TOP_POWERS) \
    IR_RC=$(PLATFORM_DIR)/setRC.tcl IR_VOLTS=$(IR_VOLTS) IR_LEVEL_LIMIT_PCT=$(IR_LEVEL_LIMIT_PCT) \
    IR_ALL_LIMIT_PCT=$(IR_ALL_LIMIT_PCT) IR_SOURCE_UM=$(IR_SOURCE_UM) IR_OUT=$(4) $(ROUTER) tests/checks/ir_blocks.tcl

IR_SLICE_MW ?= $(call slice_figure,power_mw)
IR_SLICE_DROP_PCT ?= $(call slice_figure,ir_drop_pct)

check-ir-blocks:
	@mkdir -p $(CHECK_DIR)/ir_blocks
	@$(call ir_blocks,$(IR_SLICE_FEEDS),$(IR_SLICE_MW),$(IR_SLICE_DROP_PCT),$(CHECK_DIR)/ir_blocks) \
	    > $(CHECK_DIR)/ir_blocks/check.log 2>&1; status=$$?; grep -A2 '^check-ir-blocks:' $(CHECK_DIR)/ir_blocks/check.log \
	    || { tail -n 20 $(CHECK_DIR)/ir_blocks/check.log; echo "check-ir-blocks: FAIL (no verdict)"; exit 2; }; exit $$status

# clean: the slices at 0.1 mW each, so that the top's own cells load the grid; bad: each slice's
# power at one feed point of each net
check-ir-blocks-selftest:
	@mkdir -p $(CHECK_DIR)/ir_blocks_selftest
	$(call expect_pass,ir-blocks,$(call ir_blocks,$(IR_SLICE_FEEDS),0.1,0,$(CHECK_DIR)/ir_blocks_selftest/clean))
	$(call expect_fail,ir-blocks,$(call ir_blocks,tests/cases/checks_ir_blocks_one_point.toml,$(call slice_figure,power_mw),0,$(CHECK_DIR)/ir_blocks_selftest/bad))
