# Top ECO electrical repair on the routed wires

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set pass $::env(TOP_ECO_PASS)
read_db $::env(TOP_ECO_INPUT)
set block [ord::get_db_block]
puts "Top ECO: electrical pass $pass from $::env(TOP_ECO_INPUT)"
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_FLOW)/grt_pre.tcl
source $::env(TOP_FLOW)/eco_edit.tcl

# Read the routed wires' extraction (eco_extract.tcl, a session of its own)
# scaled to the corners' spread, as the timing ECO does with the final
# extraction. The timing ECO estimates the nets that it changes, which left
# a buffer on a scan net with 0.74 pF of detoured wire and an output buffer
# on 1.3 mm to its port.
eco_corner_spefs $::env(RESULTS_DIR)/eco_pass_$pass.spef $::env(RESULTS_DIR)/eco_pass_$pass
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_pass_${pass}_$corner.spef
}

# The SDC counts the port budgets from a register's clock pin once the tree
# is built; without this flag the first report timed the ports from the
# ideal clock and read -2.4 ns
set ::clock_tree_built 1
read_sdc constraints/kinglet_cal_func.sdc
set_propagated_clock [all_clocks]
# Take the fill out of a routed and filled pass
if {$pass > 0} {
  remove_fillers
}
eco_note_layout

# Take the non-default rules off the clock nets, whose wires are routed and
# stay. With them, the incremental global route of the changed nets gave up
# one clock net's rule at a time under the spine's congestion and restarted
# its overflow loop after each (GRT-0273): nine nets in 18 minutes before it
# was stopped. Nets that this stage changes route with the default rule.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Top ECO: non-default rule taken off $cleared nets"
global_route -start_incremental

# A later ECO holds every released cell and net that it did not change
if {[info exists ::env(TOP_ECO_HELD)]} {
  eco_hold $::env(TOP_ECO_HELD)
}
set ready_nets [eco_ready_nets]
set_dont_touch [get_nets $ready_nets]
puts "Top ECO: electrical stage before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Bounds of each pass. The first works on the timing ECO's wires. The second
# works on the routed result of the first, whose router moved some untouched
# nets onto longer tracks (an output port's wire from 199 to 261 fF), so it
# mends only what stands within 5% of a limit.
set bounds [dict create \
  0 {slew_margin 10 cap_margin 20 capacitance 0.26 transition 2.1 setup 0.2} \
  1 {slew_margin 5 cap_margin 5 capacitance 0.285 transition 2.35 setup 0.1}]
set bound [dict get $bounds $pass]

# A later ECO repairs only the setup that it takes. Released paths within the
# margin belong to the release that made them, and a setup repair of the
# ready paths resized a released inverter on a changed net and then stopped
# (RSZ-0074, no global route for that net).
if {[info exists ::env(TOP_ECO_HELD)]} {
  dict set bound setup 0.0
}

# Repair slew and capacitance on the extracted wires
repair_design -slew_margin [dict get $bound slew_margin] -cap_margin [dict get $bound cap_margin]

# Buffer halfway along every net that repair_design leaves over the pass's
# bounds, in the first pass 0.26 pF or 2.1 ns (13% and 16% inside the
# limits). It does not split a driver's wire to an output port, and left 374
# fF on output buffers that drive 1.3 mm to the east edge and 3.97 ns at the
# diodes of a lane input net. Bounds of 0.24 pF and 2.0 ns buffered 252 nets,
# whose 112 diodes stalled the router.
set_max_capacitance [dict get $bound capacitance] [current_design]
set_max_transition [dict get $bound transition] [current_design]
set violators $::env(REPORTS_DIR)/eco_electrical_violators_$pass.rpt
report_check_types -max_slew -max_capacitance -violators -no_line_splits > $violators
set nets [dict create]
set handle [open $violators]
while {[gets $handle line] >= 0} {
  if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name] && [llength [set pin [get_pins -quiet $name]]] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1} {
      dict set nets [get_full_name $net] $net
    }
  }
}
close $handle
set halfway 0
dict for {name net} $nets {
  if {[eco_is_held [sta::sta_to_db_net $net]]} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] - driver_x driver_y
  set sum_x 0
  set sum_y 0
  set count 0
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  set ports [get_ports -quiet -of_objects $net]
  foreach port $ports {
    set box [[sta::sta_to_db_port $port] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    continue
  }
  set middle [list [expr {($driver_x + $sum_x / $count) / 2000.0}] [expr {($driver_y + $sum_y / $count) / 2000.0}]]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [concat $loads $ports] -location $middle \
    -buffer_name electrical_buffer_[incr halfway]
  puts "Top ECO: buffer halfway on $name"
}
puts "Top ECO: $halfway nets buffered halfway"

# Repair the setup and hold that the new buffers took, inside the kit's
# limits again. A second electrical pass without it cost 0.7 ns of setup on
# a lane's upload select.
read_sdc constraints/kinglet_cal_func.sdc
set_propagated_clock [all_clocks]
set ::env(SETUP_SLACK_MARGIN) [dict get $bound setup]
set ::env(HOLD_SLACK_MARGIN) 0.03
set ::env(SKIP_BUFFER_REMOVAL) 1
repair_timing_helper -setup
repair_timing_helper -hold
unset_dont_touch [get_nets $ready_nets]
eco_release
puts "Top ECO: electrical stage after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -no_line_splits

# Legalize the new and resized cells, drop the wires of the nets they touch
# and give those nets guides. Every other net keeps its routed wire, so the
# extraction stays true for it.
puts "Top ECO: electrical pass $pass, [eco_legalize] new or resized cells"
set touched [eco_drop_touched]
puts "Top ECO: electrical pass $pass, $touched nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_electrical_congestion_$pass.rpt
write_db $::env(RESULTS_DIR)/6_eco_electrical_$pass.odb
set handle [open $::env(RESULTS_DIR)/6_eco_electrical_$pass.touched w]
puts $handle $touched
close $handle
