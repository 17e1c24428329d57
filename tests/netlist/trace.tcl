# Netlist tracing for the netlist checks

set design $::env(CHECK_DESIGN)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set failures {}

# Read the cells, the macros and the netlists of the level
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  puts "trace: reading $netlist"
  read_verilog $netlist
}
link_design $design

# Turn an instance path into a Verilog reference below the testbench's dut
proc verilog_path {name} {
  set parts {}
  foreach part [split [string map {"\\/" "\x01"} $name] /] {
    set part [string map {"\x01" / "\\" ""} $part]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $part]} {
      lappend parts $part
    } else {
      lappend parts "\\$part "
    }
  }
  return "dut.[join $parts .]"
}

proc instance_of {pin} {
  return [get_cells -of_objects $pin]
}

proc lib_cell {pin} {
  return [get_lib_cells -of_objects [instance_of $pin]]
}

proc net_of {pin} {
  return [get_nets -of_objects $pin]
}

# Leaf loads and output ports of a net, across the hierarchy
proc net_loads {net} {
  set loads {}
  foreach pin [sta::net_connected_pins_sorted $net] {
    if {[get_property $pin is_hierarchical]} continue
    set direction [get_property $pin direction]
    if {[$pin is_top_level_port]} {
      if {$direction eq "output"} { lappend loads $pin }
    } elseif {$direction eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}

proc buffer_kind {pin} {
  if {[$pin is_top_level_port]} { return "" }
  set cell [lib_cell $pin]
  if {[get_property $cell is_buffer]} { return buffer }
  if {[get_property $cell is_inverter]} { return inverter }
  return ""
}

proc cell_output {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] eq "output"} { return $pin }
  }
  return ""
}

# Follow a net through buffers and inverters to scan data pins and scan
# outputs
proc scan_stops {net parity} {
  set stops {}
  set pending [list $net $parity]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net parity]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [net_loads $net] {
      if {[$pin is_top_level_port]} {
        if {[string match scan_out* [get_full_name $pin]]} {
          lappend stops [list $pin $parity]
        }
        continue
      }
      if {[get_property $pin lib_pin_name] eq "SCD"} {
        lappend stops [list $pin $parity]
        continue
      }
      set kind [buffer_kind $pin]
      if {$kind eq ""} continue
      set output [cell_output [instance_of $pin]]
      if {$output eq ""} continue
      lappend pending [net_of $output] [expr {$kind eq "inverter" ? !$parity : $parity}]
    }
  }
  return $stops
}

# Walk back from a clock pin to its port, noting any clock gate on the way
array set clock_memo {}
proc clock_source {pin} {
  set net [net_of $pin]
  if {$net eq ""} { return [list unconnected 0 ""] }
  set key [get_full_name $net]
  if {[info exists ::clock_memo($key)]} { return $::clock_memo($key) }
  set drivers [sta::net_driver_pins $net]
  if {[llength $drivers] != 1} {
    set result [list "no single driver" 0 ""]
  } else {
    set driver [lindex $drivers 0]
    if {[$driver is_top_level_port]} {
      set result [list [get_full_name $driver] 0 ""]
    } else {
      set instance [instance_of $driver]
      set cell [get_property $instance ref_name]
      if {[string match sg13g2_slgcp_* $cell] && [get_property $driver lib_pin_name] eq "GCLK"} {
        lassign [clock_source [get_pins [get_full_name $instance]/CLK]] root
        set result [list $root 1 [get_full_name $instance]]
      } elseif {[buffer_kind $driver] ne ""} {
        set input ""
        foreach candidate [get_pins -of_objects $instance] {
          if {[get_property $candidate direction] eq "input"} { set input $candidate }
        }
        set result [clock_source $input]
      } else {
        set result [list "$cell [get_full_name $driver]" 0 ""]
      }
    }
  }
  set ::clock_memo($key) $result
  return $result
}

proc source_port {pin} {
  set net [net_of $pin]
  if {$net eq ""} { return "" }
  set drivers [sta::net_driver_pins $net]
  if {[llength $drivers] != 1} { return "" }
  set driver [lindex $drivers 0]
  if {[$driver is_top_level_port]} { return [get_full_name $driver] }
  if {[buffer_kind $driver] eq "buffer"} {
    set instance [instance_of $driver]
    foreach candidate [get_pins -of_objects $instance] {
      if {[get_property $candidate direction] eq "input"} { return [source_port $candidate] }
    }
  }
  return "[get_property [instance_of $driver] ref_name] [get_full_name $driver]"
}

