# Top ECO electrical repair on the routed wires

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_eco_diodes.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_FLOW)/grt_pre.tcl

# Extract the routed wires and scale them to the corners' spread, as the
# timing ECO does with the final extraction. The timing ECO estimates the
# nets that it changes, which left a buffer on a scan net with 0.74 pF of
# detoured wire and an output buffer on 1.3 mm to its port.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_routed.spef
set handle [open $::env(RESULTS_DIR)/eco_routed.spef]
set nominal [read $handle]
close $handle
foreach {corner spread} {slow 1.12 fast 0.88} {
  set handle [open $::env(RESULTS_DIR)/eco_routed_$corner.spef w]
  puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $spread PF"]
  close $handle
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_routed_$corner.spef
}
unset nominal
read_sdc constraints/kinglet_cal_func.sdc
set_propagated_clock [all_clocks]

# Repair slew and capacitance on the parasitics at hand, buffer halfway
# along what is left near its limit, legalize the new and resized cells and
# give the changed nets their guides
set ::electrical_buffers 0
proc electrical_pass {label capacitance transition only_new} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 20

  # Buffer halfway along every net that repair_design leaves over the bounds
  # given, 20% or more inside the limits. It does not split a driver's wire to an output port, and left
  # 374 fF on output buffers that drive 1.3 mm to the east edge and 3.97 ns at
  # the diodes of a lane input net.
  set_max_capacitance $capacitance [current_design]
  set_max_transition $transition [current_design]
  set violators $::env(REPORTS_DIR)/eco_electrical_violators.rpt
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
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    if {$only_new} {
      set fresh 0
      foreach pin [get_pins -quiet -of_objects $net] {
        if {![dict exists $::original_cells [get_full_name [get_cells -of_objects $pin]]]} {
          set fresh 1
        }
      }
      if {!$fresh} {
        continue
      }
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
      -buffer_name electrical_buffer_[incr ::electrical_buffers]
    incr halfway
    puts "Top ECO: buffer halfway on $name"
  }
  puts "Top ECO: $label, $halfway nets buffered halfway"

  # Legalize only new and resized cells
  set held {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    } else {
      incr changed
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  puts "Top ECO: $label, $changed new or resized cells for slew and capacitance"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_electrical_congestion.rpt
}

# Repair on the extracted wires, then once more with tighter bounds on the
# nets of the new cells, which have only the placement's estimate. A single
# pass left two new nets at 304 and 328 fF once routed.
set ::original_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set ::original_cells [string map {\\ {}} [$inst getName]] 1
}
electrical_pass "extracted wires" 0.24 2.0 0
electrical_pass "new nets" 0.2 1.8 1

# Leave the detailed route to the next session. Extraction leaves off-grid
# pieces in the wires, which the router refuses, so every signal wire goes
# and the next session routes all nets again from their guides.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $::env(RESULTS_DIR)/6_eco_electrical.odb
