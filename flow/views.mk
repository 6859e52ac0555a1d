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

# The model from write_timing_model leaves out what the SDC's derates add to the block's setup and hold times and
# to its earliest output change. Its port figures are taken against the block's, and flow/views_margin.py adds
# the difference to each port's arcs.
views-liberty: views-sdc views-lef views-netlist
	@for corner in $(VIEWS_CORNERS); do \
	  $(call views_session,liberty,liberty_$${corner},VIEWS_CORNER=$$corner \
	    VIEWS_SDC=$(VIEWS_DIR)/dataout_engine_func_$${corner}.sdc VIEWS_SPEF=$(VIEWS_PARASITICS)/$$corner.spef \
	    VIEWS_MODEL_SDC=$(VIEWS_DIR)/work/dataout_engine_func_$${corner}_model.sdc \
	    VIEWS_LIBERTY_RAW=$(VIEWS_DIR)/work/dataout_engine_$${corner}_raw.lib) || exit 1; \
	  $(call views_compare_session,$${corner},flat,,) || exit 1; \
	  $(call views_compare_session,$${corner},raw,,$(VIEWS_DIR)/work/dataout_engine_$${corner}_raw.lib) || exit 1; \
	  python3 $(CURDIR)/flow/views_margin.py $(VIEWS_DIR)/work/dataout_engine_$${corner}_raw.lib \
	    $(VIEWS_DIR)/work/compare_$${corner}_flat.txt $(VIEWS_DIR)/work/compare_$${corner}_raw.txt \
	    $(VIEWS_DIR)/dataout_engine_$${corner}.lib $(VIEWS_DIR)/dataout_engine_$${corner}_early.lib \
	    $(VIEWS_DIR)/work/margins_$${corner}.txt || exit 1; \
	done

views-spef:
	@mkdir -p $(VIEWS_DIR)
	for corner in $(VIEWS_CORNERS); do \
	  cp $(VIEWS_PARASITICS)/$$corner.spef $(VIEWS_DIR)/dataout_engine_$$corner.spef || exit 1; \
	done

# One compare session at corner $(1), side $(2), mode $(3), with the Liberty view $(4) and its early view $(5).
define views_compare_session
$(call views_session,compare,compare_$(1)_$(2)$(if $(3),_$(3)),VIEWS_CORNER=$(1) VIEWS_SIDE=$(2) VIEWS_MODE=$(3) \
  VIEWS_MODE_SDC=$(CURDIR)/constraints/dataout_engine.sdc VIEWS_SPEF=$(VIEWS_PARASITICS)/$(1).spef \
  VIEWS_SDC=$(VIEWS_DIR)/dataout_engine_$(3)_$(1).sdc VIEWS_LEF=$(VIEWS_DIR)/dataout_engine.lef \
  VIEWS_MODEL_SDC=$(VIEWS_DIR)/work/dataout_engine_func_$(1)_model.sdc \
  VIEWS_LIBERTY=$(4) VIEWS_LIBERTY_EARLY=$(5) VIEWS_NETLIST=$(VIEWS_DIR)/dataout_engine.v)
endef

# Each boundary SDC against its mode, and the Liberty view read back around a wrapper against the routed block,
# at each corner. Stops at the first boundary SDC that moves a port slack, or where the model is optimistic at any
# port.
# VIEWS_COMPARE_LIBERTY and VIEWS_COMPARE_EARLY name other views to judge, with CORNER in their names. An empty
# early view leaves the late one for minimum delays too.
VIEWS_COMPARE_LIBERTY ?= $(VIEWS_DIR)/dataout_engine_CORNER.lib
VIEWS_COMPARE_EARLY ?= $(VIEWS_DIR)/dataout_engine_CORNER_early.lib

views-compare:
	@for corner in $(VIEWS_CORNERS); do \
	  for mode in $(VIEWS_MODES); do \
	    $(call views_compare_session,$${corner},mode,$${mode},) || exit 1; \
	    $(call views_compare_session,$${corner},boundary,$${mode},) || exit 1; \
	  done; \
	  liberty=$$(echo $(VIEWS_COMPARE_LIBERTY) | sed "s/CORNER/$$corner/"); \
	  early=$$(echo "$(VIEWS_COMPARE_EARLY)" | sed "s/CORNER/$$corner/"); \
	  $(call views_compare_session,$${corner},abstract,,$$liberty,$$early) || exit 1; \
	done; \
	echo "views-compare: PASS"