# Collect the flops and the macros
set flops {}
set macros {}
foreach cell [all_registers -cells -edge_triggered] {
  if {[string match RM_* [get_property $cell ref_name]]} {
    lappend macros $cell
  } else {
    lappend flops $cell
  }
}
set macros [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros]
puts "trace: [llength $flops] flops, [llength $macros] macros"

# Count flops behind clock gates, per level
array set level_flops {}
array set level_gated {}
array set ungated_sources {}
foreach flop $flops {
  set name [get_full_name $flop]
  set level [expr {[regexp {^u_lane[0-9]+/} $name] ? "kcal_lane" : $design}]
  lassign [clock_source [get_pins $name/CLK]] root gated gate
  incr level_flops($level)
  if {$gated} {
    incr level_gated($level)
  } else {
    incr ungated_sources($level,$root)
  }
}
set gating_lines {}
set total_flops 0
set total_gated 0
foreach level [lsort [array names level_flops]] {
  set gated [expr {[info exists level_gated($level)] ? $level_gated($level) : 0}]
  set count $level_flops($level)
  incr total_flops $count
  incr total_gated $gated
  if {$level eq "kcal_lane" && $design eq "kinglet_cal"} {
    set lanes [expr {[llength [get_cells -filter "ref_name==kcal_lane" *]]}]
    lappend gating_lines [format "%-12s %6d of %6d flops gated (%.1f%%) in %d lanes" $level $gated $count [expr {100.0 * $gated / $count}] $lanes]
  } else {
    lappend gating_lines [format "%-12s %6d of %6d flops gated (%.1f%%)" $level $gated $count [expr {100.0 * $gated / $count}]]
  }
  foreach key [lsort [array names ungated_sources $level,*]] {
    lappend gating_lines [format "             %6d ungated on %s" $ungated_sources($key) [lindex [split $key ,] 1]]
  }
}
set share [expr {$total_flops ? 100.0 * $total_gated / $total_flops : 0.0}]
lappend gating_lines [format "%-12s %6d of %6d flops gated (%.1f%%)" total $total_gated $total_flops $share]
foreach line $gating_lines { puts "gating: $line" }

# Trace every chain from its scan input
set scan_flops {}
foreach flop $flops {
  if {[llength [get_pins -quiet [get_full_name $flop]/SCD]]} { lappend scan_flops [get_full_name $flop] }
}
set chain_ports {}
foreach port [get_ports -quiet scan_in*] {
  lappend chain_ports [get_full_name $port]
}
set chain_ports [lsort -dictionary $chain_ports]
set chain_lengths {}
set chain_parities {}
set chained {}
foreach port $chain_ports {
  regexp {\[([0-9]+)\]} $port -> chain
  set length 0
  set status ""
  set parity 0
  set clocks {}
  set start [get_nets -quiet $port]
  set stops [expr {[llength $start] ? [scan_stops $start 0] : {}}]
  while {$status eq ""} {
    if {[llength $stops] == 0} {
      set status [expr {$length ? "breaks after $length flops: [get_full_name $flop] reaches no scan flop or scan output" : "$port reaches no scan flop or scan output"}]
      break
    }
    if {[llength $stops] > 1} {
      set names {}
      foreach stop $stops { lappend names [get_full_name [lindex $stop 0]] }
      set status "branches after $length flops to [join $names {, }]"
      break
    }
    lassign [lindex $stops 0] pin parity
    if {[$pin is_top_level_port]} {
      if {[get_full_name $pin] ne "scan_out\[$chain\]"} {
        set status "ends on [get_full_name $pin]"
      } else {
        set status ok
      }
      break
    }
    set flop [instance_of $pin]
    set name [get_full_name $flop]
    if {[dict exists $chained $name]} {
      set status "loops back to $name after $length flops"
      break
    }
    dict set chained $name $chain
    incr length
    dict set clocks [lindex [clock_source [get_pins $name/CLK]] 0] 1
    set enable [source_port [get_pins $name/SCE]]
    if {$enable ne "scan_en"} {
      set status "has $name with SCE from '$enable'"
      break
    }

    # Continue from both outputs, Q_N inverted
    set stops {}
    foreach output {Q Q_N} {
      set out_pin [get_pins -quiet $name/$output]
      if {![llength $out_pin]} continue
      set net [net_of $out_pin]
      if {$net eq ""} continue
      lappend stops {*}[scan_stops $net [expr {$output eq "Q_N" ? !$parity : $parity}]]
    }
  }
  if {$status eq "ok" && [dict size $clocks] > 1} {
    set status "mixes clocks [join [dict keys $clocks] {, }]"
  }
  if {$status eq "ok"} {
    puts [format "chain: %2d %5d flops, clock %s%s" $chain $length [join [dict keys $clocks]] [expr {$parity ? ", inverting" : ""}]]
    dict set chain_lengths $chain $length
    dict set chain_parities $chain $parity
  } else {
    puts [format "chain: %2d %s" $chain $status]
    lappend failures "chain $chain $status"
    dict set chain_lengths $chain -1
    dict set chain_parities $chain 0
  }
}
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
puts "chain: [llength $chain_ports] chains, [dict size $chained] of [llength $scan_flops] scan flops chained, [llength $flops] flops in all"
if {[llength $chain_ports] == 0} {
  lappend failures "no scan_in ports"
}
if {$unchained} {
  lappend failures "$unchained scan flops on no chain"
}
if {[llength $scan_flops] < [llength $flops]} {
  lappend failures "[expr {[llength $flops] - [llength $scan_flops]}] flops have no scan input"
}

