# ----------------------------------------------------------------------------
# murphi.mk: protocol models checked with rumur
# ----------------------------------------------------------------------------

MODEL_DIR    = $(BUILD)/model
RUMUR        = rumur
RUMUR_CHECKS = --deadlock-detection stuck --pack-state off --colour off
RUMUR_FLAGS  = --threads 2 $(RUMUR_CHECKS)
PLANT_FLAGS  = --threads 1 $(RUMUR_CHECKS)
MODEL_CC     = cc -O2 -mcx16
MODEL_LIMIT  = 300

.PHONY: model
model: rumur-present $(MODEL_DIR)/link $(MODEL_DIR)/gather $(MODEL_DIR)/trace \
       $(MODEL_DIR)/link-planted $(MODEL_DIR)/link-restore-planted \
       $(MODEL_DIR)/link-reconnect-planted $(MODEL_DIR)/link-begin-planted \
       $(MODEL_DIR)/gather-planted $(MODEL_DIR)/trace-planted
	@echo "model: link"
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/link > $(MODEL_DIR)/link.log 2>&1
	grep -q "No error found" $(MODEL_DIR)/link.log
	@echo "model: gather"
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/gather > $(MODEL_DIR)/gather.log 2>&1
	grep -q "No error found" $(MODEL_DIR)/gather.log
	@echo "model: trace"
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/trace > $(MODEL_DIR)/trace.log 2>&1
	grep -q "No error found" $(MODEL_DIR)/trace.log

	@echo "model: planted bugs must be caught"
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/link-planted > $(MODEL_DIR)/link-planted.log 2>&1; test $$? -eq 1
	grep -q "result from the wrong map" $(MODEL_DIR)/link-planted.log
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/link-restore-planted > $(MODEL_DIR)/link-restore-planted.log 2>&1; test $$? -eq 1
	grep -q "result checked with less margin than the host set" $(MODEL_DIR)/link-restore-planted.log
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/link-reconnect-planted > $(MODEL_DIR)/link-reconnect-planted.log 2>&1; test $$? -eq 1
	grep -q "result checked with less margin than the host set" $(MODEL_DIR)/link-reconnect-planted.log
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/link-begin-planted > $(MODEL_DIR)/link-begin-planted.log 2>&1; test $$? -eq 1
	grep -q "an open load has no valid map" $(MODEL_DIR)/link-begin-planted.log
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/gather-planted > $(MODEL_DIR)/gather-planted.log 2>&1; test $$? -eq 1
	grep -q "word issued after its box retired" $(MODEL_DIR)/gather-planted.log
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/trace-planted > $(MODEL_DIR)/trace-planted.log 2>&1; test $$? -eq 1
	grep -q "record written while a read holds the buffer" $(MODEL_DIR)/trace-planted.log
	@grep -h "states, " $(MODEL_DIR)/link.log $(MODEL_DIR)/gather.log $(MODEL_DIR)/trace.log
	@echo "model: passed"

# Planted bugs
# The load barrier no longer waits for idle lanes, or leaves the old map
# valid, and a box retires with a word still in its window. The host resends
# without writing the margin back, or writes it back only after a reconnect.
# The trace dispatcher takes a TRACE_CONTROL write while a read is in
# progress. The cmp fails if the edit stops matching.
$(MODEL_DIR)/link-planted.m: model/murphi/link.m
	@mkdir -p $(MODEL_DIR)
	sed 's/queue\[0\]\.barrier & flying = 0 &/queue[0].barrier \&/' $< > $@
	! cmp -s $< $@

$(MODEL_DIR)/link-restore-planted.m: model/murphi/link.m
	@mkdir -p $(MODEL_DIR)
	sed '/^  restore := step < STEPS;$$/d' $< > $@
	! cmp -s $< $@

$(MODEL_DIR)/link-reconnect-planted.m: model/murphi/link.m
	@mkdir -p $(MODEL_DIR)
	sed -e '/^  restore := step < STEPS;$$/d' \
	    -e 's/^      start_replay();$$/&\n      restore := step < STEPS;/' $< > $@
	! cmp -s $< $@
	grep -q '^      restore := step < STEPS;$$' $@

$(MODEL_DIR)/link-begin-planted.m: model/murphi/link.m
	@mkdir -p $(MODEL_DIR)
	sed '/^  map_number := queue\[0\]\.map;$$/{n;/^  map_valid := false;$$/d}' $< > $@
	! cmp -s $< $@

$(MODEL_DIR)/gather-planted.m: model/murphi/gather.m
	@mkdir -p $(MODEL_DIR)
	sed '/& !window_holds(s, slot)$$/d' $< > $@
	! cmp -s $< $@

$(MODEL_DIR)/trace-planted.m: model/murphi/trace.m
	@mkdir -p $(MODEL_DIR)
	sed '/^  & read_state = NONE$$/d' $< > $@
	! cmp -s $< $@

# Verifiers
.PHONY: rumur-present
rumur-present:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) is not installed (apt-get install rumur)" >&2; exit 1; }

$(MODEL_DIR)/%.c: model/murphi/%.m mk/murphi.mk | rumur-present
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# A planted verifier runs on one thread. With two, the thread that reaches
# an error first varies, and another assertion than the expected one can stop
# the run.
$(MODEL_DIR)/%-planted.c: $(MODEL_DIR)/%-planted.m mk/murphi.mk | rumur-present
	$(RUMUR) $(PLANT_FLAGS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread
