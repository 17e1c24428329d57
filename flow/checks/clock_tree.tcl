# Clock tree across the hierarchy

set port_limit 0.500
set failures 0

proc stop {reason} {
  puts "FAIL $reason"
  puts "CLOCK TREE FAIL"
  exit 1
}

# Check the inputs
foreach name {MODE CORNER TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
foreach name {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF} {
  if {![file readable $::env($name)]} { stop "$name $::env($name) is missing" }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set fault [expr {[info exists ::env(CLOCK_TREE_FAULT)] ? $::env(CLOCK_TREE_FAULT) : ""}]
if {$fault ni {"" sram_late}} { stop "unknown fault $fault" }
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_names {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $corner_names $corner]} { stop "unknown corner $corner" }
puts "clock tree: mode $mode, corner $corner[expr {$fault eq "" ? "" : ", fault $fault"}]"

# Read the cells and memories of the corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $sram_names $corner].lib
}

# Link both levels' final netlists
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design kinglet_cal

# Find the lanes and their memories
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {$cell eq "" || [get_property $cell ref_name] ne "kcal_lane"} { stop "no kcal_lane instance $lane" }
}
set srams {}
foreach master $sram_masters {
  foreach cell [get_cells -hier -quiet -filter "ref_name == $master" *] {
    lappend srams [get_full_name $cell] $master
  }
}
if {[dict size $srams] != 12} { stop "[dict size $srams] SRAM instances found, 12 expected" }
foreach lane $lanes {
  if {[llength [lsearch -all [dict keys $srams] $lane/*]] != 3} { stop "$lane does not hold three SRAMs" }
}

# Take each macro's clock pins from its Liberty view
set sram_clock_pins {}
foreach master $sram_masters {
  set names {}
  foreach lib_pin [get_lib_pins -of_objects [get_lib_cells */$master]] {
    if {[get_property $lib_pin is_register_clock]} { lappend names [get_name $lib_pin] }
  }
  if {![llength $names]} { stop "the Liberty of $master gives no clock pin" }
  dict set sram_clock_pins $master $names
  puts "clock pins of $master: $names"
}

# Read the top's parasitics and each lane's by its instance path
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
}

# Apply the mode's constraints to the built tree
set ::clock_tree_built 1
read_sdc constraints/kinglet_cal_$mode.sdc
set_propagated_clock [all_clocks]

# Check that every driver with a load is annotated
# A driver without loads (the tree's dummy loads, port B read data of the
# state macro, unused register-port inputs) has no net in the SPEF and is
# listed as unannotated, so only those with a load count. A partially
# annotated driver is followed by its unannotated loads, indented further.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set section ""
set listed 0
set loaded {}
foreach line [split $report \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    incr listed $count
    continue
  }
  if {[string trim $line] eq ""} continue
  if {$section eq "partially unannotated" && [regexp {^  \S+$} $line]} continue
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} { stop "unparsed annotation line: $line" }
  set object [get_ports -quiet $name]
  if {$object eq ""} { set object [get_pins -quiet $name] }
  if {$object eq ""} { stop "annotation report names $name, which is not in the design" }
  set loads [get_fanout -from $object -flat -pin_levels 1 -trace_arcs all]
  if {[llength $loads] > 1 || $section eq "partially unannotated"} { lappend loaded "$name ($section)" }
}
if {$section eq ""} { stop "no annotation summary from report_parasitic_annotation" }
puts "parasitics: $listed drivers listed unannotated, [llength $loaded] of them with loads"
if {[llength $loaded]} { stop "unannotated loaded drivers: [lrange $loaded 0 9]" }

# Delay one SRAM clock in the fault run
# The wire into the clock pin of u_lane0's gain macro gets an assigned delay
# of 1 ns in place of its extracted delay of a few ps, in this session only.
# The macro is then clocked about 1 ns later than its read-data registers,
# so the SRAM check must fail.
set fault_sram u_lane0/u_memory.u_gain.u_macro
if {$fault eq "sram_late"} {
  set pin [get_pins -quiet $fault_sram/A_CLK]
  if {$pin eq ""} { stop "no pin $fault_sram/A_CLK for the fault" }
  set driver ""
  set edges [[lindex [sta::Pin_vertices $pin] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} { set driver [$edge from_pin] }
  }
  $edges finish
  if {$driver eq ""} { stop "no wire into $fault_sram/A_CLK" }
  set_assigned_delay -net -from $driver -to $pin 1.0
  puts "fault: wire [get_full_name $driver] -> $fault_sram/A_CLK set to 1.0 ns"
}

# Time the design
sta::find_timing

