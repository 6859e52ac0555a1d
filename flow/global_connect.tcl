# SUPPLY CONNECTIONS
# Placement adds port and repair buffers after the grid was built. They join VDD and VSS by the
# rules that pdn.tcl stored in the database.
global_connect
