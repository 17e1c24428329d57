# Worst paths of one level

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_names {slow slow_1p08V_125C fast fast_1p32V_m55C}
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set corner_name [dict get $corner_names $corner]
puts "worst paths: $level, mode $mode, corner $corner_name, $check"

proc ns {seconds} { expr {$seconds * 1e9} }

proc fail {message} {
  puts "FAIL $message"
  puts "WORST PATHS FAIL $::level $::mode $::corner"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} { fail "cannot read $path" }
  return $path
}

# Read sign-off's slack of this mode and corner, for comparison
set report [read [open [need_file $::env(REPORT)]]]
set figure ${check}_slack_${mode}_${corner_name}_ns
if {![regexp "\"$figure\": (\[-0-9.eE+\]+)" $report -> signoff_slack]} {
  fail "$::env(REPORT) has no figure $figure"
}

# Read the libraries and abstracts of the corner
# The cell library is the flow platform's copy, which sign-off reads too. It
# differs in revision from the one in the PDK.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
if {[catch {
  read_liberty [need_file $platform/lib/sg13g2_stdcell_$corner_name.lib]
  foreach macro $macros {
    read_liberty [need_file $sram/lib/${macro}_[dict get $sram_names $corner].lib]
  }
  read_lef [need_file $platform/lef/sg13g2_tech.lef]
  read_lef [need_file $platform/lef/sg13g2_stdcell.lef]
  foreach macro $macros {
    read_lef [need_file $sram/lef/$macro.lef]
  }
  if {$level eq "kinglet_cal"} {
    read_liberty [need_file $::env(LANE_VIEWS)/kcal_lane_$corner.lib]
    read_lef [need_file $::env(LANE_VIEWS)/kcal_lane.lef]
  }
} message]} {
  fail "reading the libraries: $message"
}

# Link the sign-off netlist and read its parasitics
# The LEF abstracts make the SRAMs and lanes blocks, as in sign-off's
# database, so that the port budgets' mean clock arrival leaves out their
# clock pins.
if {[catch {
  read_verilog [need_file $::env(NETLIST)]
  link_design $level
  read_spef [need_file $::env(SPEF)]
} message]} {
  fail "reading the netlist or parasitics: $message"
}

# Check the parasitics cover every driver that has a load
# Outputs left open (dummy clock loads, unused SRAM outputs) have no net to
# extract, so they are not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot read report_parasitic_annotation"
}
set missing 0
set section ""
foreach line [split $annotation \n] {
  set label [string trim $line]
  if {[regexp {^Found \d+ (unannotated|partially)} $label -> section] || $label eq "" || $section ne "unannotated"} continue
  set pin [sta::find_pin $label]
  if {$pin eq "NULL"} { fail "cannot find the driver $label of report_parasitic_annotation" }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr missing
  }
}
puts "worst paths: $unannotated drivers without parasitics, $missing of them loaded, $partial partially annotated"
if {$missing > 0 || $partial > 0} {
  fail "$::env(SPEF) leaves loaded drivers of $::env(NETLIST) without parasitics"
}

# Constrain the mode on the built tree, as sign-off does
set ::clock_tree_built 1
set sdc constraints/${level}_$mode.sdc
if {[catch { source [need_file $sdc] } message]} {
  fail "$sdc: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again, as sign-off does. The port budgets time the
# design inside the SDC, and the timer keeps each net's reduced model from
# then on, which later load settings would not reach.
read_spef $::env(SPEF)

proc by_slack {a b} {
  expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack] ? 1 : 0}
}

proc name {object} { get_full_name $object }

proc block_kind {pin} {
  if {[$pin is_top_level_port]} { return "" }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {![$master isBlock]} { return "" }
  if {[string match RM_IHPSG13_* [$master getName]]} { return SRAM }
  return lane
}

# Measure the latency of a clock edge at a pin
proc latency {pin clock rise side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] [expr {$rise ? "rise" : "fall"}] $side]
  if {$path eq "NULL"} { fail "no clock arrival at [name $pin]" }
  set clock [sta::find_clock $clock]
  return [ns [expr {[$path arrival] - [$clock time [expr {$rise ? "rise" : "fall"}]]}]]
}

