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

# Note each instance's master, and repair slew and capacitance
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 20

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
puts "Top ECO: $changed new or resized cells for slew and capacitance"

# Give the changed nets their guides, and leave the detailed route to the
# next session. Extraction leaves off-grid pieces in the wires, which the
# router refuses, so every signal wire goes and the next session routes all
# nets again from their guides.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_electrical_congestion.rpt
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $::env(RESULTS_DIR)/6_eco_electrical.odb
