# Release 1.1 functional ECO on the released top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start $::env(TOP_ECO1_START)
read_db $start
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
puts "Release 1.1 ECO: [llength [$block getInsts]] instances from $start"

# Take the fill out so that new cells find room, and follow the changed
# nets in global routing
remove_fillers
source $::env(TOP_FLOW)/grt_pre.tcl
global_route -start_incremental
source $::env(TOP_FLOW)/eco_edit.tcl
eco_note_layout

# Netlist edit, placement, scan and clock connections of the new cells,
# with the script's own trace on an error
if {[catch {source flow/eco1/edit.tcl} err]} { puts $::errorInfo; error $err }
write_db $::env(RESULTS_DIR)/6_eco1_edit.odb
if {[info exists ::env(TOP_ECO1_STOP)] && $::env(TOP_ECO1_STOP) eq "edit"} {
  puts "Release 1.1 ECO: stopped after the edit"
  exit
}

# List what the repairs must leave alone: every released net whose pins the
# edit did not change, and every released cell with no pin on a changed
# net. A buffer on a changed net must reach the released cells on it, so
# those stay free. The electrical passes read the same list.
set changed [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && (![dict exists $::eco_connections $name] || [dict get $::eco_connections $name] ne [eco_net_pins $net])} {
    dict set changed $name 1
  }
}
set held_file $::env(RESULTS_DIR)/eco1_held.txt
set handle [open $held_file w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $changed [$net getName]]} {
    puts $handle [list net [$net getName]]
  }
}
set free 0
foreach inst [$block getInsts] {
  if {![dict exists $::eco_places [$inst getName]]} {
    continue
  }
  set on_changed 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $changed [[$iterm getNet] getName]]} {
      set on_changed 1
    }
  }
  if {$on_changed} {
    incr free
  } else {
    puts $handle [list inst [$inst getName]]
  }
}
close $handle
puts "Release 1.1 ECO: [dict size $changed] nets changed by the edit, $free released cells on them"
eco_hold $held_file

# Released wires, from the start's extraction scaled to each corner's
# spread as the timing ECO of release 1.0 does; new nets are estimated
eco_corner_spefs [file rootname $start].spef $::env(RESULTS_DIR)/eco1
proc eco1_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco1_$corner.spef
  }
}

# Timing repair of release 1.0 in each mode, on the changed nets only. The
# ready port net and the net behind its input buffer are released nets, so
# they stay held with the rest.
set ::clock_tree_built 1
set ::env(SETUP_SLACK_MARGIN) 0.3
set ::env(HOLD_SLACK_MARGIN) 0.1
set ::env(SKIP_BUFFER_REMOVAL) 1
eco_ready_nets

# Delay the transfer flop's clock into the window of the port registers. It
# takes ready from the port, so sign-off holds its clock within 0.5 ns of
# the port registers' mean. The ungated leaf beside the stream reached it
# 0.67 ns before that mean in the first sign-off, since the stream's own
# registers sit behind delayed gates. Buffers go at its clock pin, one at a
# time, until it is no more than 0.2 ns early at either corner.
read_sdc constraints/kinglet_cal_func.sdc
set_propagated_clock [all_clocks]
eco1_parasitics
set transfer_clock [get_pins -of_objects [get_cells [[$block findInst $transfer_name] getName]] -filter "lib_pin_name == CLK"]
proc transfer_offset {pin} {
  lassign [::clock_arrival::measure clk] name pins means
  set offset 1e9
  dict for {corner mean} $means {
    set latency [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk $corner]
    set offset [expr {min($offset, ($latency - $mean) * 1e9)}]
  }
  return $offset
}
set offset [transfer_offset $transfer_clock]
puts [format "Release 1.1 ECO: transfer flop clock %+.3f ns from the port registers' mean" $offset]
set delays 0
while {$offset < -0.2 && $delays < 12} {
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $transfer_clock -buffer_name ${eco1_prefix}clkbuf_transfer_[incr delays]
  eco1_parasitics
  set offset [transfer_offset $transfer_clock]
}
puts [format "Release 1.1 ECO: transfer flop clock %+.3f ns after %d buffers" $offset $delays]
if {$offset < -0.2} {
  error "Release 1.1 ECO: the transfer flop's clock stays [format %.3f [expr {-0.2 - $offset}]] ns early"
}
if {[info exists ::env(TOP_ECO1_STOP)] && $::env(TOP_ECO1_STOP) eq "clock"} {
  exit
}

foreach mode {func mbist shift} {
  read_sdc constraints/kinglet_cal_$mode.sdc
  set_propagated_clock [all_clocks]
  eco1_parasitics
  puts "Release 1.1 ECO: mode $mode before repair"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  if {$mode eq "func"} {
    repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint
  }
  repair_timing_helper -hold
  repair_timing_helper -setup
  puts "Release 1.1 ECO: mode $mode after repair"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
eco_release

# Legalize the new cells and route the changed nets
puts "Release 1.1 ECO: [eco_legalize] new or resized cells"
puts "Release 1.1 ECO: [eco_drop_touched] nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
write_db $::env(RESULTS_DIR)/6_eco_routed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_routed.sdc