# Compare each chain with its length in the specification
set expected [expr {[info exists ::env(CHECK_CHAIN_LENGTHS)] ? $::env(CHECK_CHAIN_LENGTHS) : ""}]
if {[llength $expected]} {
  set wrong 0
  if {[llength $expected] != [llength $chain_ports]} {
    lappend failures "[llength $chain_ports] chains traced, [llength $expected] expected"
    incr wrong
  }
  set chain 0
  foreach length $expected {
    if {[dict exists $chain_lengths $chain] && [dict get $chain_lengths $chain] != $length} {
      puts [format "chain: %2d has %d flops, %d expected" $chain [dict get $chain_lengths $chain] $length]
      lappend failures "chain $chain has [dict get $chain_lengths $chain] flops, $length expected"
      incr wrong
    }
    incr chain
  }
  if {!$wrong} {
    puts "chain: every length as expected ([join $expected { }])"
  }
}

# Pick one flop pin on each distinct reset net
set reset_probes {}
foreach flop $flops {
  foreach pin_name {RESET_B SET_B} {
    set pin [get_pins -quiet [get_full_name $flop]/$pin_name]
    if {![llength $pin]} continue
    set net [net_of $pin]
    set drivers [expr {$net eq "" ? {} : [sta::net_driver_pins $net]}]
    if {[llength $drivers]} {
      set key [get_full_name [lindex $drivers 0]]
    } elseif {$net ne ""} {
      set key [get_full_name $net]
    } else {
      set key [get_full_name $pin]
    }
    if {![dict exists $reset_probes $key]} {
      dict set reset_probes $key [get_full_name $pin]
    }
  }
}
puts "trace: [dict size $reset_probes] distinct reset nets on flops"

