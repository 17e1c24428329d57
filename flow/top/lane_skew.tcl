# Lane clock alignment

# The tree builder lines the top's registers up with each lane's latest
# register, from the view's clock-tree path, so the lanes' registers ran
# 0.3 ns ahead of the top's on average. Flat timing then counted the port
# budgets from a mean 0.27 ns earlier than the top's own. Delay each lane's
# clock pin until the lane's mean register latency, which the lane writes
# beside its views, meets the mean of the top's registers.
set lane_tolerance 0.05
set lane_buffer sg13g2_buf_8

# Parasitics for the new buffers' nets. The ECO gives its own, which keeps
# the extracted wires of every other net.
if {[info procs lane_parasitics] eq ""} {
  proc lane_parasitics {} {
    estimate_parasitics -placement
  }
}

# Read the lane's own register mean at the slow corner
set handle [open $::env(LANE_CLOCK_FILE)]
if {![regexp {clk_register_mean_ns\s+([0-9.]+)} [read $handle] -> lane_mean]} {
  error "lane_skew: no register mean in $::env(LANE_CLOCK_FILE)"
}
close $handle

# Offset of a lane's registers from the top's mean, at the slow corner
proc lane_offset {lane lane_mean} {
  lassign [::clock_arrival::measure clk] name pins means
  set corner [lindex [dict keys $means] 0]
  foreach key [dict keys $means] {
    if {[string match *slow* $key]} {
      set corner $key
    }
  }
  set pin [get_pins $lane/clk]
  set latency [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk $corner]
  return [expr {($latency - [dict get $means $corner]) * 1e9 + $lane_mean}]
}

# Add buffers at each lane's clock pin, one at a time
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  lassign [[[$block findInst $lane] findITerm clk] getAvgXY] - pin_x pin_y
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  set offset [lane_offset $lane $lane_mean]
  puts "lane_skew: $lane registers at [format %+.3f $offset] ns from the top's mean"
  set added 0
  set index 0
  while {$offset < -$lane_tolerance && $added < 8} {
    while {[$block findInst [set name lane_delay_${lane}_[incr index]]] ne "NULL"} {}
    insert_buffer -buffer_cell $lane_buffer -load_pins [get_pins $lane/clk] -location $location -buffer_name $name
    incr added
    lane_parasitics
    set offset [lane_offset $lane $lane_mean]
  }
  puts "lane_skew: $lane, $added buffers, registers at [format %+.3f $offset] ns from the top's mean"
}
