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
.PHONY: help bench ci ci-signoff ci-early signoff release

help:
	@echo "targets: synth floorplan place cts global-route route finish clock-screen eco signoff release checks views views-compare pictures model bench ci ci-flow"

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
# Builds the design to GDS and runs the sign-off command on it. The clock screen first reads the TT
# clock slew from the flow's own extraction. Where it finds a register clock pin over the limit, the
# ECO stage repairs the routed database on that extraction into the variant $(ECO_VARIANT), and only
# that variant is signed off. Otherwise the flow's variant is signed off, and where that fails the ECO
# stage repairs it on sign-off's parasitics and sign-off runs again on the repaired variant. The
# project's own checks and the hand-off views then run on the variant that was signed off last, with
# its extracted parasitics. Each runs even when another fails, and the target fails if any does. It
# takes hours, so CI does not run it.
#
# Each stage runs alone, so it gets the cores that it can use: sign-off and both detailed routes
# SIGNOFF_THREADS and ROUTE_THREADS, the rest of the flow 8. A stopped run starts again from the last
# result that it saved: the flow's stages by their files, the clock screen and sign-off where their logs
# are newer than what they read, and the ECO stage from its edited or routed database.
# build/stage_times.txt gets one line for each stage that ran, with its start and end.
SIGNOFF_OUT = build/signoff/dataout_engine
SIGNOFF_ECO_OUT = build/signoff/dataout_engine_eco
SIGNOFF_THREADS ?= 12
STAGE_TIMES = build/stage_times.txt

# Runs sign-off on variant $(1) into $(2), or takes the verdict of the last run where its log is newer
# than the variant's GDS. The log is kept beside the output folder, which each run empties.
define signoff_variant
gds=$(FLOW_WORK)/results/asap7/dataout_engine/$(1)/6_final.gds; log=$(2).log; \
if [ -f $$log ] && [ $$log -nt $$gds ] && tail -1 $$log | grep -q '^SIGNOFF '; then \
  echo "signoff: $(1) judged before, $$(tail -1 $$log)"; \
else \
  start=$$(date +%s); \
  signoff run $(SIGNOFF_CONFIG) -D variant=$(1) -j $(SIGNOFF_THREADS) --out $(2) --record 2>&1 | tee $$log.part; \
  mv $$log.part $$log; \
  echo "signoff_$(1) $$start $$(date +%s)" >> $(STAGE_TIMES); \
fi; \
tail -1 $$log | grep -q '^SIGNOFF PASS'
endef

# Runs make target $(2) as stage $(1) and appends its times.
define timed_stage
start=$$(date +%s); $(MAKE) --no-print-directory $(2); stage_status=$$?; \
echo "$(1) $$start $$(date +%s)" >> $(STAGE_TIMES); [ $$stage_status -eq 0 ]
endef

signoff:
	@mkdir -p build/signoff
	@$(call timed_stage,synth,synth) || exit 1; \
	$(call timed_stage,floorplan,floorplan) || exit 1; \
	$(call timed_stage,place,place) || exit 1; \
	$(call timed_stage,cts,cts) || exit 1; \
	$(call timed_stage,global_route,global-route) || exit 1; \
	$(call timed_stage,route,route) || exit 1; \
	$(call timed_stage,finish,finish) || exit 1; \
	$(call timed_stage,clock_screen,clock-screen) || exit 1
	@status=0; variant=$(FLOW_VARIANT); out=$(SIGNOFF_OUT); \
	over=$$(sed -n 's/^ECO: \([0-9]*\) clock drivers over .*/\1/p' $(CLOCK_SCREEN_LOG)); \
	if [ "$$over" -gt 0 ]; then \
	  echo "signoff: $(FLOW_VARIANT) has $$over clock drivers over $(ECO_CLOCK_SLEW) ps at TT, ECO stage into $(ECO_VARIANT)"; \
	  $(call timed_stage,eco,eco ECO_SPEF_DIR=$(FLOW_PARASITICS)) || exit 1; \
	  variant=$(ECO_VARIANT); out=$(SIGNOFF_ECO_OUT); \
	  $(call signoff_variant,$(ECO_VARIANT),$(SIGNOFF_ECO_OUT)) || status=1; \
	elif ! { $(call signoff_variant,$(FLOW_VARIANT),$(SIGNOFF_OUT)); }; then \
	  echo "signoff: $(FLOW_VARIANT) failed, ECO stage into $(ECO_VARIANT)"; \
	  $(call timed_stage,eco,eco ECO_SPEF_DIR=$(SIGNOFF_OUT)/parasitics) || exit 1; \
	  variant=$(ECO_VARIANT); out=$(SIGNOFF_ECO_OUT); \
	  $(call signoff_variant,$(ECO_VARIANT),$(SIGNOFF_ECO_OUT)) || status=1; \
	fi; \
	echo "$$variant" > build/signoff/variant.txt; \
	$(call timed_stage,checks,checks FLOW_VARIANT=$$variant REPORT_SPEF_SLOW=$$out/parasitics/SS.spef \
	  REPORT_SPEF_FAST=$$out/parasitics/FF.spef) || status=1; \
	$(call timed_stage,views,views FLOW_VARIANT=$$variant VIEWS_PARASITICS=$(CURDIR)/$$out/parasitics) \
	  || status=1; \
	exit $$status

# RELEASE
# The release bars on the variant that make signoff judged last.
SIGNOFF_RELEASE_OUT = build/signoff/release

release:
	@variant=$$(cat build/signoff/variant.txt) || exit 1; start=$$(date +%s); \
	signoff run $(SIGNOFF_CONFIG) -D variant=$$variant -j $(SIGNOFF_THREADS) --release \
	  --out $(SIGNOFF_RELEASE_OUT) 2>&1 | tee $(SIGNOFF_RELEASE_OUT).log; \
	echo "release $$start $$(date +%s)" >> $(STAGE_TIMES); \
	tail -1 $(SIGNOFF_RELEASE_OUT).log | grep -q '^SIGNOFF PASS'
