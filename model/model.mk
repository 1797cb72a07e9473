# MURPHI MODELS

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

.PHONY: model
model: $(MODEL_BUILD)/messages.log $(MODEL_BUILD)/fence_pipeline.log

# The pipeline model runs after the message model and only if it passed.
$(MODEL_BUILD)/fence_pipeline.log: | $(MODEL_BUILD)/messages.log

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) $< -o $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when it finishes in time and reports no error.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@status=0; timeout $(MODEL_TIMEOUT) ./$< > $@.run 2>&1 || status=$$?; \
	grep -A 2 'trace for the error' $@.run || true; \
	grep -A 2 'State Space Explored' $@.run | tail -n 1 || true; \
	if [ $$status -eq 124 ]; then echo "$*: no result in $(MODEL_TIMEOUT) s"; exit 1; fi; \
	grep -q 'No error found' $@.run || { echo "$*: failed, see $@.run"; exit 1; }
	@mv $@.run $@
