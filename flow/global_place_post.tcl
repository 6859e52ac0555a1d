source $::env(FLOW_DIR)/port_release.tcl
source $::env(FLOW_DIR)/bank_row_cells.tcl
