# SCAN ENABLE IN THE FLOW
# The committed SDC holds scan_en at 0 in the functional mode. Held constant, its net of about
# 17,000 loads is never buffered and the shift paths get no hold repair, so the flow leaves it free.
# Sign-off times scan_en only in shift, where its tree has the 10 ns period less the port's 4 ns.
# The flow times it at the functional period, so it gives the port no outside delay there, which
# still asks more of the tree than sign-off does.
source /opt/signoff/sdc.tcl
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
