# Protocol models. Each must pass as written and fail with each rule it replaces.

BUILD := ../build/model
RUMUR := rumur
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
LDLIBS := -lpthread
TIME_LIMIT := 300

MODELS := handle_protocol refcount_pipeline
VARIANTS := count_after_copies stop_without_margin report_at_reset \
            reads_forgotten no_abort_word small_done_queue \
            read_during_write room_for_own_release copy_before_count

.PHONY: all clean
all: $(MODELS:%=$(BUILD)/%.pass) $(VARIANTS:%=$(BUILD)/%.fail)
	@echo "models: $(words $(MODELS)) passed, variants: $(words $(VARIANTS)) failed as expected"

$(BUILD):
	mkdir -p $@

# Design rules

$(BUILD)/%.pass: %.m Makefile | $(BUILD)
	$(RUMUR) --threads 2 --colour off --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c $(LDLIBS)
	status=0; timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -A1 'State Space Explored' $(BUILD)/$*.log | tail -n 1; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "FAIL $*: exit $$status, see $(BUILD)/$*.log"; exit 1; \
	fi
	@echo "PASS $*"

# Replaced rules. Each runs on one thread so that its trace is the shortest.

count_after_copies_MODEL := handle_protocol
count_after_copies_SET := COUNT_AT_TAKE: false
count_after_copies_EXPECT := decrement of a handle that has no count

stop_without_margin_MODEL := handle_protocol
stop_without_margin_SET := STOP_MARGIN: 0
stop_without_margin_EXPECT := done event finds the done queue full

report_at_reset_MODEL := handle_protocol
report_at_reset_SET := REPORT_AFTER_READS: false
report_at_reset_EXPECT := no handle is released while a destination can still read it

reads_forgotten_MODEL := handle_protocol
reads_forgotten_SET := KEEP_READ_COUNT: false
reads_forgotten_EXPECT := read data framed into another cell

no_abort_word_MODEL := handle_protocol
no_abort_word_SET := ABORT_WORD: false
no_abort_word_EXPECT := two cells of one class interleaved

small_done_queue_MODEL := handle_protocol
small_done_queue_SET := DONE_DEPTH: 4
small_done_queue_EXPECT := deadlock

read_during_write_MODEL := refcount_pipeline
read_during_write_SET := BANK_BUSY_IN_WRITE: false
read_during_write_EXPECT := read count differs from the sequential result

room_for_own_release_MODEL := refcount_pipeline
room_for_own_release_SET := ROOM_FOR_IN_FLIGHT: false
room_for_own_release_EXPECT := release FIFO overflow

copy_before_count_MODEL := refcount_pipeline
copy_before_count_SET := COPIES_AFTER_COUNT: false
copy_before_count_EXPECT := DEC of a zero count

.SECONDEXPANSION:
$(BUILD)/%.fail: $$($$*_MODEL).m Makefile | $(BUILD)
	sed 's/^  $(word 1,$($*_SET)) .*;/  $($*_SET);/' $< > $(BUILD)/$*.m
	grep -q '^  $($*_SET);' $(BUILD)/$*.m
	$(RUMUR) --threads 1 --colour off --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c $(LDLIBS)
	status=0; timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF '$($*_EXPECT)' $(BUILD)/$*.log; then \
	  echo "FAIL $*: exit $$status without '$($*_EXPECT)', see $(BUILD)/$*.log"; exit 1; \
	fi
	@echo "PASS $*: fails with '$($*_EXPECT)' after $$(grep -c '^Rule' $(BUILD)/$*.log) steps"

clean:
	rm -rf $(BUILD)
