# Murphi models of the reorder protocol, run by hand outside CI

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16 -pthread

# The cycle model runs twice: with pending accepts as heads, and with the grant view registered
MODELS := reorder_messages checker_pipeline checker_pipeline_registered

.PHONY: model model-bad model-tool
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(addprefix model-run-,$(MODELS))

model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }

$(MODEL_BUILD)/checker_pipeline_registered.m: model/checker_pipeline.m
	mkdir -p $(@D)
	sed 's/^  REGISTERED_GRANT_VIEW: false;/  REGISTERED_GRANT_VIEW: true;/' $< > $@
	grep -q '^  REGISTERED_GRANT_VIEW: true;' $@

$(MODEL_BUILD)/checker_pipeline_registered.c: $(MODEL_BUILD)/checker_pipeline_registered.m | model-tool
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --pack-state off --value-type int16_t --output $@ $<

# Bad input of the cycle model: headers compared with the oldest two prefetch registers only
$(MODEL_BUILD)/checker_pipeline_two.m: model/checker_pipeline.m
	mkdir -p $(@D)
	sed 's/^  COMPARE_ALL_REGISTERS: true;/  COMPARE_ALL_REGISTERS: false;/' $< > $@
	grep -q '^  COMPARE_ALL_REGISTERS: false;' $@

$(MODEL_BUILD)/checker_pipeline_two.c: $(MODEL_BUILD)/checker_pipeline_two.m | model-tool
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --pack-state off --value-type int16_t --output $@ $<

$(MODEL_BUILD)/%.c: model/%.m | model-tool
	mkdir -p $(@D)
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --pack-state off --value-type int16_t --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# A verifier that finds an error, or runs past the time limit, fails the target
model-run-%: $(MODEL_BUILD)/%.verifier
	@status=0; timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	sed -n 's/^[[:space:]]*\(cover ".*\)/$*: \1/p' $(MODEL_BUILD)/$*.log; \
	sed -n '/^State Space Explored/,$$p' $(MODEL_BUILD)/$*.log | sed 's/^/$*: /'; \
	if [ $$status -eq 124 ]; then echo "model $*: ran past $(MODEL_TIME_LIMIT) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A3 'error trace for' $(MODEL_BUILD)/$*.log >&2 || true; \
	  echo "model $*: failed, see $(MODEL_BUILD)/$*.log" >&2; exit 1; fi

# The bad input must stop on the check that a header finds a grant held in any prefetch register
model-bad: $(MODEL_BUILD)/checker_pipeline_two.verifier
	@status=0; timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/checker_pipeline_two.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'Assertion failed: .*header dropped although its grant is in a register' \
	  $(MODEL_BUILD)/checker_pipeline_two.log; then \
	  echo "model-bad: the check did not fail as expected, see $(MODEL_BUILD)/checker_pipeline_two.log" >&2; exit 1; fi; \
	echo "failed as expected: header dropped although its grant is in a register," \
	  "after $$(grep -c '^Rule "cycle"' $(MODEL_BUILD)/checker_pipeline_two.log) cycles"
