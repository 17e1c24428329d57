# Top static IR estimate

set stage $::env(TOP_IR_STAGE)
set lane_mw $::env(TOP_IR_LANE_MW)
set supply 1.2
source [file dirname [info script]]/ir_map_proc.tcl
puts "Top IR estimate: stage $stage, $lane_mw mW a lane, supply $supply V"

# Typical corner, as the sign-off power is
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Top's own power from the full-load simulation where it is given, else at
# the default activity
if {[info exists ::env(TOP_IR_VCD)] && $::env(TOP_IR_VCD) ne ""} {
  puts "Top IR estimate: activity from $::env(TOP_IR_VCD)"
  read_vcd -scope $::env(TOP_IR_SCOPE) $::env(TOP_IR_VCD)
  report_activity_annotation
}
report_power
set top_mw [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]
puts [format "ir_estimate: top cells %.2f mW, lanes %.2f mW, total %.1f mA" $top_mw [expr {4 * $lane_mw}] \
  [expr {($top_mw + 4 * $lane_mw) / $supply}]]

# Lanes as current sinks on their supply pins
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set_pdnsim_inst_power -inst $lane -power [expr {$lane_mw * 1e-3}]
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Solve each net from its five taps
foreach net {VDD VSS} volts [list $supply 0.0] {
  set source_file $::env(REPORTS_DIR)/ir_$net.vsrc
  write_tap_sources $net $volts $source_file ir_estimate

  # Solve the grid and report the worst drop against the supply
  analyze_power_grid -net $net -vsrc $source_file -voltage_file $::env(REPORTS_DIR)/ir_$net.csv \
    -error_file $::env(REPORTS_DIR)/ir_$net.errors
  set worst 0.0
  set handle [open $::env(REPORTS_DIR)/ir_$net.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    set voltage [lindex [split $line ,] end]
    if {![string is double -strict $voltage]} {
      continue
    }
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $handle
  puts [format "ir_estimate: %s worst drop %.2f mV, %.3f%% of %.2f V" $net [expr {$worst * 1e3}] \
    [expr {100.0 * $worst / $supply}] $supply]

  report_drop_map $net $source_file $volts $::env(REPORTS_DIR) ir_estimate
}
