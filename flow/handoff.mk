HANDOFF_RUN ?= unrecorded
HANDOFF_DIR := build/handoff$(CONFIG)
HANDOFF_CORNERS := $(filter-out lef,$(VIEWS))
HANDOFF_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_PYTHON := env HANDOFF_CONFIG=$(CONFIG) HANDOFF_ENTRIES=$(OT_ENTRIES) $(or $(PYTHON_EXE),python3)
HANDOFF_OPENROAD = $(PIN) openroad -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_STA = $(PIN) sta -no_init -no_splash -threads $(THREADS) -exit

.PHONY: handoff handoff-check handoff-check-selftest pictures

# hand-off views
# The views come from the files that sign-off reads and from committed files. None of them is a
# prerequisite, so that make never rebuilds a stage for them, and a missing file stops the target.
handoff:
	rm -rf $(HANDOFF_DIR)
	$(HANDOFF_PYTHON) flow/scripts/handoff_files.py collect --out $(HANDOFF_DIR) --corners "$(HANDOFF_CORNERS)"
	@for level in $(LEVELS); do \
	    database=$$($(HANDOFF_PYTHON) flow/scripts/handoff_files.py database $$level) || exit 1; \
	    echo "handoff: netlists and parasitics of $$database"; \
	    env LEVEL=$$level DATABASE=$$database OUTPUT=$(HANDOFF_DIR)/$$level RULES=$(HANDOFF_RULES) \
	        CORNERS="$(HANDOFF_CORNERS)" $(PNR) flow/scripts/handoff.tcl > $(HANDOFF_DIR)/logs/$$level.log 2>&1 \
	        || { tail -n 20 $(HANDOFF_DIR)/logs/$$level.log; exit 1; }; \
	done
	$(HANDOFF_PYTHON) flow/scripts/handoff_files.py manifest --out $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" --rules $(HANDOFF_RULES)

# every view read back once by a tool that reads it
handoff_check = $(HANDOFF_PYTHON) flow/scripts/handoff_check.py --manifest $(HANDOFF_DIR)/MANIFEST \
    --openroad "$(HANDOFF_OPENROAD)" --sta "$(HANDOFF_STA)" --python "$(PIN) $(HANDOFF_PYTHON)" \
    --tech-dir $(TECH_DIR) --platform-dir $(PLATFORM_DIR) --threads $(THREADS)

handoff-check:
	@[ -f $(HANDOFF_DIR)/MANIFEST ] || { echo "handoff-check: no $(HANDOFF_DIR)/MANIFEST, run make handoff first"; exit 1; }
	$(handoff_check) --log $(HANDOFF_DIR)/load.log --summary $(HANDOFF_DIR)/load_summary.txt

# the check must refuse a slice abstract that ends in the middle of a pin
handoff-check-selftest:
	@[ -f $(HANDOFF_DIR)/MANIFEST ] || { echo "handoff-check-selftest: no $(HANDOFF_DIR)/MANIFEST, run make handoff first"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/selftest
	@if $(handoff_check) --parts views --replace mou_slice/mou_slice.lef=tests/cases/handoff_truncated_slice.lef \
	    --log $(HANDOFF_DIR)/selftest/load.log --summary $(HANDOFF_DIR)/selftest/load_summary.txt; then \
	    echo "handoff-check-selftest: FAIL, the truncated abstract passed"; exit 1; \
	elif grep -q '^failed *mou_slice/mou_slice.lef *read_lef' $(HANDOFF_DIR)/selftest/load_summary.txt; then \
	    echo "handoff-check-selftest: PASS, the truncated abstract was refused"; \
	else echo "handoff-check-selftest: FAIL, the check did not reach its verdict"; exit 1; fi

# floorplan pictures
# They are drawn from the DEF that sign-off reads, with the wiring and the power grid hidden. The
# gui ends with status 0 even when its script fails, so the picture itself is the test.
PICTURE_WIDTH_mou_slice ?= 1000
PICTURE_WIDTH_mou_top ?= 1800
PICTURE_SMALL_mou_top := build/mou_top/reports/floorplan_small.png
PICTURE_SMALL_WIDTH ?= 600

define picture_rules
.PHONY: picture-$(short_$(1))
picture-$(short_$(1)):
	@mkdir -p build/$(1)/reports build/$(1)/logs
	@rm -f build/$(1)/reports/floorplan.png $(PICTURE_SMALL_$(1))
	@def=$$$$($(HANDOFF_PYTHON) flow/scripts/handoff_files.py def $(1)) || exit 1; \
	echo "picture-$(short_$(1)): $$$$def"; \
	env DESIGN=$(1) BUILD_DIR=build/$(1) TECH_DIR=$(TECH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	    PICTURE_DEF=$$$$def PICTURE_PATH=build/$(1)/reports/floorplan.png PICTURE_WIDTH=$(PICTURE_WIDTH_$(1)) \
	    PICTURE_SMALL=$(PICTURE_SMALL_$(1)) PICTURE_SMALL_WIDTH=$(PICTURE_SMALL_WIDTH) QT_QPA_PLATFORM=offscreen \
	    $(PIN) openroad -no_init -no_splash -threads $(THREADS) -gui flow/scripts/picture_floorplan.tcl \
	    > build/$(1)/logs/picture_floorplan.log 2>&1; \
	for picture in build/$(1)/reports/floorplan.png $(PICTURE_SMALL_$(1)); do \
	    [ -s $$$$picture ] || { tail -n 20 build/$(1)/logs/picture_floorplan.log; echo "picture-$(short_$(1)): no $$$$picture"; exit 1; }; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level))))

pictures: $(foreach level,$(LEVELS),picture-$(short_$(level)))
