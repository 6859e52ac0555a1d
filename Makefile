.DEFAULT_GOAL := help

SIGNOFF_CONFIG = signoff/dataout_engine.toml

include flow/flow.mk

# MODELS
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
.PHONY: model
model:
	$(MAKE) -C model
endif

# SIGN-OFF
.PHONY: help bench ci ci-signoff ci-early signoff

help:
	@echo "targets: synth floorplan place model bench ci ci-flow signoff"

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out build/signoff/bench

# CI: the bench with coverage and mutants, the flow through global placement with its checks, and the
# early sign-off of the placed database.
ci: ci-signoff ci-flow ci-early

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 12

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early build/flow/results/asap7/dataout_engine/ci/3_3_ci_legal.odb \
	  --out build/signoff/early -j 8

signoff:
	signoff run $(SIGNOFF_CONFIG)
