# PROTOCOL MODELS
# Run outside CI with "make -C model model". Each checker is generated for four
# threads and must finish within five minutes.

BUILD ?= ../build/model
MODELS := messages pipeline

.PHONY: model $(MODELS)
.SECONDARY:

model: $(MODELS)

$(MODELS): %: $(BUILD)/%
	timeout 300 $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || { tail -n 60 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep -E "states, [0-9]+ rules fired" $(BUILD)/$*.log

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads 4 --deadlock-detection stuck --output $@ $<

$(BUILD):
	mkdir -p $@
