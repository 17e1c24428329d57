# Hold delays off the setup paths

# Hold repair puts its delay cell in front of the register's D pin, so the
# delay sits on every path into the register, the setup-critical ones too.
# On the stream registers that m_axis_tready selects, the hold misses come
# from the skid registers, and the cells at D cost the ready paths about
# 0.7 ns at the slow corner. Move each such delay to the input pin by which
# the hold path enters the last gate before D, where the setup path does
# not pass. A move is put back when it leaves the register's setup slack
# lower than before, or its hold slack lower than before and below the
# flow's margin, since every other path into D loses the delay.
set branch_setup_limit 0.4
set branch_cell sg13g2_dlygate4sd3_1

# Parasitics for the new cells' nets. The ECO gives its own, which keeps
# the extracted wires of every other net.
if {[info procs branch_parasitics] eq ""} {
  proc branch_parasitics {} {
    estimate_parasitics -placement
  }
}

# Worst slack at a pin over the loaded corners
proc branch_slack {pin kind} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $kind -through $pin -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Give the port inputs' hold paths 0.1 ns more than the flow's margin. With
# both corners loaded, the mean-arrival register that the port delays count
# from sits about 0.05 ns later at the fast corner than in a session of that
# corner alone, and the lanes' registers move the flat design's mean about
# 0.04 ns earlier again, so flat timing sees 0.1 ns less hold on these paths
# than the flow does. The delays go on the hold path's own branch, since
# repair at D or on the port net would load the ready paths.
set branch_input_target [expr {$::env(HOLD_SLACK_MARGIN) + 0.1}]
set branch_input_cell sg13g2_dlygate4sd1_1
set core_inputs [get_ports {smp_* pt_in_* m_axis_tready rst_n test_mode scan_en mbist_en scan_in* reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n}]
set inserted 0
for {set round 0} {$round < 3} {incr round} {
  # Note each path's end and last gate input before any other search, which
  # frees the paths found here
  set found {}
  foreach path [find_timing_paths -path_delay min -from $core_inputs -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $branch_input_target] {
    set points [get_property $path points]
    set last_input ""
    if {[llength $points] >= 3} {
      set last_input [get_full_name [get_property [lindex $points end-2] pin]]
    }
    lappend found [list [get_full_name [get_property $path endpoint]] $last_input [get_property $path slack]]
  }
  set entries [dict create]
  foreach item $found {
    lassign $item endpoint last_input slack
    set entry $endpoint
    if {$last_input ne "" && [get_property [get_pins $last_input] direction] eq "input" \
        && [branch_slack [get_pins $last_input] max] > 1.0} {
      set entry $last_input
    }
    if {[branch_slack [get_pins $entry] max] < 1.0} {
      utl::warn FLW 905 "hold_branch: $endpoint left at [format %.3f $slack] ns, no branch with 1 ns of setup"
      continue
    }
    dict set entries $entry 1
  }
  if {[dict size $entries] == 0} {
    break
  }
  foreach entry [dict keys $entries] {
    insert_buffer -buffer_cell $branch_input_cell -load_pins [get_pins $entry] -buffer_name hold_branch_[incr inserted]
  }
  branch_parasitics
  utl::info FLW 906 "hold_branch: round $round, [dict size $entries] port-input hold branches delayed"
}
utl::info FLW 907 "hold_branch: $inserted delay cells on port-input hold branches"

# Repair what is left at the flow's margin
repair_timing_helper -hold
branch_parasitics

# Find the hold cells in front of a register's D pin on a setup-critical path
set candidates {}
foreach cell [get_cells -quiet hold*] {
  if {![string match sg13g2_dlygate* [get_property $cell ref_name]]} {
    continue
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if {[llength $loads] != 1 || [get_property $loads lib_pin_name] ne "D"} {
    continue
  }
  if {[branch_slack $loads max] < $branch_setup_limit} {
    lappend candidates [list [get_full_name $cell] [get_full_name $loads]]
  }
}
utl::info FLW 901 "hold_branch: [llength $candidates] hold cells at D on paths with less than $branch_setup_limit ns of setup"

set moved 0
set restored 0
foreach candidate $candidates {
  lassign $candidate name endpoint
  set before_setup [branch_slack [get_pins $endpoint] max]
  set before_hold [branch_slack [get_pins $endpoint] min]

  # Take the cell out and find where the worst hold path enters the last gate
  set hold_cells [get_cells $name]
  if {[llength $hold_cells] != 1} {
    utl::error FLW 909 "hold_branch: cell $name not found"
  }
  remove_buffers $hold_cells
  branch_parasitics
  set path [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 1] 0]
  set points [get_property $path points]
  set entry ""
  if {[llength $points] >= 3} {
    set entry [get_property [lindex $points end-2] pin]
  }
  if {$entry eq "" || [get_property $entry direction] ne "input" || [branch_slack $entry max] < $before_setup + 1.0} {
    utl::warn FLW 902 "hold_branch: no branch for $endpoint, delay put back at D"
    insert_buffer -buffer_cell $branch_cell -load_pins [get_pins $endpoint] -buffer_name $name
    branch_parasitics
    continue
  }

  # Delay the branch alone
  set entry_name [get_full_name $entry]
  insert_buffer -buffer_cell $branch_cell -load_pins $entry -buffer_name $name
  branch_parasitics
  set after_setup [branch_slack [get_pins $endpoint] max]
  set after_hold [branch_slack [get_pins $endpoint] min]
  set hold_worse [expr {$after_hold < $before_hold && $after_hold < $::env(HOLD_SLACK_MARGIN)}]
  if {$after_setup >= $before_setup && !$hold_worse} {
    utl::info FLW 903 [format "hold_branch: %s moved to %s, setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
      $name $entry_name $before_setup $after_setup $before_hold $after_hold]
    incr moved
    continue
  }

  # Put the delay back at D. insert_buffer appends a number to the name, so
  # find the new cell as the driver of the branch pin.
  utl::warn FLW 908 [format "hold_branch: %s at %s gave setup %.3f to %.3f ns, hold %.3f to %.3f ns, put back at D" \
    $name $entry_name $before_setup $after_setup $before_hold $after_hold]
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $entry_name]] -filter "direction == output"]
  set branch_cells [get_cells -of_objects $driver]
  if {[llength $branch_cells] != 1 || [get_property $branch_cells ref_name] ne $branch_cell} {
    utl::error FLW 909 "hold_branch: no $branch_cell drives $entry_name"
  }
  remove_buffers $branch_cells
  insert_buffer -buffer_cell $branch_cell -load_pins [get_pins $endpoint] -buffer_name $name
  branch_parasitics
  incr restored
  utl::info FLW 910 [format "hold_branch: %s back at D, setup %.3f ns, hold %.3f ns" \
    $name [branch_slack [get_pins $endpoint] max] [branch_slack [get_pins $endpoint] min]]
}
utl::info FLW 904 "hold_branch: $moved of [llength $candidates] hold cells moved off the setup paths, $restored put back"

# Legalize the new and moved cells
detailed_placement
check_placement -verbose
global_connect
branch_parasitics
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
