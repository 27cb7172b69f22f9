# Murphi models of the line protocol and the lane pipeline

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=c11 -O2 -mcx16
THREADS ?= 2
TIME_LIMIT ?= 300
BUILD_DIR ?= ../build/model

.PHONY: model variants clean

# Generate the verifier, compile it and run it. A run must end with no error,
# every cover hit, inside the time limit.
# $(1) name, $(2) model, $(3) deadlock detection
define passes
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off --deadlock-detection $(3) \
	  --output $(BUILD_DIR)/$(1).c $(2)
	$(CC) $(CFLAGS) -o $(BUILD_DIR)/$(1) $(BUILD_DIR)/$(1).c -lpthread
	@status=0; start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD_DIR)/$(1) > $(BUILD_DIR)/$(1).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	  echo "$(1): FAIL, over $(TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD_DIR)/$(1).log; then \
	  grep -A2 'error trace for\|not hit' $(BUILD_DIR)/$(1).log | head -20; \
	  echo "$(1): FAIL, see $(BUILD_DIR)/$(1).log"; exit 1; \
	fi; \
	echo "$(1): pass, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD_DIR)/$(1).log), $$seconds s"
endef

# A variant changes one constant and must fail with the given message. One
# thread makes the search breadth first, so the trace is a shortest one.
# $(1) name, $(2) model, $(3) constant, $(4) old value, $(5) new value,
# $(6) deadlock detection, $(7) expected message
define fails
	sed 's/^  $(3): $(4);/  $(3): $(5);/' $(2) > $(BUILD_DIR)/$(1).m
	grep -q '^  $(3): $(5);' $(BUILD_DIR)/$(1).m
	$(RUMUR) --quiet --threads 1 --pack-state off --deadlock-detection $(6) \
	  --output $(BUILD_DIR)/$(1).c $(BUILD_DIR)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD_DIR)/$(1) $(BUILD_DIR)/$(1).c -lpthread
	@status=0; \
	timeout $(TIME_LIMIT) $(BUILD_DIR)/$(1) > $(BUILD_DIR)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '$(7)' $(BUILD_DIR)/$(1).log; then \
	  echo "$(1): FAIL, expected the error '$(7)', exit status $$status"; exit 1; \
	fi; \
	echo "$(1): fails as expected, '$(7)', trace in $(BUILD_DIR)/$(1).log"
endef

# The same, but the run goes on past its first error, up to 200 errors, and
# must report each of the given messages, which are separated by |. The
# first trace of each message is a shortest one.
define fails_every
	sed 's/^  $(3): $(4);/  $(3): $(5);/' $(2) > $(BUILD_DIR)/$(1).m
	grep -q '^  $(3): $(5);' $(BUILD_DIR)/$(1).m
	$(RUMUR) --quiet --threads 1 --pack-state off --deadlock-detection $(6) \
	  --max-errors 200 \
	  --output $(BUILD_DIR)/$(1).c $(BUILD_DIR)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD_DIR)/$(1) $(BUILD_DIR)/$(1).c -lpthread
	@status=0; \
	timeout $(TIME_LIMIT) $(BUILD_DIR)/$(1) > $(BUILD_DIR)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "$(1): FAIL, exit status $$status"; exit 1; \
	fi; \
	missing=$$(echo '$(7)' | tr '|' '\n' | while read -r message; do \
	  grep -qxF "$$(printf '\t')$$message" $(BUILD_DIR)/$(1).log || echo "'$$message'"; done); \
	if [ -n "$$missing" ]; then \
	  echo "$(1): FAIL, no error" $$missing; exit 1; \
	fi; \
	echo "$(1): fails as expected, $$(grep -o '[0-9]* error(s)' $(BUILD_DIR)/$(1).log)," \
	  "$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD_DIR)/$(1).log)"
endef

# The three runs go side by side, two threads each, so that make model ends
# within five minutes.
model:
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(MAKE) --no-print-directory -j 3 model-line-protocol model-lane-pipeline model-lane-pipeline-two-entries

.PHONY: model-line-protocol model-lane-pipeline model-lane-pipeline-two-entries

model-line-protocol: | $(BUILD_DIR)
	$(call passes,line_protocol,line_protocol.m,stuck)

model-lane-pipeline: | $(BUILD_DIR)
	$(call passes,lane_pipeline,lane_pipeline.m,off)

model-lane-pipeline-two-entries: | $(BUILD_DIR)
	sed 's/^  BANK_ENTRIES: 3;/  BANK_ENTRIES: 2;/' lane_pipeline.m > $(BUILD_DIR)/lane_pipeline_two_entries.m
	grep -q '^  BANK_ENTRIES: 2;' $(BUILD_DIR)/lane_pipeline_two_entries.m
	$(call passes,lane_pipeline_two_entries,$(BUILD_DIR)/lane_pipeline_two_entries.m,off)

variants: | $(BUILD_DIR)
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(call fails,release_without_wait,line_protocol.m,RELEASE_WAITS_FOR_TAP,true,false,stuck,destination differs from the source at the fence)
	$(call fails,late_write_merged,line_protocol.m,MATCH_UNTIL_RELEASE,false,true,stuck,destination differs from the source at the fence)
	sed 's/^  LATE_WRITE_MERGED: false;/  LATE_WRITE_MERGED: true;/' line_protocol.m > $(BUILD_DIR)/line_protocol_merged.m
	grep -q '^  LATE_WRITE_MERGED: true;' $(BUILD_DIR)/line_protocol_merged.m
	$(call fails,match_until_release,$(BUILD_DIR)/line_protocol_merged.m,MATCH_UNTIL_RELEASE,false,true,stuck,destination write after the slot was released)
	$(call fails_every,match_until_release_every,$(BUILD_DIR)/line_protocol_merged.m,MATCH_UNTIL_RELEASE,false,true,stuck,destination write after the slot was released|slot count wraps|destination page written with data of another page)
	$(call fails,bank_read_at_decision,lane_pipeline.m,BANK_READ_DELAY,2,0,off,bank entry read at the edge of its write)
	$(call fails,short_forwarding,lane_pipeline.m,FORWARD_DEPTH,3,2,off,decision on an old line state)
	$(call fails,read_before_decision,lane_pipeline.m,READ_AFTER_DECISION,true,false,off,destination differs from the source when quiet)

$(BUILD_DIR):
	mkdir -p $@

clean:
	rm -rf $(BUILD_DIR)
