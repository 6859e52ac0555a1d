BUILD ?= ../build/model
MODELS := messages pipeline

.PHONY: model $(MODELS)
.SECONDARY:

model: $(MODELS)

# CHECK
# A checker that runs past five minutes fails, and its model must be cut down.
$(MODELS): %: $(BUILD)/%
	timeout 300 $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || { grep -A2 "error trace for" $(BUILD)/$*.log; tail -n 8 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep -E "states, [0-9]+ rules fired" $(BUILD)/$*.log

# BUILD
$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads 4 --deadlock-detection stuck --output $@ $<

$(BUILD):
	mkdir -p $@