# Name what dominates one path
proc limit {end side} {
  set path [$end path]
  set start [$path start_path]
  set start_pin [$start pin]
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$start tag] -> clock mark]} {
    return "unclocked start"
  }
  set rise [expr {$mark eq "^"}]

  # Find the launch latency and what the start takes
  set parts {}
  set kind [block_kind $start_pin]
  if {[$start_pin is_top_level_port]} {
    set reference [lindex [array get ::clock_arrival::chosen "$clock,*"] 1]
    set launch [expr {$reference eq "" ? 0.0 : [latency $reference $clock 1 $side]}]
    set edge [ns [[sta::find_clock $clock] time [expr {$rise ? "rise" : "fall"}]]]
    set input [expr {[ns [$start arrival]] - $edge - $launch}]
    lappend parts [list [format "input budget %.2f ns" $input] $input]
  } else {
    set pins [$path pins]
    set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start_pin] + 1}]]
    set launch [latency $clock_pin $clock $rise $side]
    set edge [ns [[sta::find_clock $clock] time [expr {$rise ? "rise" : "fall"}]]]
    set access [expr {[ns [$start arrival]] - $edge - $launch}]
    if {$kind eq "SRAM"} {
      lappend parts [list [format "SRAM read access %.2f ns" $access] $access]
    } elseif {$kind eq "lane"} {
      lappend parts [list [format "lane clock to output %.2f ns" $access] $access]
    }
  }

  # Count the cells, hold buffers and wires of the data path
  # The flow's hold repair names its buffers hold*, mostly delay cells.
  set cells 0
  set buffers 0
  set logic 0.0
  set wires 0.0
  set previous ""
  foreach point [get_property $end points] {
    set pin [$point pin]
    if {$previous ne ""} {
      set delay [expr {[ns [$point arrival]] - [ns [$previous arrival]]}]
      set from [$previous pin]
      if {![$from is_top_level_port] && ![$pin is_top_level_port] && [$from instance] eq [$pin instance]} {
        set logic [expr {$logic + $delay}]
        incr cells
        set cell [[$pin instance] liberty_cell]
        if {[string match hold* [name [$pin instance]]] || [string match *dlygate* [$cell name]]} { incr buffers }
      } else {
        set wires [expr {$wires + $delay}]
      }
    }
    set previous $point
  }
  if {$cells > 0} {
    lappend parts [list [format "logic %d cells %.2f ns" $cells $logic] $logic]
  }
  lappend parts [list [format "wire %.2f ns" $wires] $wires]

  # Add the capture side
  set end_pin [$end pin]
  set capture [ns [$end target_clk_delay]]
  set margin [ns [$end margin]]
  if {[$end is_output_delay]} {
    lappend parts [list [format "output budget %.2f ns" $margin] $margin]
  } elseif {[set kind [block_kind $end_pin]] ne ""} {
    set what [expr {$side eq "max" ? "setup" : "hold"}]
    lappend parts [list [format "%s %s %.2f ns" $kind $what $margin] [expr {abs($margin)}]]
  }
  if {[$end is_path_delay]} {
    set skew 0.0
  } else {
    set skew [expr {$capture - $launch}]
  }

  # Rank the setup parts, an early capture clock among them
  if {$side eq "max"} {
    if {$skew < 0} {
      lappend parts [list [format "clock skew %+.2f ns" $skew] [expr {-$skew}]]
    }
    set ranked [lsort -real -decreasing -index 1 $parts]
    return [join [lmap part [lrange $ranked 0 1] { lindex $part 0 }] ", "]
  }

  # Name what sets the hold requirement
  set needs {}
  if {$skew > 0} {
    lappend needs [list [format "clock skew %+.2f ns" $skew] $skew]
  }
  if {[$start_pin is_top_level_port]} {
    lappend needs [list [format "input budget %.2f ns" $input] [expr {-$input}]]
  }
  foreach part $parts {
    if {[string match "SRAM hold*" [lindex $part 0]] || [string match "lane hold*" [lindex $part 0]]
        || [string match "output budget*" [lindex $part 0]]} {
      lappend needs $part
    }
  }
  if {![llength $needs]} {
    lappend needs [list [format "hold time %.2f ns" $margin] $margin]
  }
  set top [lindex [lsort -real -decreasing -index 1 $needs] 0 0]
  return [format "%s, %d hold buffers, %d cells" $top $buffers $cells]
}

