# Top timing repair after the clock tree

# Read the constraints again on the built tree, so that the port delays
# count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Align the lanes' registers with the top's, and delay the stream
# registers' clocks, then read the constraints again on the new mean arrival
source $::env(TOP_FLOW)/lane_skew.tcl
source $::env(TOP_FLOW)/stream_skew.tcl
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency

# Repair setup, then hold, at both corners
repair_timing_helper -setup
repair_timing_helper -hold

# Protect the nets that cross a lane edge
source $::env(TOP_FLOW)/antennas.tcl

# Legalize, and tie the tree, repair buffers and diodes to VDD and VSS
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
