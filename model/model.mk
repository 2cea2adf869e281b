# Murphi protocol models, checked with rumur (make model, outside CI)

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
RUMUR ?= rumur
MODEL_THREADS ?= 4
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODELS := dll_link replay_pipeline

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(MODELS))
	@status=0; \
	for name in $(MODELS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model: $$name"; \
	  if $(MODEL_BUILD)/$$name > $$log 2>&1 && grep -q "No error found" $$log; then \
	    grep -E "states, .* rules fired" $$log | sed 's/^[[:space:]]*/  /'; \
	  else \
	    sed -n '/error trace/,/End of the error trace/p' $$log | head -n 200; \
	    grep -E "failed|error|not hit" $$log | sed 's/^[[:space:]]*/  /'; \
	    echo "model: $$name FAILED, see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Generated checker, one per model
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(@D)
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
