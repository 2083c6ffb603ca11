# Murphi models

MODEL_DIR := build/model
MODEL_LIMIT := 300
RUMUR := rumur --threads 4 --colour off

MODELS := meter counter

.PHONY: model model-tool
.SECONDARY: $(MODELS:%=$(MODEL_DIR)/%) $(MODELS:%=$(MODEL_DIR)/%.c)

model: $(MODELS:%=model-%)

model-tool:
	command -v rumur > /dev/null || apt-get install -y rumur || (apt-get update && apt-get install -y rumur)
	mkdir -p $(MODEL_DIR)

$(MODEL_DIR)/%.c: model/murphi/%.m | model-tool
	$(RUMUR) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run one model and keep its log. A run past the limit fails like an error.
model-%: $(MODEL_DIR)/%
	@echo "model: checking $*, limit $(MODEL_LIMIT) s"
	@status=0; timeout $(MODEL_LIMIT) stdbuf -oL $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then grep -v 'states explored in' $(MODEL_DIR)/$*.log | tail -60; \
		echo "model: $* failed, trace in $(MODEL_DIR)/$*.log"; exit 1; fi; \
	echo "model: $* passed, $$(grep -E '^.[0-9]+ states, [0-9]+ rules fired' $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*//')"
