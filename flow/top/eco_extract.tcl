# Extract the routed wires of an electrical pass's input in a session of its own.
# Extraction drops the router's patches from the database in memory, so the
# session that repairs on these parasitics reads them from a file and keeps
# the routed wires of every net that it does not touch.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_pass_$::env(TOP_ECO_PASS).spef
