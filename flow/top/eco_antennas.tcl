# Top ECO antenna rounds

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_eco_electrical.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_FLOW)/grt_pre.tcl

# Route the diodes, then repair and route again while antennas remain
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_antenna_route_drc.rpt -verbose 1 -or_seed 7]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill the rows again and tie every new cell to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database as the fill stage of this variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_diodes.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
