# Lane pin placement

source [file join [file dirname [info script]] pin_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [lane_pin_plan $block]

# Size the pins at the layer's minimum width and area
set layer [[[ord::get_db] getTech] findLayer $::lane_pin_layer]
set pin_width [expr {[$layer getWidth] / double($dbu)}]
set pin_length [expr {ceil([$layer getArea] / $pin_width * 200.0) / 200.0}]

# Place every signal port at its planned position
foreach entry $plan {
  lassign $entry name group x
  place_pin -pin_name $name -layer $::lane_pin_layer -location [list $x [expr {$pin_length / 2.0}]] \
    -pin_size [list $pin_width $pin_length] -force_to_die_boundary
}

# Fix the pins (FIRM is DEF's FIXED) so that the io placer and later
# stages leave them alone
foreach entry $plan {
  foreach pin [[$block findBTerm [lindex $entry 0]] getBPins] {
    $pin setPlacementStatus FIRM
  }
}

# Report each group's span
foreach {group first patterns} $::lane_pin_groups {
  set positions [lmap entry $plan {expr {[lindex $entry 1] eq $group ? [lindex $entry 2] : [continue]}}]
  utl::info FLW 857 [format "%s pins: %d on %s at the %s edge, x %.2f to %.2f um, pitch %.2f um" \
    $group [llength $positions] $::lane_pin_layer $::lane_pin_edge [lindex $positions 0] [lindex $positions end] $::lane_pin_pitch]
}
utl::info FLW 858 [format "keep-out on the %s edge from x %.2f um to the east corner" $::lane_pin_edge [lane_pin_keep_out $block]]
