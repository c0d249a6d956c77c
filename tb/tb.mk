# testbench in Verilator, as sign-off builds it; run from the repository root:
#   make -f tb/tb.mk bench
# The runs are the bench plusargs of design.json, each with +period_ns of clk_core added.

# OT_ENTRIES sets the ordering table's size, as the Makefile's configurations do
BASE_ENTRIES := 24
OT_ENTRIES ?= $(BASE_ENTRIES)
CONFIG := $(if $(filter $(BASE_ENTRIES),$(OT_ENTRIES)),,$(OT_ENTRIES))
DEFINES := $(if $(CONFIG),+define+MOU_OT_ENTRIES=$(OT_ENTRIES))
BENCH_DIR ?= build/bench$(CONFIG)
THREADS ?= 4
KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

RTL_FILES := model/fakeregfile_64x64.v $(shell cat rtl/slice.f rtl/top.f | awk '!seen[$$0]++')
TB_FILES := tb/mou_ref_pkg.sv tb/mou_tb.sv
TB_INCLUDES := tb/mou_tb_tests.svh $(wildcard tests/cases/*.svh)

# one line per run: its name, then its plusargs
RUN_LINES := $(shell python3 -c 'import json; d = json.load(open("design.json")); \
  [print(",".join(a.lstrip("+") for a in p.split()).replace("=", "-") + ":" + p.replace(" ", "~")) for p in d["bench"]["plusargs"]]')
PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
RUN_NAMES := $(foreach line,$(RUN_LINES),$(word 1,$(subst :, ,$(line))))
plusargs_of = $(subst ~, ,$(word 2,$(subst :, ,$(filter $(1):%,$(RUN_LINES)))))

.PHONY: bench bench-build
bench: $(BENCH_DIR)/summary.txt
	@cat $<
	@! grep -q FAIL $<

bench-build: $(BENCH_DIR)/obj/Vmou_tb

$(BENCH_DIR)/obj/Vmou_tb: $(RTL_FILES) $(TB_FILES) $(TB_INCLUDES) rtl/slice.f rtl/top.f
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(THREADS) --top-module mou_tb -Wno-fatal -Wno-lint -Wno-style \
	  -Itb -Itests/cases $(DEFINES) -v $(KIT_CELLS) $(RTL_FILES) $(TB_FILES) --Mdir $(BENCH_DIR)/obj \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -20 $(BENCH_DIR)/build.log; false)

# a run passes when its last line is BENCH PASS
$(BENCH_DIR)/%.log: $(BENCH_DIR)/obj/Vmou_tb
	/usr/bin/time -f "%e" -o $(BENCH_DIR)/$*.seconds \
	  $(BENCH_DIR)/obj/Vmou_tb $(call plusargs_of,$*) +period_ns=$(PERIOD_NS) > $@ 2>&1 || true

$(BENCH_DIR)/summary.txt: $(foreach name,$(RUN_NAMES),$(BENCH_DIR)/$(name).log)
	@for name in $(RUN_NAMES); do \
	  log=$(BENCH_DIR)/$$name.log; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; fi; \
	  printf "%-28s %s %6.2f s  %s\n" $$name $$verdict $$(cat $(BENCH_DIR)/$$name.seconds) \
	    "$$(grep -h '^FIGURE' $$log | grep -v ' cycles ' | tr '\n' ' ')"; \
	done > $@
	@awk '{ total += $$3 } END { printf "total %.2f s\n", total }' $@ >> $@
