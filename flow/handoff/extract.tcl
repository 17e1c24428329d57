# Extraction of one level at one corner

set corner $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_ODB)
puts "handoff extraction: [[ord::get_db_block] getName], corner $corner"

# Extract with the kit's nominal rules and scale the capacitance to the
# corner's spread, as the lane views do
set spread [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
adjust_rc -cc_factor $spread -gndc_factor $spread
write_spef $::env(HANDOFF_SPEF)