# Report the five worst paths over every path group
puts "worst paths: timing"
set worst [ns [sta::worst_slack_cmd $side]]
set ends [lrange [lsort -command by_slack [sta::find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1]] 0 4]
if {[llength $ends] < 5} {
  fail "only [llength $ends] $check paths found"
}
set first [ns [[lindex $ends 0] slack]]
if {abs($first - $worst) > 1e-6} {
  fail [format "the worst path found has %.6f ns and the worst slack is %.6f ns" $first $worst]
}

set out [open $::env(OUT) w]
puts $out [format "== %s %s %s: worst %.6f ns, sign-off %.6f ns" $mode $corner_name $check $worst $signoff_slack]
puts $out [format "%-10s %-10s %-60s %-60s %s" "slack (ns)" check start end limit]
foreach end $ends {
  set line [format "%+10.4f %-10s %-60s %-60s %s" [ns [$end slack]] [$end check_role] \
    [name [get_property $end startpoint]] [name [$end pin]] [limit $end $side]]
  puts $out $line
  puts "worst paths: $line"
}
close $out

set difference [expr {abs(1e3 * ($worst - $signoff_slack))}]
set end [lindex $ends 0]
puts [format "summary %s %s %s %+.4f %+.4f %.2f %s -> %s (%s)" $level $mode $check $worst $signoff_slack $difference \
  [name [get_property $end startpoint]] [name [$end pin]] [limit $end $side]]

# Report the paths of each named group
# WORST_GROUPS lists entries name:from:pattern or name:to:pattern, where the
# pattern matches ports or pins. The groups come after the summary because a
# new path search frees the path ends found before it.
set out [open $::env(OUT) a]
set groups [expr {[info exists ::env(WORST_GROUPS)] ? $::env(WORST_GROUPS) : ""}]
foreach group $groups {
  lassign [split $group :] label direction pattern
  if {$direction ni {from to} || $pattern eq ""} { fail "cannot read the path group '$group'" }
  set objects [get_ports -quiet $pattern]
  if {![llength $objects]} { set objects [get_pins -quiet $pattern] }
  if {![llength $objects]} { fail "path group $label: no port or pin matches $pattern" }
  set group_ends [lsort -command by_slack [sta::find_timing_paths -$direction $objects -path_delay $side \
    -group_path_count 100000 -endpoint_path_count 1]]
  set what "$direction $pattern ([llength $objects] [expr {[llength $objects] == 1 ? "object" : "objects"}])"
  if {![llength $group_ends]} {
    puts $out [format "\n== %s %s %s %s: no constrained path" $mode $corner_name $check $what]
    puts "group $label $mode $check none 0"
    continue
  }
  set group_worst [ns [[lindex $group_ends 0] slack]]
  set negative [llength [lmap end $group_ends { if {[$end slack] < 0} { set end } else continue }]]
  puts $out [format "\n== %s %s %s %s: worst %.6f ns, %d endpoints, %d below zero" $mode $corner_name $check $what \
    $group_worst [llength $group_ends] $negative]
  puts $out [format "%-10s %-10s %-60s %-60s %s" "slack (ns)" check start end limit]
  foreach end [lrange $group_ends 0 4] {
    set line [format "%+10.4f %-10s %-60s %-60s %s" [ns [$end slack]] [$end check_role] \
      [name [get_property $end startpoint]] [name [$end pin]] [limit $end $side]]
    puts $out $line
    puts "worst paths: $label $line"
  }
  set end [lindex $group_ends 0]
  puts [format "group %s %s %s %+.4f %d %s -> %s" $label $mode $check $group_worst [llength $group_ends] \
    [name [get_property $end startpoint]] [name [$end pin]]]
}
close $out
puts "WORST PATHS PASS $level $mode $corner"