# Clock arrival of a register's active edge, midway between early and late
proc clock_arrival {pin clock} {
  set name [get_full_name $pin]
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} { set active [[lindex [$edge timing_arcs] 0] from_edge_name] }
  }
  $edges finish
  if {$active eq ""} { stop "$name has no clock-to-output arc" }
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $active $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ \S+ [\^v](?:min|max) (\S+) ([\^v]) \(clock (\S+)\)} [$path tag] -> source mark kind]} {
        $paths finish
        stop "unparsed arrival tag at $name: [$path tag]"
      }
      if {$source ne $clock} { stop "$name is reached by $source as well as $clock" }
      if {$kind ne "prop"} { stop "$clock is not propagated at $name" }
      set edge_time [[get_clocks $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      lappend times [expr {[$path arrival] - $edge_time}]
    }
    $paths finish
  }
  if {![llength $times]} { stop "no arrival of $clock at $name" }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e9}]
}

# Clock pins of the timing checks at a register input
proc checking_clock_pins {pin} {
  set found {}
  foreach vertex [sta::Pin_vertices $pin] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {setup recovery}} { lappend found [get_full_name [$edge from_pin]] }
    }
    $edges finish
  }
  return [lsort -unique $found]
}

# Count, min, mean and max of a list
proc summary {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Measure every register clock pin
puts "measuring clock arrivals"
set sram_pins {}
dict for {instance master} $srams {
  foreach name [dict get $sram_clock_pins $master] { lappend sram_pins $instance/$name }
}
set arrival {}
set clocks {}
set clock_ports {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  set pins [all_registers -clock $clock_name -clock_pins]
  if {![llength $pins]} {
    puts "insertion $clock_name: no registers in mode $mode"
    continue
  }
  lappend clocks $clock_name
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $arrival $name]} { stop "$name is clocked by [dict get $arrival $name clock] and $clock_name" }
    dict set arrival $name [list clock $clock_name time [clock_arrival $pin $clock_name]]
  }
}
if {[lsearch $clocks clk] < 0} { stop "no registers on clk" }
foreach pin $sram_pins {
  if {![dict exists $arrival $pin]} { stop "SRAM clock pin $pin is not clocked" }
}
proc time_of {pin} { return [dict get $::arrival $pin time] }
proc clock_of {pin} { return [dict get $::arrival $pin clock] }

# Report insertion delay by group
set mean {}
foreach clock $clocks {
  set groups [dict create all {} top {} {*}[concat {*}[lmap lane $lanes { list $lane {} }]] sram {}]
  dict for {pin values} $arrival {
    if {[dict get $values clock] ne $clock} continue
    set time [dict get $values time]
    dict lappend groups all $time
    if {$pin in $sram_pins} {
      dict lappend groups sram $time
    } elseif {[regexp {^(u_lane[0-3])/} $pin -> lane]} {
      dict lappend groups $lane $time
    } else {
      dict lappend groups top $time
    }
  }
  dict for {group values} $groups {
    if {![llength $values]} {
      puts [format "insertion %-7s %-7s none" $clock $group]
      if {$clock eq "clk"} { stop "no $group registers on clk" }
      continue
    }
    lassign [summary $values] count low average high
    puts [format "insertion %-7s %-7s %5d pins, min %.3f, mean %.3f, max %.3f ns" $clock $group $count $low $average $high]
    if {$group eq "all"} { dict set mean $clock $average }
  }
}

# Find the port registers
# A register counts where a path from an input port ends at one of its
# inputs, or where a path to an output port starts at its clock pin. The
# traces follow enabled arcs only, so case analysis removes the mode pins.
puts "tracing port paths"
set port_registers {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled] {
    foreach clock_pin [checking_clock_pins $pin] {
      if {[dict exists $arrival $clock_pin]} { dict lappend port_registers $clock_pin $name }
    }
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled] {
    set clock_pin [get_full_name $pin]
    if {[dict exists $arrival $clock_pin]} { dict lappend port_registers $clock_pin $name }
  }
}

