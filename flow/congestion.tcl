# CONGESTION AT PLACEMENT
# Global routing of the placed database with the flow's layer settings, to judge a placement
# before the clock tree. The congestion report lists the overflowing tiles for the GUI.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_placed.rpt
