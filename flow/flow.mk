# ORFS RUNS
# Results land in build/flow/{results,logs,reports,objects}/asap7/dataout_engine/$(FLOW_VARIANT).
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/dataout_engine/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/dataout_engine/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS, so ours must come from the command line. Yosys maps every flop
# to DFFHQx4, which has no scan twin, unless it is barred. The weak xp cells are barred up to
# placement, since synthesis used the HB delay cells as plain buffers.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# From the clock tree on the xp cells are usable, so that hold repair has the HB delay cells. An
# earlier list meant to keep the other xp cells barred with a bracket set, which OpenSTA's patterns
# do not take, so it matched no cell and every earlier run repaired with all xp cells. Hold repair
# takes the one buffer with the most delay per area, HB4xp67. With HB3 and HB4 barred it takes
# HB2xp67: on one tree at the tree step, HB2xp67 repaired the same endpoints with 6,245 buffers in
# 455 um2, and HB1xp67 with 8,246 in 483 um2.
FLOW_DONT_USE_ROUTE = *x1p*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* HB3xp67* HB4xp67*

# Thread counts are pinned, so that a run repeats. Placement, the tree and global route keep 8, with which
# every recorded run was made. The detailed router runs alone, on ROUTE_THREADS. Its CPU time is the same on 8
# and 12 threads (4 h 13 min and 4 h 4 min in the first pass of runs rel5 and rel4), so 12 take two thirds of
# the time. The route's result does not depend on the count.
FLOW_THREADS = 8
ROUTE_THREADS ?= 12

ORFS_BASE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT)
ORFS_MAKE = $(ORFS_BASE) NUM_CORES=$(FLOW_THREADS)
ORFS = $(ORFS_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)
ORFS_ROUTE = $(ORFS_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE_ROUTE)' $(FLOW_ARGS)
ORFS_DETAILED_ROUTE = $(ORFS_BASE) NUM_CORES=$(ROUTE_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE_ROUTE)' $(FLOW_ARGS)

.PHONY: synth cell-report floorplan global-place place cts global-route route finish place-report check-floorplan congestion bank-crossings hold-report pictures run ci-flow flow-clean

synth:
	$(ORFS) synth
	$(MAKE) --no-print-directory cell-report CELL_REPORT_ODB=$(FLOW_RESULTS)/1_synth.odb

floorplan: synth
	$(ORFS) floorplan

global-place: floorplan
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory cell-report place-report check-floorplan

CELL_REPORT_ODB ?= $(FLOW_RESULTS)/3_place.odb

cell-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cell_report.tcl CELL_REPORT_ODB=$(CELL_REPORT_ODB) \
	  > $(FLOW_REPORTS)/cells_$(basename $(notdir $(CELL_REPORT_ODB))).log
	sed -n '/^unit/,/^threshold/p' $(FLOW_REPORTS)/cells_$(basename $(notdir $(CELL_REPORT_ODB))).log

REPORT_ODB ?= $(FLOW_RESULTS)/3_place.odb
REPORT_SDC ?= $(FLOW_RESULTS)/3_place.sdc
CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb

place-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/placed_report.tcl REPORT_ODB=$(REPORT_ODB) REPORT_SDC=$(REPORT_SDC) \
	  > $(FLOW_REPORTS)/placed_report.log
	grep -A12 '^==== SUMMARY' $(FLOW_REPORTS)/placed_report.log

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl CHECK_ODB=$(CHECK_ODB) \
	  > $(FLOW_REPORTS)/check_floorplan.log || { grep -E '^FAIL|CHECK' $(FLOW_REPORTS)/check_floorplan.log; exit 1; }
	grep -E '^FAIL|CHECK' $(FLOW_REPORTS)/check_floorplan.log

# From the clock tree on, the HB delay cells are usable. Placement is made first with the stricter
# list, since ORFS would otherwise build it as a prerequisite of the tree.
cts: floorplan
	$(ORFS) place
	$(ORFS_ROUTE) cts

global-route: cts
	$(ORFS_ROUTE) grt

route: global-route
	$(ORFS_DETAILED_ROUTE) route

finish: route
	$(ORFS_ROUTE) finish

congestion:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl > $(FLOW_REPORTS)/congestion_placed.log
	sed -n '/Final congestion report/,/^Total/p' $(FLOW_REPORTS)/congestion_placed.log

CROSSING_ODB ?= $(FLOW_RESULTS)/5_1_grt.odb
CROSSING_LIMIT_UM ?= 30

bank-crossings:
	CROSSING_ODB=$(CROSSING_ODB) CROSSING_LIMIT_UM=$(CROSSING_LIMIT_UM) openroad -exit -no_init -no_splash -threads 2 \
	  $(CURDIR)/flow/bank_crossings.tcl > $(FLOW_REPORTS)/bank_crossings.log 2>&1; \
	  status=$$?; grep '^bank_crossings' $(FLOW_REPORTS)/bank_crossings.log; exit $$status

HOLD_ODB ?= $(FLOW_RESULTS)/6_final.odb

hold-report:
	HOLD_ODB=$(HOLD_ODB) openroad -exit -no_init -no_splash -threads 2 $(CURDIR)/flow/hold_report.tcl \
	  > $(FLOW_REPORTS)/hold_report.log 2>&1; status=$$?; grep '^hold_report' $(FLOW_REPORTS)/hold_report.log; exit $$status

PICTURE_ODB ?= $(FLOW_RESULTS)/6_final.odb

# Placement, clock tree and routing pictures of PICTURE_ODB, 1800 pixels wide. The _readme copies are
# 900 pixels wide, for the README's width of 450, and are the ones kept in runs/.
pictures:
	mkdir -p $(FLOW_REPORTS)
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_DUMP=$(FLOW_REPORTS)/picture_dump.txt \
	  openroad -exit -no_init -no_splash -threads 4 flow/picture_dump.tcl > $(FLOW_REPORTS)/picture_dump.log
	python3 flow/picture_draw.py $(FLOW_REPORTS)/picture_dump.txt $(FLOW_REPORTS) --width 1800
	python3 flow/picture_draw.py $(FLOW_REPORTS)/picture_dump.txt $(FLOW_REPORTS) --width 900 --suffix _readme

# Any OpenROAD script in the flow's environment, as RUN_SCRIPT=...
run:
	$(ORFS) run

ci-flow:
	bash flow/ci_place.sh

flow-clean:
	rm -rf $(FLOW_WORK)/*/asap7/dataout_engine/$(FLOW_VARIANT)
