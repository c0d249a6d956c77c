XPROP_SOURCES ?= $(if $(CONFIG),+define+MOU_OT_ENTRIES=$(OT_ENTRIES)) -f rtl/slice.f -f rtl/top.f model/fakeregfile_64x64.v
# the clock gate wrapper instantiates the kit's ICG cell, whose model is read from the kit
XPROP_CELLS ?= $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The testbench prints the verdict and ends with $error on a FAIL, so poppy exits 1. A run that
# prints no verdict did not compile or stopped early.
# $(call xprop_run,SOURCES,FOLDER)
define xprop_run
	mkdir -p $(2); \
	$(SIMULATOR) sim $(1) -v $(XPROP_CELLS) tests/checks/xprop_tb.sv --top xprop_tb --seed 1 --cache $(2)/cache \
	    > $(2)/sim.log 2>&1; status=$$?; \
	if grep -A2 '^check-xprop:' $(2)/sim.log; then \
	    grep -q '^check-xprop: PASS' $(2)/sim.log && [ $$status -eq 0 ] && exit 0; exit 1; \
	else tail -n 5 $(2)/sim.log; echo "check-xprop: FAIL (could not run) poppy exit $$status, no verdict; see $(2)/sim.log"; exit 2; fi
endef

check-xprop:
	@$(call xprop_run,$(XPROP_SOURCES),$(CHECK_DIR)/xprop)

check-xprop-selftest:
	$(call expect_fail,xprop,( $(call xprop_run,tests/cases/checks_xprop_unreset.sv,$(CHECK_DIR)/xprop_selftest) ))

# scan shift
# The netlist runs from X with the kit's cell models and no specify blocks.
# $(call scan_simulate,FOLDER)
scan_simulate = $(SIMULATOR) sim -nospecify -f $(1)/sources.f --top scan_tb --seed 1 --threads $(THREADS) \
    > $(1)/sim.log 2>&1
