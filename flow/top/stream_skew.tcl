# Stream register clock delay

# m_axis_tready selects the next contents of every stream register, and
# these registers spread over about 1 mm of the spine's east end. Its 4.2 ns
# budget counts from the mean clock arrival, and the tree clocked the stream
# 0.48 ns before the mean, which cost the routed top 0.52 ns of setup. Delay
# the two stream clock gates until their registers sit just after the mean.
# Port registers may sit 0.5 ns either side of it, so the target leaves room
# for the tree and the mean to move in routing.
set stream_target 0.20
set stream_gates {u_stream.u_out_gate.u_cell u_stream.u_skid_gate.u_cell}
set stream_buffer sg13g2_buf_4

# Parasitics for the new buffers' nets. The ECO gives its own, which keeps
# the extracted wires of every other net.
if {[info procs stream_parasitics] eq ""} {
  proc stream_parasitics {} {
    estimate_parasitics -placement
  }
}

# Collect the register clock pins behind a gate, through the tree's buffers
proc stream_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      # The tree's dummy loads are buffers with no output net
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[stream_sinks $output]
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Offset of a gate's registers from the mean arrival, the latest over the corners
proc stream_offset {sinks} {
  lassign [::clock_arrival::measure clk] name pins means
  set latency [dict create]
  dict for {pin corners} $pins {
    dict set latency [sta::sta_to_db_pin $pin] $corners
  }
  set offset -1e9
  dict for {corner mean} $means {
    set total 0.0
    foreach sink $sinks {
      set total [expr {$total + [dict get $latency $sink $corner]}]
    }
    set offset [expr {max($offset, ($total / [llength $sinks] - $mean) * 1e9)}]
  }
  return $offset
}

# Add buffers at each gate's clock input, one at a time, until its
# registers reach the target
set block [ord::get_db_block]
foreach gate_name $stream_gates {
  set gate [$block findInst $gate_name]
  set sinks [stream_sinks [[$gate findITerm GCLK] getNet]]
  lassign [[$gate findITerm CLK] getAvgXY] - gate_x gate_y
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]]
  set offset [stream_offset $sinks]
  puts "stream_skew: $gate_name, [llength $sinks] registers at [format %+.3f $offset] ns from the mean"
  set added 0
  set index 0
  while {$offset < $stream_target && $added < 16} {
    while {[$block findInst [set name stream_delay_[lindex [split $gate_name .] 1]_[incr index]]] ne "NULL"} {}
    insert_buffer -buffer_cell $stream_buffer -load_pins [get_pins $gate_name/CLK] -location $location -buffer_name $name
    incr added
    stream_parasitics
    set offset [stream_offset $sinks]
  }
  puts "stream_skew: $gate_name, $added buffers, registers at [format %+.3f $offset] ns from the mean"
  if {$offset < $stream_target} {
    error "stream_skew: $gate_name stays [format %.3f [expr {$stream_target - $offset}]] ns short of the target"
  }
}