# Write the testbench probes
set probes [open $::env(CHECK_PROBES) w]
puts $probes "// Generated by tests/netlist/trace.tcl from [join $::env(CHECK_NETLISTS) {, }]"
puts $probes ""
puts $probes "localparam int CHAINS = [llength $chain_ports];"
puts $probes "localparam int MACROS = [llength $macros];"
puts $probes "localparam int RESET_PROBES = [dict size $reset_probes];"
puts $probes ""
puts $probes "function automatic int chain_length(int chain);"
puts $probes "  case (chain)"
dict for {chain length} $chain_lengths {
  puts $probes "    $chain: return $length;"
}
puts $probes "    default: return -1;"
puts $probes "  endcase"
puts $probes "endfunction"
puts $probes ""
puts $probes "function automatic bit chain_inverts(int chain);"
puts $probes "  case (chain)"
dict for {chain parity} $chain_parities {
  puts $probes "    $chain: return 1'b$parity;"
}
puts $probes "    default: return 1'b0;"
puts $probes "  endcase"
puts $probes "endfunction"
puts $probes ""
puts $probes "function automatic string macro_name(int index);"
puts $probes "  case (index)"
set index 0
foreach macro $macros {
  puts $probes "    $index: return \"[get_full_name $macro]\";"
  incr index
}
puts $probes "    default: return \"\";"
puts $probes "  endcase"
puts $probes "endfunction"
puts $probes ""
puts $probes "function automatic int macro_lane(int index);"
puts $probes "  case (index)"
set index 0
foreach macro $macros {
  set lane [expr {[regexp {^u_lane([0-9]+)/} [get_full_name $macro] -> number] ? $number : 0}]
  puts $probes "    $index: return $lane;"
  incr index
}
puts $probes "    default: return -1;"
puts $probes "  endcase"
puts $probes "endfunction"
puts $probes ""
puts $probes "// Any select pin of each macro, function or BIST"
puts $probes "logic \[MACROS-1:0\] macro_select;"
set index 0
foreach macro $macros {
  set path [verilog_path [get_full_name $macro]]
  set pins {}
  foreach pin {A_MEN A_BIST_MEN B_MEN B_BIST_MEN} {
    if {[llength [get_pins -quiet [get_full_name $macro]/$pin]]} { lappend pins "$path.$pin" }
  }
  puts $probes "assign macro_select\[$index\] = [join $pins { | }];"
  incr index
}
puts $probes ""
puts $probes "// One flop pin on each reset net"
puts $probes "logic \[RESET_PROBES-1:0\] reset_pin;"
set index 0
dict for {key pin} $reset_probes {
  set split [string last / $pin]
  puts $probes "assign reset_pin\[$index\] = [verilog_path [string range $pin 0 [expr {$split - 1}]]].[string range $pin [expr {$split + 1}] end];"
  incr index
}
puts $probes ""
puts $probes "function automatic string reset_name(int index);"
puts $probes "  case (index)"
set index 0
dict for {key pin} $reset_probes {
  puts $probes "    $index: return \"$pin\";"
  incr index
}
puts $probes "    default: return \"\";"
puts $probes "  endcase"
puts $probes "endfunction"
puts $probes ""
puts $probes "// Fill every table with random words"
puts $probes "task automatic fill_tables(inout int seed);"
set index 0
foreach macro $macros {
  set path [verilog_path [get_full_name $macro]]
  if {[string match *_1P_* [get_property $macro ref_name]]} {
    puts $probes "  for (int address = 0; address < 512; address++) $path.i_SRAM_1P_behavioral_bm_bist.memory\[address\] = {\$random(seed), \$random(seed)};"
  } else {
    puts $probes "  for (int address = 0; address < 512; address++) $path.i_SRAM_2P_behavioral_bm_bist.mem_arr\[address\] = 16'(\$random(seed));"
  }
  incr index
}
puts $probes "endtask"
close $probes
puts "trace: wrote $::env(CHECK_PROBES)"

# Judge what the caller asked for
set require [expr {[info exists ::env(CHECK_REQUIRE)] ? $::env(CHECK_REQUIRE) : ""}]
set verdict PASS
if {"gating" in $require} {
  set minimum 90.0
  foreach level [array names level_flops] {
    set gated [expr {[info exists level_gated($level)] ? $level_gated($level) : 0}]
    set level_share [expr {100.0 * $gated / $level_flops($level)}]
    if {$level_share < $minimum} {
      puts [format "gating: FAIL %s has %.1f%% of its flops behind clock gates, below %.0f%%" $level $level_share $minimum]
      set verdict FAIL
    }
  }
  if {$share < $minimum} {
    puts [format "gating: FAIL %.1f%% of all flops behind clock gates, below %.0f%%" $share $minimum]
    set verdict FAIL
  }
  if {$total_flops == 0} {
    puts "gating: FAIL no flops found"
    set verdict FAIL
  }
}
if {"chains" in $require} {
  foreach failure $failures {
    puts "chain: FAIL $failure"
    set verdict FAIL
  }
}
puts "trace: $verdict"
if {$verdict ne "PASS"} { exit 1 }
