# ECO ON THE ROUTED DATABASE
# Repairs the final database of FLOW_VARIANT on extracted parasitics, the flow's own or sign-off's, and
# routes the change, into the variant ECO_VARIANT. Then it runs the flow's own fill, final report and GDS
# steps there. Sign-off reads the result with variant=$(ECO_VARIANT).
#   make eco FLOW_VARIANT=base ECO_SPEF_DIR=build/signoff/dataout_engine/parasitics
# ECO_LOCK is a command prefix for the session that routes, such as a flock on a shared machine.
ECO_VARIANT ?= $(FLOW_VARIANT)_eco
ECO_SPEF_DIR ?= build/signoff/dataout_engine/parasitics
ECO_THREADS = 4
ECO_ROUTE_THREADS ?= $(ROUTE_THREADS)
ECO_LOCK ?=
ECO_RESULTS = $(FLOW_WORK)/results/asap7/dataout_engine/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/asap7/dataout_engine/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/dataout_engine/$(ECO_VARIANT)

# Margins, in ps and percent, for what the rerouted nets add to the estimate
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 5
ECO_SLEW_MARGIN ?= 5
ECO_CLOCK_SLEW ?= 60
ECO_CLOCK_SLEW_MARGIN ?= 4
ECO_SWAP_MARGIN ?= 2
# Detailed routes started again after DRT-1231, each with one more net's wires removed
ECO_ROUTE_ROUNDS ?= 10

ECO_ORFS_BASE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) DONT_USE_CELLS='$(FLOW_DONT_USE_ROUTE)'
ECO_ORFS = $(ECO_ORFS_BASE) NUM_CORES=$(ECO_THREADS)
ECO_ORFS_ROUTE = $(ECO_ORFS_BASE) NUM_CORES=$(ECO_ROUTE_THREADS)

.PHONY: eco eco-edit eco-route eco-finish clock-screen flow-parasitics

# CLOCK SLEW SCREEN
# The flow's final report extracts with sign-off's rules and via resistances. In run rel4 its SPEF
# differed from each of sign-off's three only in the date and the hierarchy divider, so the TT clock
# slew can be read from it before sign-off. make signoff then sends a variant that misses the limit
# straight to the ECO stage, which takes the same SPEF for every corner, and signs off once.
FLOW_PARASITICS = $(FLOW_RESULTS)/parasitics
CLOCK_SCREEN_LOG = $(FLOW_WORK)/logs/asap7/dataout_engine/$(FLOW_VARIANT)/6_clock_screen.log

flow-parasitics:
	mkdir -p $(FLOW_PARASITICS)
	for corner in SS TT FF; do ln -sfn ../6_final.spef $(FLOW_PARASITICS)/$$corner.spef || exit 1; done

