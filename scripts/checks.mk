# OWN CHECKS
# The project's own measurements on the final results of FLOW_VARIANT. For extracted parasitics, name
# sign-off's files, which it writes under its output folder as parasitics/SS.spef and parasitics/FF.spef:
#   make checks REPORT_SPEF_SLOW=build/signoff/dataout_engine/parasitics/SS.spef \
#     REPORT_SPEF_FAST=build/signoff/dataout_engine/parasitics/FF.spef
CHECKS_ODB ?= $(FLOW_RESULTS)/6_final.odb
CHECKS_SDC ?= $(FLOW_RESULTS)/6_final.sdc
CHECKS_NETLIST ?= $(FLOW_RESULTS)/6_final.v
CHECKS_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
CHECKS_LOGS ?= $(FLOW_REPORTS)/checks
CHECKS_WORK ?= $(FLOW_WORK)/objects/asap7/dataout_engine/$(FLOW_VARIANT)/checks
CHECKS_THREADS ?= 4
REPORT_SPEF_SLOW ?=
REPORT_SPEF_FAST ?=

CHECKS_OPENROAD = FLOW_HOME=$(FLOW_HOME) REPORT_ODB=$(CHECKS_ODB) REPORT_SDC=$(CHECKS_SDC) \
	REPORT_SPEF_SLOW=$(REPORT_SPEF_SLOW) REPORT_SPEF_FAST=$(REPORT_SPEF_FAST) \
	REPORT_ARRIVALS=$(CHECKS_LOGS)/clock_arrivals openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS)

# Runs one check into its log, prints its verdict lines and counts a failure.
define run_check
{ $(2); } > $(CHECKS_LOGS)/$(1).log 2>&1; status=$$?; \
grep -E '^$(1)\b.*\b(PASS|FAIL|ERROR|parasitics)\b' $(CHECKS_LOGS)/$(1).log; \
if [ $$status -ne 0 ]; then \
  echo "checks: $(1) exited with $$status, see $(CHECKS_LOGS)/$(1).log"; failed=$$((failed + 1)); \
fi
endef

.PHONY: checks

checks:
	@mkdir -p $(CHECKS_LOGS) $(CHECKS_WORK)
	@failed=0; \
	$(call run_check,clock_report,$(CHECKS_OPENROAD) $(CURDIR)/scripts/clock_report.tcl); \
	$(call run_check,cell_mix,$(CHECKS_OPENROAD) $(CURDIR)/scripts/cell_mix.tcl); \
	$(call run_check,scan_shift_sim,FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift_sim.py $(CHECKS_NETLIST) \
	  --chains $(CHECKS_CHAINS) --work $(CHECKS_WORK)/scan_shift_sim); \
	$(call run_check,xcheck_sim,FLOW_HOME=$(FLOW_HOME) python3 scripts/xcheck_sim.py $(CHECKS_NETLIST) \
	  --work $(CHECKS_WORK)/xcheck_sim); \
	if [ $$failed -ne 0 ]; then echo "checks: FAIL, $$failed of 4 scripts failed"; exit 1; fi; \
	echo "checks: PASS"
