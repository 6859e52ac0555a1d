# HAND-OFF VIEWS
# Views of the routed FLOW_VARIANT, into build/views/$(FLOW_VARIANT). The timing views and the SPEF take
# sign-off's extracted parasitics, which it writes under its output folder.
VIEWS_DIR ?= $(CURDIR)/build/views/$(FLOW_VARIANT)
VIEWS_PARASITICS ?= $(CURDIR)/build/signoff/dataout_engine/parasitics
VIEWS_THREADS ?= 4
VIEWS_MODES = func shift capture
VIEWS_CORNERS = SS FF

VIEWS_RUN = $(ORFS_MAKE) NUM_CORES=$(VIEWS_THREADS) LOG_DIR=$(VIEWS_DIR)/logs run \
	VIEWS_ODB=$(FLOW_RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS_DIR)

# Runs flow/views_NAME.tcl into logs/LOG.log and prints its summary lines.
define views_session
$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null \
  || { tail -5 $(VIEWS_DIR)/logs/$(2).log; echo "views: $(2) failed, see $(VIEWS_DIR)/logs/$(2).log"; exit 1; }; \
grep '^views_' $(VIEWS_DIR)/logs/$(2).log
endef

.PHONY: views views-gds views-lef views-netlist views-sdc views-liberty views-spef views-compare

views: views-gds views-lef views-netlist views-sdc views-liberty views-spef

views-gds:
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/dataout_engine.gds

views-lef:
	@mkdir -p $(VIEWS_DIR)/logs
	@$(call views_session,lef,lef,VIEWS_LEF=$(VIEWS_DIR)/dataout_engine.lef)

views-netlist:
	@mkdir -p $(VIEWS_DIR)/logs
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS_DIR)/dataout_engine.v
	@$(call views_session,netlist,netlist,VIEWS_NETLIST=$(VIEWS_DIR)/dataout_engine.pg.v)

# The port budgets count from a register's clock arrival, which differs between the corners, so each
# mode has a boundary SDC per corner.
views-sdc:
	@mkdir -p $(VIEWS_DIR)/logs
	@for corner in $(VIEWS_CORNERS); do \
	  for mode in $(VIEWS_MODES); do \
	    $(call views_session,boundary,sdc_$${mode}_$${corner},VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
	      VIEWS_MODE_SDC=$(CURDIR)/constraints/dataout_engine.sdc VIEWS_SPEF=$(VIEWS_PARASITICS)/$$corner.spef \
	      VIEWS_SDC=$(VIEWS_DIR)/dataout_engine_$${mode}_$${corner}.sdc) || exit 1; \
	  done; \
	done

views-liberty: views-sdc
	@for corner in $(VIEWS_CORNERS); do \
	  $(call views_session,liberty,liberty_$${corner},VIEWS_CORNER=$$corner \
	    VIEWS_SDC=$(VIEWS_DIR)/dataout_engine_func_$${corner}.sdc VIEWS_SPEF=$(VIEWS_PARASITICS)/$$corner.spef \
	    VIEWS_MODEL_SDC=$(VIEWS_DIR)/work/dataout_engine_func_$${corner}_model.sdc \
	    VIEWS_LIBERTY=$(VIEWS_DIR)/dataout_engine_$${corner}.lib) || exit 1; \
	done

views-spef:
	@mkdir -p $(VIEWS_DIR)
	for corner in $(VIEWS_CORNERS); do \
	  cp $(VIEWS_PARASITICS)/$$corner.spef $(VIEWS_DIR)/dataout_engine_$$corner.spef || exit 1; \
	done

# Reads the LEF and Liberty views back around a wrapper and times its ports against the routed block
# with the same parasitics, in func at each corner.
views-compare: views-lef views-liberty
	@for corner in $(VIEWS_CORNERS); do \
	  for side in mode boundary flat abstract; do \
	    $(call views_session,compare,compare_$${corner}_$${side},VIEWS_CORNER=$$corner VIEWS_SIDE=$$side \
	      VIEWS_MODE_SDC=$(CURDIR)/constraints/dataout_engine.sdc VIEWS_SPEF=$(VIEWS_PARASITICS)/$$corner.spef \
	      VIEWS_SDC=$(VIEWS_DIR)/dataout_engine_func_$${corner}.sdc VIEWS_LEF=$(VIEWS_DIR)/dataout_engine.lef \
	      VIEWS_MODEL_SDC=$(VIEWS_DIR)/work/dataout_engine_func_$${corner}_model.sdc \
	      VIEWS_LIBERTY=$(VIEWS_DIR)/dataout_engine_$${corner}.lib VIEWS_NETLIST=$(VIEWS_DIR)/dataout_engine.v) \
	      || exit 1; \
	  done; \
	done