# Prints the count of clock drivers over ECO_CLOCK_SLEW at TT, from the log where it is newer than the
# final database. A log without that line fails.
clock-screen: flow-parasitics
	@if [ $(CLOCK_SCREEN_LOG) -nt $(FLOW_RESULTS)/6_final.odb ] && grep -q '^ECO: [0-9]* clock drivers over' $(CLOCK_SCREEN_LOG); then \
	  echo "clock screen: $(FLOW_VARIANT) read before"; \
	else \
	  $(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_clock_slew.tcl RUN_LOG_NAME_STEM=6_clock_screen \
	    ECO_ODB=$(FLOW_RESULTS)/6_final.odb ECO_SDC=$(FLOW_RESULTS)/6_final.sdc \
	    ECO_SPEF_TYPICAL=$(FLOW_PARASITICS)/TT.spef \
	    ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_SLEW_MARGIN=$(ECO_CLOCK_SLEW_MARGIN) > /dev/null; \
	fi; \
	grep -E '^ECO: ' $(CLOCK_SCREEN_LOG) | sed 's/^ECO: /clock screen: /'; \
	grep -q '^ECO: [0-9]* clock drivers over' $(CLOCK_SCREEN_LOG) \
	  || { tail -20 $(CLOCK_SCREEN_LOG); echo "clock screen: no count in $(CLOCK_SCREEN_LOG)"; exit 1; }

# A stopped stage starts again from what it saved last: the GDS, the routed database or the edited one,
# each where it is newer than the database and the parasitics that it came from.
eco:
	@if [ $(ECO_RESULTS)/6_final.gds -nt $(ECO_RESULTS)/5_route.odb ] && \
	    [ $(ECO_RESULTS)/5_route.odb -nt $(ECO_RESULTS)/5_eco_edit.odb ] && \
	    [ $(ECO_RESULTS)/5_eco_edit.odb -nt $(FLOW_RESULTS)/6_final.odb ] && \
	    [ $(ECO_RESULTS)/5_eco_edit.odb -nt $(ECO_SPEF_DIR)/SS.spef ]; then \
	  echo "ECO: $(ECO_VARIANT) is up to date"; \
	elif [ $(ECO_RESULTS)/5_route.odb -nt $(ECO_RESULTS)/5_eco_edit.odb ] && \
	    [ $(ECO_RESULTS)/5_eco_edit.odb -nt $(FLOW_RESULTS)/6_final.odb ] && \
	    [ $(ECO_RESULTS)/5_eco_edit.odb -nt $(ECO_SPEF_DIR)/SS.spef ]; then \
	  echo "ECO: routed database of $(ECO_VARIANT) kept, finishing"; \
	  $(MAKE) --no-print-directory eco-finish; \
	elif [ $(ECO_RESULTS)/5_eco_edit.odb -nt $(FLOW_RESULTS)/6_final.odb ] && \
	    [ $(ECO_RESULTS)/5_eco_edit.odb -nt $(ECO_SPEF_DIR)/SS.spef ]; then \
	  round=$$(( $$(cat $(ECO_RESULTS)/eco_pins.txt 2>/dev/null | wc -l) + 1 )); \
	  echo "ECO: edited database of $(ECO_VARIANT) kept, routing from round $$round"; \
	  $(MAKE) --no-print-directory eco-route ECO_ROUND=$$round; \
	else \
	  $(MAKE) --no-print-directory eco-edit && $(MAKE) --no-print-directory eco-route ECO_ROUND=1; \
	fi

eco-edit:
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/scan_chains.txt $(ECO_RESULTS)/
	rm -f $(ECO_RESULTS)/5_eco_edit.odb $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/eco_pins.txt \
	  $(ECO_RESULTS)/eco_clock_split.txt
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_clock_slew.tcl \
	  ECO_ODB=$(FLOW_RESULTS)/6_final.odb ECO_SDC=$(FLOW_RESULTS)/6_final.sdc \
	  ECO_SPEF_TYPICAL=$(abspath $(ECO_SPEF_DIR))/TT.spef \
	  ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_SLEW_MARGIN=$(ECO_CLOCK_SLEW_MARGIN) \
	  > $(ECO_LOGS)/5_3_eco_clock_slew.log 2>&1
	grep -E '^ECO: ' $(ECO_LOGS)/5_3_eco_clock_slew.log
	test -f $(ECO_RESULTS)/eco_clock_split.txt || { tail -20 $(ECO_LOGS)/5_3_eco_clock_slew.log; exit 1; }
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  ECO_ODB=$(FLOW_RESULTS)/6_final.odb ECO_SDC=$(FLOW_RESULTS)/6_final.sdc \
	  ECO_SPEF_SLOW=$(abspath $(ECO_SPEF_DIR))/SS.spef ECO_SPEF_FAST=$(abspath $(ECO_SPEF_DIR))/FF.spef \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	  > $(ECO_LOGS)/5_4_eco.log 2>&1
	grep -E '^ECO: ' $(ECO_LOGS)/5_4_eco.log
	test -f $(ECO_RESULTS)/5_eco_edit.odb || { tail -20 $(ECO_LOGS)/5_4_eco.log; exit 1; }

# Routes the edited database in rounds from ECO_ROUND, so that a stopped route can go on from the
# pins already in eco_pins.txt. A round that stops on anything but DRT-1231 ends the stage.
ECO_ROUND ?= 1

eco-route:
	rm -f $(ECO_RESULTS)/5_route.odb
	round=$(ECO_ROUND); \
	while :; do \
	  $(ECO_LOCK) $(ECO_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl ECO_SWAP_MARGIN=$(ECO_SWAP_MARGIN) \
	    > $(ECO_LOGS)/5_5_eco_route_$$round.log 2>&1; \
	  grep -E '^ECO: ' $(ECO_LOGS)/5_5_eco_route_$$round.log; \
	  if [ -f $(ECO_RESULTS)/5_route.odb ]; then break; fi; \
	  pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' \
	    $(ECO_LOGS)/5_5_eco_route_$$round.log); \
	  if [ -z "$$pins" ] || [ $$round -ge $(ECO_ROUTE_ROUNDS) ]; then \
	    tail -20 $(ECO_LOGS)/5_5_eco_route_$$round.log; exit 1; \
	  fi; \
	  for pin in $$pins; do \
	    if grep -qxF "$$pin" $(ECO_RESULTS)/eco_pins.txt 2>/dev/null; then \
	      echo "ECO: DRT-1231 again at $$pin after its net was routed again"; exit 1; \
	    fi; \
	    echo "ECO: round $$round stopped at $$pin (DRT-1231)"; \
	    echo "$$pin" >> $(ECO_RESULTS)/eco_pins.txt; \
	  done; \
	  round=$$((round + 1)); \
	done
	$(MAKE) --no-print-directory eco-finish

eco-finish:
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