# Report port registers against the flat mean
foreach clock $clocks {
  set buses {}
  set offsets {}
  set worst ""
  dict for {pin ports} $port_registers {
    if {[clock_of $pin] ne $clock} continue
    set offset [expr {[time_of $pin] - [dict get $mean $clock]}]
    lappend offsets $offset
    foreach port [lsort -unique $ports] {
      dict lappend buses [regsub {\[\d+\]$} $port ""] $offset
    }
    if {$worst eq "" || abs($offset) > abs([lindex $worst 0])} { set worst [list $offset $pin [lindex $ports 0]] }
  }
  if {![llength $offsets]} { stop "no port registers on $clock" }
  dict for {bus values} $buses {
    lassign [summary $values] count low average high
    puts [format "port %-7s %-14s %4d registers, offset %+.3f to %+.3f ns" $clock $bus $count $low $high]
  }
  lassign [summary $offsets] count low average high
  puts [format "port %-7s all            %4d registers, offset %+.3f to %+.3f ns, spread %.3f ns, mean %.3f ns" $clock $count $low $high [expr {$high - $low}] [dict get $mean $clock]]
  puts [format "port %-7s worst %+.3f ns at %s (%s)" $clock {*}$worst]
  if {abs([lindex $worst 0]) > $port_limit} {
    puts [format "FAIL port %s: %s is %+.3f ns from the mean, limit %.3f ns" $clock [lindex $worst 1] [lindex $worst 0] $port_limit]
    incr failures
  }
}

# Pair the registers on each side of every lane pin
puts "tracing lane pins"
foreach lane $lanes {
  set pairs 0
  set pins 0
  set extreme ""
  foreach hier_pin [get_pins $lane/*] {
    set launch {}
    foreach pin [get_fanin -to $hier_pin -startpoints_only -flat -trace_arcs enabled] {
      set name [get_full_name $pin]
      if {[dict exists $arrival $name]} { lappend launch $name }
    }
    set capture {}
    foreach pin [get_fanout -from $hier_pin -endpoints_only -flat -trace_arcs enabled] {
      foreach name [checking_clock_pins $pin] {
        if {[dict exists $arrival $name]} { lappend capture $name }
      }
    }
    if {[get_property $hier_pin direction] eq "input"} {
      set inside $capture
      set outside $launch
    } else {
      set inside $launch
      set outside $capture
    }
    set inside [lsearch -all -inline $inside $lane/*]
    set outside [lsearch -all -inline -not -regexp $outside {^u_lane[0-3]/}]
    if {![llength $inside] || ![llength $outside]} continue
    incr pins
    foreach lane_pin $inside {
      foreach top_pin $outside {
        if {[clock_of $lane_pin] ne [clock_of $top_pin]} continue
        incr pairs
        set offset [expr {[time_of $lane_pin] - [time_of $top_pin]}]
        if {$extreme eq "" || abs($offset) > abs([lindex $extreme 0])} {
          set extreme [list $offset [get_full_name $hier_pin] $lane_pin $top_pin]
        }
      }
    }
  }
  if {!$pairs} { stop "no register pairs across the pins of $lane" }
  puts [format "boundary %s %d pins, %d register pairs, largest lane minus top %+.3f ns at %s (%s against %s)" $lane $pins $pairs {*}$extreme]
}

# Compare each SRAM clock with its read-data registers
set worst_sram ""
dict for {instance master} $srams {
  foreach name [dict get $sram_clock_pins $master] {
    set clock_pin [get_pins $instance/$name]
    set outputs {}
    set edges [[lindex [sta::Pin_vertices $clock_pin] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "Reg Clk to Q"} { lappend outputs [$edge to_pin] }
    }
    $edges finish
    set outputs [lsort -unique $outputs]
    set readers {}
    foreach pin [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] {
      foreach reader [checking_clock_pins $pin] {
        if {[dict exists $arrival $reader] && $reader ni $sram_pins} { lappend readers $reader }
      }
    }
    set readers [lsort -unique $readers]
    if {![llength $readers]} {
      if {[llength [get_fanout -from $outputs -flat -pin_levels 1 -trace_arcs all]] > [llength $outputs]} {
        stop "$instance/$name drives loaded outputs but no read-data register"
      }
      puts [format "sram %s/%s %.3f ns, outputs unloaded" $instance $name [time_of $instance/$name]]
      continue
    }
    set times [lmap reader $readers { time_of $reader }]
    lassign [summary $times] count low average high
    set margin [expr {[time_of $instance/$name] - $low}]
    puts [format "sram %s/%s %.3f ns, %d read registers %.3f to %.3f ns, SRAM minus earliest %+.3f ns" $instance $name [time_of $instance/$name] $count $low $high $margin]
    if {$worst_sram eq "" || $margin > [lindex $worst_sram 0]} { set worst_sram [list $margin $instance/$name] }
    if {$margin > 0.0} {
      puts [format "FAIL sram %s/%s is clocked %.3f ns after its earliest read-data register" $instance $name $margin]
      incr failures
    }
  }
}
puts [format "sram worst %+.3f ns at %s" {*}$worst_sram]

# Judge the figures
if {$failures > 0} {
  puts "CLOCK TREE FAIL $mode $corner"
  exit 1
}
puts "CLOCK TREE PASS $mode $corner"
