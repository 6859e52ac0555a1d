.DEFAULT_GOAL := help

SIGNOFF_CONFIG = signoff/dataout_engine.toml

include flow/flow.mk
include scripts/checks.mk
include flow/views.mk
include flow/eco.mk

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
	@echo "targets: synth floorplan place cts global-route route finish checks views model bench ci ci-flow signoff"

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

# FULL SIGN-OFF
# Builds the design to GDS, then runs the sign-off command, the project's own checks and the hand-off
# views, the last two on sign-off's extracted parasitics. Each runs even when another fails, and the
# target fails if any does. It takes hours, so CI does not run it.
SIGNOFF_OUT = build/signoff/dataout_engine

signoff:
	$(MAKE) --no-print-directory finish
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) -j 8 --record || status=1; \
	$(MAKE) --no-print-directory checks REPORT_SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/SS.spef \
	  REPORT_SPEF_FAST=$(SIGNOFF_OUT)/parasitics/FF.spef || status=1; \
	$(MAKE) --no-print-directory views VIEWS_PARASITICS=$(CURDIR)/$(SIGNOFF_OUT)/parasitics || status=1; \
	exit $$status
