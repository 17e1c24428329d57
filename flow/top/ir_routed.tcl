# Static IR map of the routed top

source [file dirname [info script]]/ir_map_proc.tcl
set supply 1.2
set folder $::env(IR_OUT)
file mkdir $folder
puts "IR map: $::env(IR_ODB), instance power from $::env(IR_POWER), $::env(IR_LANE_MW) mW a lane"
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Use the kit's sheet and via resistances, which the sign-off IR check also
# applies, in place of the platform LEF's
foreach {layer ohms} {Cont 22.0 Metal1 0.135 Via1 20.0 Metal2 0.103 Via2 20.0 Metal3 0.103 Via3 20.0
    Metal4 0.103 Via4 20.0 Metal5 0.103 TopVia1 4.0 TopMetal1 0.021 TopVia2 2.2 TopMetal2 0.0145} {
  [$tech findLayer $layer] setResistance $ohms
}

# Remove the filler cells, which draw nothing and which the SPICE writer
# cannot place on the grid
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    odb::dbInst_destroy $inst
  }
}

# Apply an experimental grid change before solving
if {[info exists ::env(IR_GRID)] && $::env(IR_GRID) ne ""} {
  puts "IR map: grid change $::env(IR_GRID)"
  source $::env(IR_GRID)
}

# Take each cell's power from the workload's power report, and each lane's
# from its own run
set handle [open $::env(IR_POWER)]
gets $handle
set power [dict create]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage watts
  if {$cell eq "kcal_lane"} {
    set watts [expr {$::env(IR_LANE_MW) * 1e-3}]
  }
  dict set power $name $watts
}
close $handle

# Match the database's escaped names to the report's plain ones
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $power $name] && [dict get $power $name] > 0} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $power $name]
    set total [expr {$total + [dict get $power $name]}]
  }
}
puts [format "IR map: %.2f mW in all" [expr {$total * 1e3}]]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Make the listed layers nearly ideal, to show how much of the drop each
# one carries
if {[info exists ::env(IR_IDEAL)]} {
  foreach layer $::env(IR_IDEAL) {
    puts "IR map: $layer made ideal"
    [$tech findLayer $layer] setResistance 1e-6
  }
}

# Solve each net from its five taps, and report the worst drop at the cell
# and lane pins of each region
foreach net {VDD VSS} volts [list $supply 0.0] {
  set source_file $folder/ir_$net.vsrc
  write_tap_sources $net $volts $source_file "IR map"
  analyze_power_grid -net $net -vsrc $source_file -voltage_file $folder/ir_$net.csv
  set worst [dict create]
  set handle [open $folder/ir_$net.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    if {[string match u_lane* $name]} {
      set region $name
    } else {
      set region [region_of [expr {round($x * 1000)}] [expr {round($y * 1000)}]]
    }
    set drop [expr {abs($voltage - $volts) * 1e3}]
    if {![dict exists $worst $region] || $drop > [lindex [dict get $worst $region] 0]} {
      dict set worst $region [list $drop $x $y]
    }
  }
  close $handle
  foreach region [lsort [dict keys $worst]] {
    lassign [dict get $worst $region] drop x y
    puts [format "IR map: %s %-8s worst %6.2f mV (%.3f%%) at (%.1f, %.1f)" $net $region $drop \
      [expr {$drop / 10.0 / $supply}] $x $y]
  }
}
