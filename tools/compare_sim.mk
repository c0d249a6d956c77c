# simulator of the RTL comparison, one thread a run
# Each run compiles the bench afresh, in about a second. The compile cache (--cache) saved nothing
# that could be measured, so none is kept.
COMPARE_KIT_CELLS ?= $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
COMPARE_SIMULATOR = $(SIMULATOR) sim --top mou_tb --seed 1 --threads 1 --build-threads 1 \
    -v $(COMPARE_KIT_CELLS) -Itb -Itests/cases
COMPARE_SIMULATOR_VERSION := $(shell poppy --version 2>/dev/null | head -n 1)
