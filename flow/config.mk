export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_DIR := $(PROJECT_DIR)/flow

# DESIGN
export DESIGN_NAME = dataout_engine
export DESIGN_NICKNAME = dataout_engine
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export R2T_DEPTH ?= 32
export VERILOG_TOP_PARAMS = R2T_DEPTH $(R2T_DEPTH)
export SDC_FILE = $(PROJECT_DIR)/constraints/dataout_engine.sdc

# MACROS
export MACRO_MASTERS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_MASTERS),$(LIB_DIR)/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at the slow corner, and every later stage times both sign-off corners.
# The macros have a typical view only, so the same view serves both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) gives slow carry chains at the slow corner.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_canonicalize.tcl
export SYNTH_MINIMUM_KEEP_SIZE = 0
# The R2T scheduler's entry queue (R2T_DEPTH x about 150 bits) is built from flops on purpose.
export SYNTH_MEMORY_MAX_BITS = 16384

# FLOORPLAN
# The outline is fixed at RTL freeze from the routed cell area of the first full pass, at 54% and
# 1.6:1. Without CORE_SIZE, floorplan.tcl sizes the core from the synthesized area. The core is five
# sites wider than at freeze, the most that the specification's die area allows, to take the cells of
# the sequence and abort fixes at 54%.
export CORE_SIZE = 294.030x181.980
export CORE_TARGET_UTILIZATION = 54
export CORE_ASPECT = 1.6
export CORE_MARGIN_UM = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_cleanup.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export SCAN_CHAINS = 16
export PLACE_DENSITY = 0.50
# Global placement stops at 18% overflow, just after its second timing-driven repair at 19%. Run to the
# default 10%, it spread the cells 15% more wire after that repair, and the repair before the tree then
# buffered 463 nets and left -7 ps at placement (run rel6). At 18% it buffered 10 nets and left +62 ps.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.18
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The clock tree's nets run on M6 and M7, the layers that its wire estimate assumes. On M5 to M7 the
# router put their vertical runs on M5, and extraction read the trunk and leaf stages 20 to 30% slower
# than the estimate (run close3).
export MIN_CLK_ROUTING_LAYER = M6

# CLOCK TREE
# Port budgets count from the mean clock arrival, which exists only once the tree is built, so
# timing repair waits for cts_post.tcl, which reads the SDC again. The flow unsets SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export CTS_SDC_FILE = $(PROJECT_DIR)/constraints/dataout_engine.sdc
# The tree builder gets only the root net below the trunk, since the clock gates are cloned down to
# leaf drivers by cts_pre.tcl. It puts the gates on a tree of their own, 16 to a leaf buffer. Only the
# two largest SLVT buffers are used, which gave 56 ps less insertion delay than the smaller ones in a
# trial on the placed database.
export CTS_ARGS = -clk_nets clock_root -sink_clustering_enable -repair_clock_nets \
  -macro_clustering_size 16 -macro_clustering_max_diameter 40 \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# REPAIR
# Hold is repaired at both corners, with the delay cells (HB*) that flow.mk leaves usable, since the
# SRAM inputs need 50 ps of hold each. The margins cover what sign-off's extraction took from the
# flow's estimate after global-route repair: 19.4 ps of setup at SS in run close1 (26.3 to 6.9) and
# 11.1 ps of hold at FF in run close3 (10.0 to -1.1), with about 3 ps kept over each.
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 14
export SLEW_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_layer_rc.tcl
