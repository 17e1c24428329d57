# Lane timing view and abstract for one corner

set corner $::env(LANE_VIEW_CORNER)
set stage $::env(LANE_VIEW_STAGE)
set views $::env(LANE_VIEWS)
puts "Lane views: stage $stage, corner $corner"

# Load one corner only. With several loaded, every view gets the slow
# corner's clock-to-output, which would hide hold misses at the top.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the implementation constraints without the clock port's driver, so
# that every scan and BIST arc is in the view and no arc counts the driver
set ::lane_views 1
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match 6_* $stage]} {
  # Extract the routed wires and scale their capacitance to the corner,
  # as sign-off does with the kit's nominal rules
  set spread [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $spread -gndc_factor $spread
  write_spef $views/kcal_lane_$corner.spef
  read_spef $views/kcal_lane_$corner.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The top supplies the source latency, so the view must not hold it
set_clock_latency -source 0 [all_clocks]

# Write the registers' mean clock latency. The view's clock-tree paths give
# only the earliest and latest register, and the top aligns its own
# registers with this mean.
set mean [mean_clock_arrival clk]
set handle [open $views/kcal_lane_${corner}_clock.txt w]
puts $handle [format "clk_register_mean_ns %.4f" $mean]
close $handle
puts [format "Lane views: %s registers' mean clock latency %.3f ns" $corner $mean]
write_timing_model -library_name kcal_lane_$corner -cell_name kcal_lane $views/kcal_lane_$corner.lib

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/kcal_lane.lef
}
