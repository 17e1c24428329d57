# Hand-off constraints of one mode

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
puts "handoff sdc: mode $mode, corner $corner"

# Load one corner, as sign-off does, so that each clock's reference register
# is the one nearest its mean arrival at this corner. One register for all
# three corners missed sign-off's by up to 18 ps of slack.
read_liberty $::env(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$name.lib
read_liberty $::env(HANDOFF_LANE_VIEWS)/kcal_lane_$corner.lib
read_verilog $::env(HANDOFF_NETLIST)
link_design kinglet_cal
read_spef $::env(HANDOFF_SPEF_STEM)_$corner.spef

# Read the mode's constraints as sign-off does
set ::clock_tree_built 1
read_sdc constraints/kinglet_cal_$mode.sdc

# Name the reference register of each clock
set references {}
foreach clock {clk reg_clk} {
  set pin [get_full_name [lindex [at_mean_arrival $clock] 3]]
  dict set references $clock $pin
  puts "handoff sdc: $clock counts from $pin"
}

# Read a constraint file as lines
proc file_lines {path} {
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  return $lines
}

# Inline the common file and replace the mean-arrival procedure by the
# register it chose, so that the file stands alone
set text [list "# Kinglet-CAL top, mode $mode, corner $corner, hand-off constraints" \
  "# Written by flow/handoff/write_sdc.tcl from constraints/kinglet_cal_$mode.sdc" \
  "# and constraints/kinglet_cal_common.sdc on the final layout."]
foreach line [lrange [file_lines constraints/kinglet_cal_$mode.sdc] 1 end] {
  if {$line ne "source constraints/kinglet_cal_common.sdc"} {
    lappend text $line
    continue
  }
  foreach common [lrange [file_lines constraints/kinglet_cal_common.sdc] 1 end] {
    if {[string match "source *sdc.tcl" $common]} {
      while {[string match "#*" [lindex $text end]]} {
        set text [lrange $text 0 end-1]
      }
      lappend text "# Clocks of the final layout" "set_propagated_clock \[all_clocks\]" "" \
        "# Port delays of each clock count from the clock pin of the register nearest" \
        "# that clock's mean arrival at the $corner corner"
      continue
    }
    if {$common eq "" && [lindex $text end] eq ""} {
      continue
    }
    if {[regexp {^(.*)\[at_mean_arrival (\S+)\](.*)$} $common -> before clock after]} {
      set common "$before\[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]$after"
    }
    lappend text $common
  }
}

# Stop on anything that still needs another file or procedure
foreach line $text {
  if {[regexp {^\s*source\s|at_mean_arrival|mean_clock_arrival} $line]} {
    error "handoff sdc: line left unresolved: $line"
  }
}
set handle [open $out w]
puts $handle [join $text \n]
close $handle
puts "handoff sdc: wrote $out, [llength $text] lines"

# The timing model's constraints: mode pins free, so that the model holds
# the arcs of every mode, and no driver on the clock ports, which
# write_timing_model would count into every arc
if {$mode eq "func"} {
  set model [list "# Kinglet-CAL top, constraints of the timing models" \
    "# Written by flow/handoff/write_sdc.tcl from the mode func hand-off constraints of the $corner corner," \
    "# without case analysis and without a driving cell on the clock ports."]
  set drivers 0
  foreach line [lrange $text 3 end] {
    if {[string match "set_case_analysis *" $line]} {
      while {[string match "#*" [lindex $model end]]} {
        set model [lrange $model 0 end-1]
      }
      continue
    }
    if {$line eq "" && [lindex $model end] eq ""} {
      continue
    }
    if {[string match {set_driving_cell *\[all_inputs\]} $line]} {
      set line [string map {{[all_inputs]} {[all_inputs -no_clocks]}} $line]
      incr drivers
    }
    lappend model $line
  }
  if {$drivers != 1} {
    error "handoff sdc: expected one set_driving_cell on all inputs, found $drivers"
  }
  set handle [open $::env(HANDOFF_MODEL_SDC) w]
  puts $handle [join $model \n]
  close $handle
  puts "handoff sdc: wrote $::env(HANDOFF_MODEL_SDC)"
}
