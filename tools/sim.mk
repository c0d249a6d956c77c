# the bench runs in Poppy, four-state; run from the repository root:
#   make -f tools/sim.mk sim              every run of design.json, then the start-state runs
#   make -f tools/sim.mk sim-power-up     no control output unknown after a reset, four-state
#   make -f tools/sim.mk sim-start        the same from random, all-ones and all-zeros starts of mou_top

BASE_ENTRIES := 24
OT_ENTRIES ?= $(BASE_ENTRIES)
CONFIG := $(if $(filter $(BASE_ENTRIES),$(OT_ENTRIES)),,$(OT_ENTRIES))
SIM_DIR ?= build/sim$(CONFIG)
THREADS ?= 4
SEED ?= 1
KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

RTL_FILES := model/fakeregfile_64x64.v $(shell cat rtl/slice.f rtl/top.f | awk '!seen[$$0]++')
TB_FILES := tb/mou_ref_pkg.sv tb/mou_tb.sv
POPPY := poppy sim $(RTL_FILES) -v $(KIT_CELLS) -Itb -Itests/cases $(if $(CONFIG),+define+MOU_OT_ENTRIES=$(OT_ENTRIES)) $(TB_FILES) --top mou_tb --seed $(SEED) --threads $(THREADS)

RUN_LINES := $(shell python3 -c 'import json; d = json.load(open("design.json")); \
  [print(",".join(a.lstrip("+") for a in p.split()).replace("=", "-") + ":" + p.replace(" ", "~")) for p in d["bench"]["plusargs"]]')
PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
RUN_NAMES := $(foreach line,$(RUN_LINES),$(word 1,$(subst :, ,$(line))))
plusargs_of = $(subst ~, ,$(word 2,$(subst :, ,$(filter $(1):%,$(RUN_LINES)))))
STARTS := random-1 random-2 random-3 1 0

RUN_LOGS := $(foreach name,$(RUN_NAMES),$(SIM_DIR)/$(name).log)
START_LOGS := $(foreach start,$(STARTS),$(SIM_DIR)/start-$(start).log)

.PHONY: sim sim-power-up sim-start
sim: $(RUN_LOGS) $(SIM_DIR)/power_up.log $(START_LOGS)
	@for log in $^; do \
	  if grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH \(FAIL\|ERROR\)' $$log; then verdict=PASS; else verdict=FAIL; fi; \
	  printf "%-28s %s\n" $$(basename $$log .log) $$verdict; \
	done > $(SIM_DIR)/summary.txt
	@cat $(SIM_DIR)/summary.txt
	@! grep -q FAIL $(SIM_DIR)/summary.txt

sim-power-up: $(SIM_DIR)/power_up.log
	@grep -h '^BENCH' $<

sim-start: $(START_LOGS)
	@grep -H '^BENCH' $^

$(SIM_DIR):
	mkdir -p $@

$(SIM_DIR)/%.log: | $(SIM_DIR)
	-$(POPPY) $(call plusargs_of,$*) +period_ns=$(PERIOD_NS) > $@ 2>&1

$(SIM_DIR)/power_up.log: | $(SIM_DIR)
	-$(POPPY) +test=power_up +period_ns=$(PERIOD_NS) > $@ 2>&1

$(SIM_DIR)/start-%.log: | $(SIM_DIR)
	-$(POPPY) --two-state=$(subst -,:,$*) --two-state-module mou_top +test=power_up +period_ns=$(PERIOD_NS) > $@ 2>&1
