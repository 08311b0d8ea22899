BUILD ?= ../../build/model
RUMUR ?= rumur
CC ?= cc
MODELS := walk_messages lookup_pipeline

# The lookup pipeline model idles in place when no input changes, which the
# stuttering deadlock check would report, so progress is checked by the
# models' own invariants and liveness property instead.
RUMUR_FLAGS := --threads 4 --pack-state off --deadlock-detection off
CFLAGS := -O2 -mcx16

.PHONY: all $(MODELS)

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(MODELS): %: $(BUILD)/%
	@echo "model $@"
	@timeout 300 $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	grep -A2 "^State Space Explored" $(BUILD)/$@.log | tail -1; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
	  if [ $$status -eq 124 ]; then echo "$@: stopped after 300 s"; fi; \
	  grep -A4 "error trace for the error" $(BUILD)/$@.log; \
	  echo "$@: failed, see $(BUILD)/$@.log"; \
	  exit 1; \
	fi
