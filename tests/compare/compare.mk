# port events of release 1.3's RTL, or of BASE, against the working tree's RTL
BASE ?= d9a3aab
COMPARE_DIR ?= build/compare
COMPARE_JOBS ?= 4
COMPARE_FLAGS ?=

include tools/compare_sim.mk

.PHONY: compare-rtl
compare-rtl:
	python3 tests/compare/compare_rtl.py $(BASE) --simulator '$(COMPARE_SIMULATOR)' \
	    --simulator-version '$(COMPARE_SIMULATOR_VERSION)' --entries $(OT_ENTRIES) --jobs $(COMPARE_JOBS) \
	    --out $(COMPARE_DIR) $(COMPARE_FLAGS)
