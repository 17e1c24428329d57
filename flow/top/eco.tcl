# Top timing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start $::env(TOP_ECO_START)
read_db $start
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
puts "Top ECO: [llength [$block getInsts]] instances from $start"

# Remove the fill so that new and resized cells find room, and follow the
# nets that the repair changes in global routing
remove_fillers
source $::env(TOP_FLOW)/grt_pre.tcl
global_route -start_incremental

# Note the layout before any edit
source $::env(TOP_FLOW)/eco_edit.tcl
eco_note_layout

# Split each clock buffer that drives more than the kit's fanout of 8. The
# tree builder leaves the root buffer of the pass-through stage clocks with
# 16 branches. A twin of the same size on the same input takes the half of
# the branches that lies east of the buffer, so both halves keep their delay.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match clkbuf_* [$inst getName]] || [$master getName] ni {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set sinks [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] <= 8} {
    continue
  }
  set by_x [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [$iterm getAvgXY] 1]}]]
  set twin [odb::dbInst_create $block $master "[$inst getName]_twin"]
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  set twin_net [odb::dbNet_create $block "[$output getName]_twin"]
  $twin_net setSigType CLOCK
  [$twin findITerm X] connect $twin_net
  foreach entry [lrange $by_x [expr {[llength $by_x] / 2}] end] {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  lassign [$inst getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  puts "Top ECO: [$inst getName] drove [llength $sinks] branches, [expr {[llength $sinks] - [llength $sinks] / 2}] now on [$twin getName]"
}
global_connect

# Buffer a clock gate's output where its only register lies over 100 um
# away, since the gate comes in one size. Breaking every long clock wire
# instead (repair_clock_nets) moved the latencies and cost 0.37 ns of setup.
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} {
    continue
  }
  lassign [[$gate findITerm GCLK] getAvgXY] - gate_x gate_y
  lassign [[lindex $loads 0] getAvgXY] - load_x load_y
  if {abs($load_x - $gate_x) + abs($load_y - $gate_y) <= 100000} {
    continue
  }
  set middle [list [expr {($gate_x + $load_x) / 2000.0}] [expr {($gate_y + $load_y) / 2000.0}]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location $middle \
    -buffer_name "[string map {. _} [$gate getName]]_buffer"
  puts "Top ECO: clock buffer between [$gate getName] and [[[lindex $loads 0] getInst] getName]"
}

# Buffer the ports that meet logic directly. Scan stitching after the
# floorplan tied the top chains' ends to their ports, after the flow had
# buffered the ports.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match scan_* [$bterm getName]] || $net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_(buf_|dlygate|antennanp)} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered} {
    continue
  }
  set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -buffer_name $name
  } else {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -load_pins [get_ports [$bterm getName]] -buffer_name $name
  }
  puts "Top ECO: buffer on [$bterm getName]"
}

# Scale the final extraction to each corner's spread. Extraction is not run
# here because it drops the router's patches from the database that this
# session routes again.
eco_corner_spefs [file rootname $start].spef $::env(RESULTS_DIR)/eco

# Delay the lanes' and the stream registers' clocks further where routing
# moved them before their targets
read_sdc constraints/kinglet_cal_func.sdc
set_propagated_clock [all_clocks]
proc stream_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
  }
}
proc lane_parasitics {} {
  stream_parasitics
}
stream_parasitics
source $::env(TOP_FLOW)/lane_skew.tcl
source $::env(TOP_FLOW)/stream_skew.tcl

# The margins cover the difference between this extraction and sign-off's,
# which took 0.2 ns more from the stream's ready paths after a first pass.
set ::clock_tree_built 1
set ::env(SETUP_SLACK_MARGIN) 0.3
set ::env(HOLD_SLACK_MARGIN) 0.1

# Keep setup repair from removing buffers, which undid slew and capacitance
# repairs on long nets
set ::env(SKIP_BUFFER_REMOVAL) 1

# Keep hold buffers off the net behind m_axis_tready's input buffer. A delay
# cell there (0.65 ns) slowed all 250 ready paths to mend the few short ones,
# which get their own delay cells instead.
set ready_nets [eco_ready_nets]
set_dont_touch [get_nets $ready_nets]

foreach mode {func mbist shift} {
  read_sdc constraints/kinglet_cal_$mode.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
  }
  puts "Top ECO: mode $mode before repair"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  if {$mode eq "func"} {
    repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint
  }
  repair_timing_helper -hold
  repair_timing_helper -setup
  puts "Top ECO: mode $mode after repair"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# Repair slew and capacitance again after the timing repairs, then break
# the long wires that repair_design leaves. It judges a driver by the slew
# at its output, and a 1 mm wire after a small buffer reached the packer's
# registers at 2.93 ns, over the kit's 2.51 ns. A flop driving a 1 mm
# pass-through output wire passed both repairs and still had 308 fF on its
# 300 fF pin at sign-off, with 1.97 ns at the load. One buffer on each such
# net takes every load over 1.8 ns, and sits halfway between the driver and
# those loads.
read_sdc constraints/kinglet_cal_func.sdc
set_propagated_clock [all_clocks]
stream_parasitics

repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint
set slow_nets 0
foreach net [get_nets *] {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 1.8} {
      lappend loads $pin
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] - load_x load_y
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
      puts "Top ECO: [get_full_name $pin] at [format %.3f $slew] ns"
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] - driver_x driver_y
  set middle [list [expr {($driver_x + $sum_x / [llength $loads]) / 2000.0}] \
    [expr {($driver_y + $sum_y / [llength $loads]) / 2000.0}]]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location $middle -buffer_name slew_buffer_[incr slow_nets]
}
puts "Top ECO: $slow_nets nets with loads over 1.8 ns buffered"
unset_dont_touch [get_nets $ready_nets]

# Legalize only new and resized cells, and drop the wires of every net
# whose pins changed or moved
eco_legalize
puts "Top ECO: [eco_drop_touched] nets to route again"

# Route the touched nets. Antennas are repaired after the electrical stage,
# in sessions of their own (eco_antennas.tcl): routed in the session that
# placed them, one router worker of the antenna round ran alone for over 30
# minutes at 26 violations on the layout with fixed lane pins, where a new
# session from the written database reached none in eight minutes.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
write_db $::env(RESULTS_DIR)/6_eco_routed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_routed.sdc
