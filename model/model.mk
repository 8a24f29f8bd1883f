# MURPHI MODELS
MODEL_BUILD := build/model
MODEL_NAMES := reorder merge
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR ?= rumur

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on any error or deadlock, and timeout gives 124 past five minutes.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1 || { tail -n 60 $@.part; echo "model: $* failed" >&2; exit 1; }
	@mv $@.part $@
	@grep -E 'states, .* rules fired' $@ | sed 's/^[[:space:]]*/$*: /'
