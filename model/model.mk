# TOOLS AND LIMITS
MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

# RUNS
# Each run is a model file and the constants it overrides (NAME=VALUE).
protocol_MODEL := protocol
protocol_SETTINGS :=
protocol-stream_MODEL := protocol
protocol-stream_SETTINGS := STREAM=true CHECK_LIVENESS=true
protocol-liveness_MODEL := protocol
protocol-liveness_SETTINGS := WATCHING=false CHECK_LIVENESS=true
pipeline-tlb_MODEL := pipeline
pipeline-tlb_SETTINGS := PWC_REQUESTS=false BATCHES=1
pipeline-pwc_MODEL := pipeline
pipeline-pwc_SETTINGS := TLB_REQUESTS=false

MODEL_RUNS := protocol protocol-stream protocol-liveness pipeline-tlb pipeline-pwc

# COUNTEREXAMPLES
# Each rule as first written must fail with the message given, so every check is seen to fail.
ea-directory-mark_MODEL := protocol
ea-directory-mark_SETTINGS := MARK_EA_DIRECTORY_BY_PROCESS=false
ea-directory-mark_EXPECT := walk that read the old value live after sync_ack
splinter-at-write_MODEL := protocol
splinter-at-write_SETTINGS := SPLINTER_SET_IN_ISSUE_SLOT=false
splinter-at-write_EXPECT := entry of the old value valid after sync_ack
start-at-arrival_MODEL := protocol
start-at-arrival_SETTINGS := START_SEES_ARRIVAL=false
start-at-arrival_EXPECT := walk that read the old value live after sync_ack
unstamped-marks_MODEL := protocol
unstamped-marks_SETTINGS := STREAM=true CHECK_LIVENESS=true MARKS_STAMPED=false
unstamped-marks_EXPECT := liveness property "every sync is acknowledged" violated
clear-all-at-edge-5_MODEL := pipeline
clear-all-at-edge-5_SETTINGS := PWC_REQUESTS=false BATCHES=1 CLEAR_ALL_EDGE=5
clear-all-at-edge-5_EXPECT := fill issued after the all-scope invalidation is cleared by it
valid-read-before-clear_MODEL := pipeline
valid-read-before-clear_SETTINGS := PWC_REQUESTS=false BATCHES=1 LOOKUP_SAMPLES_AFTER_CLEAR=false
valid-read-before-clear_EXPECT := stale hit answered after sync_ack
no-edge-5-check_MODEL := pipeline
no-edge-5-check_SETTINGS := PWC_REQUESTS=false BATCHES=1 LOOKUP_CHECKS_EDGE_5=false
no-edge-5-check_EXPECT := stale hit answered after sync_ack
ack-before-responses_MODEL := pipeline
ack-before-responses_SETTINGS := PWC_REQUESTS=false BATCHES=1 ACK_WAITS_FOR_RESPONSES=false
ack-before-responses_EXPECT := stale hit answered after sync_ack
no-empty-slot_MODEL := pipeline
no-empty-slot_SETTINGS := TLB_REQUESTS=false EMPTY_SLOT_AFTER_PWC_FILL=false
no-empty-slot_EXPECT := page-walk cache SRAM read and written at one edge
batch-freed-at-issue_MODEL := pipeline
batch-freed-at-issue_SETTINGS := TLB_REQUESTS=false FREE_AFTER_LAST_READ=false
batch-freed-at-issue_EXPECT := sweep compare with a free batch register set

MODEL_COUNTEREXAMPLES := ea-directory-mark splinter-at-write start-at-arrival unstamped-marks \
	clear-all-at-edge-5 valid-read-before-clear no-edge-5-check ack-before-responses \
	no-empty-slot batch-freed-at-issue

.PHONY: model model-runs model-counterexamples model-tool
.SECONDARY:

model: model-runs model-counterexamples

model-runs: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).pass)

model-counterexamples: $(foreach run,$(MODEL_COUNTEREXAMPLES),$(MODEL_BUILD)/$(run).fail)

model-tool:
	@command -v $(RUMUR) >/dev/null || \
		{ echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }

# One sed expression per setting. The check after it fails if a constant was not found.
model_name = $(word 1,$(subst =, ,$(1)))
model_value = $(word 2,$(subst =, ,$(1)))
model_sed = $(foreach setting,$($(1)_SETTINGS), \
	-e 's/^\(  $(call model_name,$(setting)): \).*;/\1$(call model_value,$(setting));/')
model_check = $(foreach setting,$($(1)_SETTINGS), \
	grep -q '^  $(call model_name,$(setting)): $(call model_value,$(setting));' $(2) || \
	{ echo "model: $(setting) matches no constant"; exit 1; };)

$(MODEL_BUILD)/%.m: $(MODEL_DIR)/protocol.m $(MODEL_DIR)/pipeline.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	sed -e "" $(call model_sed,$*) $(MODEL_DIR)/$($*_MODEL).m > $@.tmp
	@$(call model_check,$*,$@.tmp)
	mv $@.tmp $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off \
		--set-capacity 1073741824 --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run that finds an error, crashes or passes the time limit fails.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^	[0-9]+ states' $(MODEL_BUILD)/$*.log | tail -n 1 | awk '{print $$1}'); \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, time limit of $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
		grep -E 'failed|violated|read of undefined|error' $(MODEL_BUILD)/$*.log | grep -v '^	 thread' | head -n 5; \
		echo "model $*: FAIL, see $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	echo "model $*: pass, $$states states, $$seconds s" | tee $@

# A counterexample run passes only when the checker reports the expected error.
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
		echo "model $*: FAIL, no counterexample within $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -qF '$($*_EXPECT)' $(MODEL_BUILD)/$*.log; then \
		echo 'model $*: FAIL, expected: $($*_EXPECT)'; \
		echo 'see $(MODEL_BUILD)/$*.log'; exit 1; fi; \
	echo "model $*: counterexample found, $$seconds s" | tee $@
