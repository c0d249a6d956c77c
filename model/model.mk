MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_CC := gcc -std=gnu11 -O2 -mcx16

# name, source, edits to the constants, expected result line
MODEL_RUNS := messages messages_no_guard messages_no_d7 \
	pipeline pipeline_order pipeline_span pipeline_no_written pipeline_blind

messages_SOURCE := model/mou_messages.m
messages_EDIT :=
messages_EXPECT := No error found

messages_no_guard_SOURCE := model/mou_messages.m
messages_no_guard_EDIT := -e 's/^  AGE_GUARD: true;/  AGE_GUARD: false;/'
messages_no_guard_EXPECT := spanning release before an older operation in the other slice completed

messages_no_d7_SOURCE := model/mou_messages.m
messages_no_d7_EDIT := -e 's/^  ARRAY_D7: true;/  ARRAY_D7: false;/'
messages_no_d7_EXPECT := deadlock

pipeline_SOURCE := model/mou_pipeline.m
pipeline_EDIT :=
pipeline_EXPECT := No error found

pipeline_order_SOURCE := model/mou_pipeline.m
pipeline_order_EDIT := -e 's/^  CONFIGURATION: 0;/  CONFIGURATION: 1;/'
pipeline_order_EXPECT := No error found

pipeline_span_SOURCE := model/mou_pipeline.m
pipeline_span_EDIT := -e 's/^  CONFIGURATION: 0;/  CONFIGURATION: 2;/' -e 's/^  ENTRIES: 3;/  ENTRIES: 2;/'
pipeline_span_EXPECT := No error found

pipeline_no_written_SOURCE := model/mou_pipeline.m
pipeline_no_written_EDIT := -e 's/^  CONFIGURATION: 0;/  CONFIGURATION: 2;/' -e 's/^  ENTRIES: 3;/  ENTRIES: 2;/' \
	-e 's/^  WRITTEN_BIT: true;/  WRITTEN_BIT: false;/'
pipeline_no_written_EXPECT := request queue read and written at one word in one cycle

pipeline_blind_SOURCE := model/mou_pipeline.m
pipeline_blind_EDIT := -e 's/^  ALLOCATION_SEES_RELEASE: true;/  ALLOCATION_SEES_RELEASE: false;/'
pipeline_blind_EXPECT := no entry waits for a released entry

.PHONY: model
.SECONDARY:
model: $(foreach run,$(MODEL_RUNS),$(MODEL_DIR)/$(run).result)
	@cat $^

# a run passes when the verifier prints its expected line, so a negative run passes only by finding its error
$(MODEL_DIR)/%.result: $(MODEL_DIR)/%.run
	/usr/bin/time -f '%e s' -o $(MODEL_DIR)/$*.time nice $< > $(MODEL_DIR)/$*.log 2>&1 || true
	@if grep -q '$($*_EXPECT)' $(MODEL_DIR)/$*.log; then status=pass; else status=FAIL; fi; \
	states=$$(grep -A2 'State Space Explored' $(MODEL_DIR)/$*.log | grep -o '^[[:space:]]*[0-9]* states' | tr -s ' \t' ' '); \
	echo "$* $$status expected '$($*_EXPECT)' $$states, $$(tail -n 1 $(MODEL_DIR)/$*.time)" > $@.tmp; \
	mv $@.tmp $@; \
	test $$status = pass || { cat $@; exit 1; }

$(MODEL_DIR)/%.run: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $<
	$(MODEL_CC) -o $@ $(MODEL_DIR)/$*.c -lpthread

$(MODEL_DIR)/%.m: model/mou_messages.m model/mou_pipeline.m model/model.mk
	mkdir -p $(MODEL_DIR)
	sed $(if $($*_EDIT),$($*_EDIT),-e '') $($*_SOURCE) > $@
