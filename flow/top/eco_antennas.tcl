# Top ECO antenna round

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set round $::env(TOP_ECO_ROUND)
read_db $::env(TOP_ECO_ROUTE_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_FLOW)/grt_pre.tcl
puts "Top ECO: pass $::env(TOP_ECO_PASS), antenna round $round from $::env(TOP_ECO_ROUTE_INPUT), router seed $::env(TOP_ECO_SEED)"

# Route the nets without wires from their guides: the nets that the
# electrical stage touched, or the diodes of the last round
detailed_route -output_drc $::env(REPORTS_DIR)/eco_antenna_route_drc_$::env(TOP_ECO_PASS)_$round.rpt -verbose 1 -or_seed $::env(TOP_ECO_SEED)

# Place diodes and leave their route to a new session while antennas remain.
# Routed in the session that placed them, one router worker twice ran alone
# for over 20 minutes, where a new session reached no violation.
if {$round < 3 && [check_antennas]} {
  repair_antennas
  write_db $::env(RESULTS_DIR)/6_eco_pass_$::env(TOP_ECO_PASS)_round_[expr {$round + 1}].odb
  puts "Top ECO: antennas remain after round $round"
  exit
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$::env(TOP_ECO_PASS).log

# Fill the rows again and tie every new cell to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the pass's routed and filled database
write_db $::env(RESULTS_DIR)/6_eco_pass_$::env(TOP_ECO_PASS).odb
