# Worst slack of the final top netlist under one constraint file

set corner $::env(VIEWS_CORNER)
set name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
puts "views slack: $::env(VIEWS_SDC), corner $corner"

read_liberty $::env(VIEWS_PLATFORM)/lib/sg13g2_stdcell_$name.lib
read_liberty $::env(VIEWS_LANE_VIEWS)/kcal_lane_$corner.lib
read_verilog $::env(VIEWS_NETLIST)
link_design kinglet_cal
read_spef $::env(VIEWS_SPEF)

# The project's constraints propagate the clocks once the tree is built.
# The hand-off constraints do it themselves.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "views slack: clock [get_name $clock] is not propagated"
  }
}
puts [format "slack setup %.5f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts [format "slack hold %.5f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
