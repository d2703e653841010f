# Protocol model checks (rumur), run outside CI

MODEL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(abspath $(MODEL)/../build/model)

MODELS := slot_protocol context_pipeline

# Each broken run clears one switch and must fail with the message given.
BROKEN := \
  slot_protocol.TIMEOUT_SUPPRESSION \
  slot_protocol.OVERRUN_SUPPRESSION \
  slot_protocol.RESYNC_QUIET \
  slot_protocol.WINDOW_RECOVERY \
  slot_protocol.OVERRUN_LIMIT \
  slot_protocol.PASSED_FLAG \
  slot_protocol.DESCRIPTOR_ARBITER \
  slot_protocol.RESTART_PASSES_OPEN \
  slot_protocol.BUSY_SLOT \
  context_pipeline.HELD_BYPASS \
  context_pipeline.HOST_SLOT \
  context_pipeline.WRITE_ENABLE_ONLY

expect.slot_protocol.TIMEOUT_SUPPRESSION := presence bit set for a passed fragment
expect.slot_protocol.OVERRUN_SUPPRESSION := presence bit set for a passed fragment
expect.slot_protocol.RESYNC_QUIET        := presence bit set for a passed fragment
expect.slot_protocol.WINDOW_RECOVERY     := deadlock
expect.slot_protocol.OVERRUN_LIMIT       := fragment ahead of the window passed
expect.slot_protocol.PASSED_FLAG         := presence bit set for a passed fragment
expect.slot_protocol.DESCRIPTOR_ARBITER  := descriptor read collided with a write
expect.slot_protocol.RESTART_PASSES_OPEN := descriptor belongs to another fragment
expect.slot_protocol.BUSY_SLOT           := fragment dropped as a duplicate of a passed fragment
expect.context_pipeline.HELD_BYPASS      := context read returns an unknown word
expect.context_pipeline.HOST_SLOT        := register file holds the latest context
expect.context_pipeline.WRITE_ENABLE_ONLY := context read misses the latest update

RUMUR := rumur --threads 4
CC_FLAGS := -O2 -mcx16
LIMIT := timeout 300

.PHONY: all check broken clean
all: check broken

check: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

broken: $(addprefix $(BUILD)/broken/,$(addsuffix .fail,$(BROKEN)))

$(BUILD) $(BUILD)/broken:
	mkdir -p $@

# Passing models
$(BUILD)/%.c: $(MODEL)/%.m | $(BUILD)
	$(RUMUR) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	cc $(CC_FLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	rm -f $@
	$(LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q 'No error found' $(BUILD)/$*.log
	grep -E 'states, .* rules fired' $(BUILD)/$*.log
	touch $@

# Broken variants
model = $(word 1,$(subst ., ,$1))
switch = $(word 2,$(subst ., ,$1))

$(BUILD)/broken/%.fail: $(MODEL)/Makefile $(MODEL)/slot_protocol.m $(MODEL)/context_pipeline.m | $(BUILD)/broken
	rm -f $@
	sed 's/^  $(call switch,$*): true;/  $(call switch,$*): false;/' $(MODEL)/$(call model,$*).m > $(BUILD)/broken/$*.m
	grep -q '^  $(call switch,$*): false;' $(BUILD)/broken/$*.m
	$(RUMUR) --output $(BUILD)/broken/$*.c $(BUILD)/broken/$*.m
	cc $(CC_FLAGS) -o $(BUILD)/broken/$*.bin $(BUILD)/broken/$*.c -lpthread
	! $(LIMIT) $(BUILD)/broken/$*.bin > $(BUILD)/broken/$*.log 2>&1
	grep -q 'error(s) found' $(BUILD)/broken/$*.log
	grep -q '$(expect.$*)' $(BUILD)/broken/$*.log
	echo '$*: $(expect.$*)'
	touch $@

clean:
	rm -rf $(BUILD)
