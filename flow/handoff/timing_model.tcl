# Top timing model at one corner

set corner $::env(HANDOFF_CORNER)
set name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
puts "handoff model: corner $corner"

# Load this corner alone, the lanes by their views of the same corner. With
# several loaded, every view gets the slow corner's clock-to-output.
read_liberty $::env(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$name.lib
read_liberty $::env(HANDOFF_LANE_VIEWS)/kcal_lane_$corner.lib
read_db $::env(HANDOFF_ODB)
read_sdc $::env(HANDOFF_MODEL_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# The chip supplies the source latency, so the model must not hold it
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name kinglet_cal_$corner -cell_name kinglet_cal $::env(HANDOFF_LIB)
puts "handoff model: wrote $::env(HANDOFF_LIB)"
