# Release 1.1 netlist edit

# The edit runs inside the ECO session (eco.tcl), on the released top's
# database with its fill removed. It adds the transfer flop and gate, the
# burst counter copied from the patched synthesis, the register branch terms
# of the read multiplexer, scan, clock, reset and scan-enable connections,
# and places every new cell with each released cell held in place.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco1_prefix eco1_
set eco1_new_insts {}

# Instance and net helpers
proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "eco1: no master $name"
  }
  return $found
}

proc new_inst {master_name name} {
  set inst [odb::dbInst_create [ord::get_db_block] [master $master_name] $name]
  if {$inst eq "NULL"} {
    error "eco1: could not create $name"
  }
  lappend ::eco1_new_insts $inst
  return $inst
}

# A new net, named apart from every net and instance, since the netlist
# cannot give a cell and a wire one name
proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
    set name "${name}_net"
  }
  return [odb::dbNet_create $block $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The register of one bit of a bus, such as register u_control.table_addr 3.
# Flop names carry the bus bit escaped and a suffix of their cell type.
proc bit_name {bus bit} {
  return "$bus\\\[$bit\\\]"
}

proc loads_of_all {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc find_register {bus bit} {
  set prefix [bit_name $bus $bit]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco1: [llength $found] registers for $bus bit $bit"
  }
  return [lindex $found 0]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst xy} {
  lassign $xy x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Room for new cells in bins of 20 um: a share of the row area that no
# released cell takes. Packed into the free sites of one spot, the first
# edit put up to 22 new cells into 400 um2 of the register file, and that
# spot held the router for over ten minutes an iteration.
set bin_size [expr {20 * $dbu}]
set new_cell_share 0.3
set room [dict create]
proc add_area {box sign} {
  global bin_size room
  for {set bx [expr {[$box xMin] / $bin_size}]} {$bx <= ([$box xMax] - 1) / $bin_size} {incr bx} {
    for {set by [expr {[$box yMin] / $bin_size}]} {$by <= ([$box yMax] - 1) / $bin_size} {incr by} {
      set x0 [expr {max([$box xMin], $bx * $bin_size)}]
      set x1 [expr {min([$box xMax], ($bx + 1) * $bin_size)}]
      set y0 [expr {max([$box yMin], $by * $bin_size)}]
      set y1 [expr {min([$box yMax], ($by + 1) * $bin_size)}]
      if {$x1 > $x0 && $y1 > $y0} {
        set key "$bx $by"
        set area [expr {$sign * double($x1 - $x0) * ($y1 - $y0)}]
        dict set room $key [expr {[dict exists $room $key] ? [dict get $room $key] + $area : $area}]
      }
    }
  }
}
foreach row [$block getRows] {
  add_area [$row getBBox] 1
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    add_area [$inst getBBox] -1
  }
}
dict for {key free} $room {
  dict set room $key [expr {max(0.0, $free) * $new_cell_share}]
}

# Place a new cell at the nearest bin that still has room for it
proc place_near {inst xy} {
  global bin_size room
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  lassign $xy x y
  set cx [expr {int($x) / $bin_size}]
  set cy [expr {int($y) / $bin_size}]
  for {set ring 0} {$ring < 60} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
        set key "[expr {$cx + $dx}] [expr {$cy + $dy}]"
        if {[dict exists $room $key] && [dict get $room $key] >= $area} {
          dict set room $key [expr {[dict get $room $key] - $area}]
          place_at $inst [list [expr {($cx + $dx) * $bin_size + $bin_size / 2}] [expr {($cy + $dy) * $bin_size + $bin_size / 2}]]
          return
        }
      }
    }
  }
  error "eco1: no room for [$inst getName] near $xy"
}

proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [inst_xy $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Register behind an output port, through its output buffers
proc port_register {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set inst [[driver_of $net] getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Nets that carry a net's signal through buffers and delay cells, each with
# its depth below that net and its polarity, 1 where an inverter stands
# between them. Inverters are followed one level, so that an inverted copy
# next to its loads can serve.
proc signal_copies {net {depth 0} {inverted 0}} {
  set copies [list [list $net $depth $inverted]]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_|dlygate)} $master_name]} {
      set output [[$inst findITerm X] getNet]
    } elseif {!$inverted && [string match sg13g2_inv_* $master_name]} {
      set output [[$inst findITerm Y] getNet]
    } else {
      continue
    }
    if {$output ne "NULL"} {
      set polarity [expr {$inverted ^ [string match sg13g2_inv_* $master_name]}]
      lappend copies {*}[signal_copies $output [expr {$depth + 1}] $polarity]
    }
  }
  return $copies
}

# The net at the top of a buffer tree
proc tree_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Half the perimeter of a net's pins
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [inst_xy [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] == 0} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# The copy of a signal nearest to a place that has room for more loads.
# Every released net that takes a new load is routed again as a whole, so
# the cost of a copy is its distance from the place plus its own span, which
# favours short leaf nets over trunks. Copies are listed before any new load
# joins them, so that a new buffer is never fed from another new buffer.
proc nearest_copy {root xy min_depth spare {polarity 0} {copies ""}} {
  if {$copies eq ""} {
    set copies [signal_copies $root]
  }
  set best ""
  set best_distance 0
  foreach copy $copies {
    lassign $copy net depth inverted
    if {$depth < $min_depth || $inverted != $polarity || [llength [loads_of $net]] + $spare > 8} {
      continue
    }
    set d ""
    foreach iterm [$net getITerms] {
      set to_pin [distance $xy [inst_xy [$iterm getInst]]]
      if {$d eq "" || $to_pin < $d} {
        set d $to_pin
      }
    }
    if {$d eq ""} {
      continue
    }
    set d [expr {$d + [net_span $net]}]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco1: no copy of [$root getName] with room for $spare loads"
  }
  return $best
}

# Connect pins to a signal. One pin takes the nearest copy with room. More
# pins get new buffers, one for each group of up to eight by position, each
# fed from the nearest copy with room.
proc feed_pins {root pins min_depth name {clock 0}} {
  if {[llength $pins] == 1} {
    set pin [lindex $pins 0]
    $pin connect [nearest_copy $root [inst_xy [$pin getInst]] $min_depth 1]
    return {}
  }
  set copies [signal_copies $root]
  set groups [expr {([llength $pins] + 7) / 8}]
  set size [expr {([llength $pins] + $groups - 1) / $groups}]
  set by_x [lsort -integer -index 1 [lmap pin $pins {list $pin [lindex [inst_xy [$pin getInst]] 0]}]]
  set buffers {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lmap entry [lrange $by_x [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {lindex $entry 0}]
    set xy [centroid [lmap pin $members {$pin getInst}]]
    set source [nearest_copy $root $xy $min_depth 1 0 $copies]
    set buffer [new_inst [expr {$clock ? "sg13g2_buf_8" : "sg13g2_buf_2"}] "${name}_$group"]
    set net [new_net "${name}_$group"]
    if {$clock} {
      $net setSigType CLOCK
    }
    [$buffer findITerm X] connect $net
    foreach pin $members {
      $pin connect $net
    }
    place_near $buffer $xy
    [$buffer findITerm A] connect $source
    lappend buffers $buffer
  }
  return $buffers
}

# Patched synthesis, read as a second database
set patched_db [odb::dbDatabase_create]
odb::read_db $patched_db $::env(TOP_ECO1_SYNTH_ODB)
set patched [[$patched_db getChip] getBlock]

# New registers: those of the patched synthesis that the released top lacks
set new_registers {}
foreach inst [$patched getInsts] {
  if {[[$inst getMaster] isSequential] && [$block findInst [$inst getName]] eq "NULL"} {
    lappend new_registers $inst
    puts "eco1: new register [$inst getName] ([[$inst getMaster] getName])"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [string match *\$_* [$inst getName]] && [$patched findInst [$inst getName]] eq "NULL"} {
    error "eco1: released register [$inst getName] is missing from the patched synthesis"
  }
}

# Transfer flop and gate beside the stream's output register
set valid_register [port_register m_axis_tvalid]
set last_register [port_register m_axis_tlast]
set ready_port [[$block findBTerm m_axis_tready] getNet]
set transfer_xy [inst_xy $valid_register]

# Ready comes from a leaf of its own buffer tree, two levels or more below
# the port. An inverted copy serves as well, with a gate that takes it so.
set ready_leaf ""
foreach polarity {0 1} {
  if {![catch {nearest_copy $ready_port $transfer_xy 2 1 $polarity} found]} {
    set ready_leaf $found
    set ready_inverted $polarity
    break
  }
}
if {$ready_leaf eq ""} {
  error "eco1: no leaf of the ready tree two levels below the port"
}
set transfer_xy [inst_xy [[driver_of $ready_leaf] getInst]]
puts "eco1: ready from [$ready_leaf getName] (inverted $ready_inverted), valid [$valid_register getName], last [$last_register getName]"

set transfer_name ""
foreach inst $new_registers {
  if {[string match u_stream.burst_sent* [$inst getName]]} {
    set transfer_name [$inst getName]
  }
}
set transfer [new_inst sg13g2_sdfrbpq_1 $transfer_name]
set transfer_d [new_net "${transfer_name}_d"]
[$transfer findITerm D] connect $transfer_d
set transfer_q [new_net u_stream.burst_sent]
[$transfer findITerm Q] connect $transfer_q

set valid_last [new_inst sg13g2_and2_1 ${eco1_prefix}transfer_valid_last]
set valid_last_net [new_net ${eco1_prefix}transfer_valid_last]
[$valid_last findITerm A] connect [[$valid_register findITerm Q] getNet]
[$valid_last findITerm B] connect [[$last_register findITerm Q] getNet]
[$valid_last findITerm X] connect $valid_last_net
if {$ready_inverted} {
  set transfer_gate [new_inst sg13g2_nor2b_1 ${eco1_prefix}transfer_gate]
  [$transfer_gate findITerm A] connect $ready_leaf
  [$transfer_gate findITerm B_N] connect $valid_last_net
  [$transfer_gate findITerm Y] connect $transfer_d
} else {
  set transfer_gate [new_inst sg13g2_and2_1 ${eco1_prefix}transfer_gate]
  [$transfer_gate findITerm A] connect $ready_leaf
  [$transfer_gate findITerm B] connect $valid_last_net
  [$transfer_gate findITerm X] connect $transfer_d
}
foreach inst [list $transfer $valid_last $transfer_gate] {
  place_near $inst $transfer_xy
}

# Burst counter, copied from the patched synthesis: its registers and clock
# gate, and the fan-in of their data and enable pins back to registers of
# the released top (same names in both) or to the transfer flop
set counter_registers [lsearch -all -inline -not -glob [lmap inst $new_registers {$inst getName}] u_stream.burst_sent*]
set copied [dict create]
set mapped_nets [dict create]
dict set mapped_nets [[[$patched findInst $transfer_name] findITerm Q] getNet] $transfer_q

proc map_net {pnet} {
  global mapped_nets copied block
  if {[dict exists $mapped_nets $pnet]} {
    return [dict get $mapped_nets $pnet]
  }
  set driver [driver_of $pnet]

  # The core reset and other signals that released registers also take at
  # their reset pin: the copy of the tree that feeds them, nearest the
  # counter. A port: the nearest copy below its input buffer.
  set released ""
  foreach piterm [$pnet getITerms] {
    set load [$block findInst [[$piterm getInst] getName]]
    if {[[$piterm getMTerm] getName] eq "RESET_B" && $load ne "NULL" && ![dict exists $copied [$load getName]]} {
      set released [tree_root [[$load findITerm RESET_B] getNet]]
      break
    }
  }
  if {$released eq "" && $driver eq ""} {
    set released [$block findNet [$pnet getName]]
  }
  if {$released ne "" && $released ne "NULL"} {
    set net [nearest_copy $released $::counter_xy [expr {$driver eq "" ? 1 : 0}] 1]
    puts "eco1: [$pnet getName] taken from [$net getName]"
    dict set mapped_nets $pnet $net
    return $net
  }
  if {$driver eq ""} {
    error "eco1: [$pnet getName] of the patched synthesis is driven by a port"
  }
  set pinst [$driver getInst]
  set pin [[$driver getMTerm] getName]

  # Synthesis buffers are left out; repair buffers what needs it
  if {[string match sg13g2_buf_* [[$pinst getMaster] getName]]} {
    set net [map_net [[$pinst findITerm A] getNet]]
    dict set mapped_nets $pnet $net
    return $net
  }
  set inst [$block findInst [$pinst getName]]
  if {[[$pinst getMaster] isSequential] && $inst ne "NULL" && ![dict exists $copied [$pinst getName]]} {
    # A register of the released top: the copy of its output nearest the
    # counter
    set net [nearest_copy [[$inst findITerm $pin] getNet] $::counter_xy 0 1]
  } else {
    set inst [copy_inst $pinst]
    set net [[$inst findITerm $pin] getNet]
  }
  dict set mapped_nets $pnet $net
  return $net
}

proc copy_inst {pinst} {
  global copied eco1_prefix
  set name [$pinst getName]
  if {[dict exists $copied $name]} {
    return [dict get $copied $name]
  }
  set master_name [[$pinst getMaster] getName]
  if {[string match sg13g2_dfrbpq_* $master_name]} {
    set master_name sg13g2_sdfrbpq_1
  }
  set copy_name [expr {[[$pinst getMaster] isSequential] ? $name : "$eco1_prefix$name"}]
  set inst [new_inst $master_name $copy_name]
  dict set copied $name $inst
  foreach piterm [$pinst getITerms] {
    set pnet [$piterm getNet]
    if {$pnet eq "NULL" || [$pnet getSigType] in {POWER GROUND} || ![$piterm isOutputSignal]} {
      continue
    }
    set net [new_net [$pnet getName]]
    [$inst findITerm [[$piterm getMTerm] getName]] connect $net
    dict set ::mapped_nets $pnet $net
  }
  if {![[$pinst getMaster] isSequential]} {
    copy_inputs $pinst $inst
  }
  return $inst
}

proc copy_inputs {pinst inst {skip {}}} {
  foreach piterm [$pinst getITerms] {
    set pnet [$piterm getNet]
    set pin [[$piterm getMTerm] getName]
    if {$pnet eq "NULL" || [$pnet getSigType] in {POWER GROUND} || ![$piterm isInputSignal] || $pin in $skip} {
      continue
    }
    [$inst findITerm $pin] connect [map_net $pnet]
  }
}

# Counter place: among the register file's counters
set counter_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_control\.u_[a-z_]+_counter\.value} [$inst getName]]} {
    lappend counter_flops $inst
  }
}
set counter_xy [centroid $counter_flops]

# The register file's counters sit in the densest part of the spine, where
# the first routes of the edit left 2,126 of 7,465 violations in one window
# of 100 x 50 um. The new counter sits east of them, towards the stream, a
# share of the way to the transfer flop.
set counter_shift 0.4
lassign $counter_xy x y
lassign [inst_xy $transfer] transfer_x transfer_y
set counter_xy [list [expr {$x + $counter_shift * ($transfer_x - $x)}] $y]
puts [format "eco1: counter placed around (%.1f, %.1f) um" [expr {[lindex $counter_xy 0] / $dbu}] [expr {$y / $dbu}]]

foreach name $counter_registers {
  copy_inst [$patched findInst $name]
}
foreach name $counter_registers {
  set pinst [$patched findInst $name]
  copy_inputs $pinst [dict get $copied $name] {CLK RESET_B SCE}
}
set kinds [dict create]
dict for {name inst} $copied {
  dict incr kinds [[$inst getMaster] getName]
}
puts "eco1: [dict size $copied] cells copied for the burst counter: $kinds"

dict for {name inst} $copied {
  place_near $inst $counter_xy
}

# Read multiplexer: one term for each of core_rdata bits 15:0 in the
# register branch, ahead of the table read-back select, and the two ID bits
# that change (bit 0 falls, bit 1 rises). The register branch of a bit is
# the net nearest its register whose fan-in holds that bit of the counters
# and no table read-back signal.
proc fanin_registers {net} {
  global fanin_memo
  set key [$net getName]
  if {[info exists fanin_memo($key)]} {
    return $fanin_memo($key)
  }
  set fanin_memo($key) {}
  set driver [driver_of $net]
  set found {}
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      set found [list [$inst getName]]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend found {*}[fanin_registers [$iterm getNet]]
        }
      }
      set found [lsort -unique $found]
    }
  }
  set fanin_memo($key) $found
  return $found
}

proc register_branch {bit} {
  set flop [find_register u_control.core_rdata $bit]
  set counted_name [bit_name u_control.u_collision_counter.value $bit]
  set queue [list [[$flop findITerm D] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers [fanin_registers $net]
    set counted [llength [lmap name $registers {expr {[string first $counted_name $name] == 0 ? $name : [continue]}}]]
    set table [llength [lsearch -all -regexp $registers {^u_upload\.rdata_lane|^u_control\.access_table}]]
    if {$counted && !$table} {
      return $net
    }
    set driver [driver_of $net]
    if {$driver ne "" && ![[[$driver getInst] getMaster] isSequential]} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  error "eco1: no register branch for core_rdata bit $bit"
}

# Logic values of nets from the cells' Liberty functions, for the polarity
# of a register branch and for the check of the edited read multiplexer.
# Registers and ports not given read 0.
set cell_functions [dict create]
foreach lib $::env(LIB_FILES) {
  if {![string match *sg13g2_stdcell* $lib]} {
    continue
  }
  set handle [open $lib]
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
      set function [string map {" " "" * "&&" + "||"} $function]
      dict set cell_functions $cell $pin [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)}]
    }
  }
  close $handle
  break
}

proc logic_value {net values} {
  upvar $values known
  set name [$net getName]
  if {[info exists known($name)]} {
    return $known($name)
  }
  set driver [driver_of $net]
  set value 0
  if {$driver ne "" && ![[[$driver getInst] getMaster] isSequential]} {
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set function [dict get $::cell_functions $master_name [[$driver getMTerm] getName]]
    array unset v
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set v([[$iterm getMTerm] getName]) [logic_value [$iterm getNet] known]
      }
    }
    set value [expr "!!($function)"]
  }
  set known($name) $value
  return $value
}

# Values that select one address of the register branch
proc address_values {values address} {
  upvar $values known
  for {set bit 0} {$bit < 15} {incr bit} {
    set name [[[find_register u_control.table_addr $bit] findITerm Q] getNet]
    set known([$name getName]) [expr {($address >> $bit) & 1}]
  }
}

# Address decodes of ID (0x0000) and BURST_COUNT (0x000a)
set address_registers {}
for {set bit 0} {$bit < 15} {incr bit} {
  lappend address_registers [find_register u_control.table_addr $bit]
}
set decode_xy [centroid $address_registers]
set address [lmap register $address_registers {nearest_copy [[$register findITerm Q] getNet] $decode_xy 0 1}]

proc gate {master_name name inputs {xy ""}} {
  set inst [new_inst $master_name "$::eco1_prefix$name"]
  set net [new_net "$::eco1_prefix$name"]
  foreach {pin input} $inputs {
    [$inst findITerm $pin] connect $input
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      [$inst findITerm [$mterm getName]] connect $net
    }
  }
  if {$xy ne ""} {
    place_near $inst $xy
  }
  return $net
}

lassign $address a0 a1 a2 a3 a4 a5 a6 a7 a8 a9 a10 a11 a12 a13 a14
set zero_4_7 [gate sg13g2_nor4_1 read_zero_4_7 [list A $a4 B $a5 C $a6 D $a7] $decode_xy]
set zero_8_11 [gate sg13g2_nor4_1 read_zero_8_11 [list A $a8 B $a9 C $a10 D $a11] $decode_xy]
set zero_12_14 [gate sg13g2_nor3_1 read_zero_12_14 [list A $a12 B $a13 C $a14] $decode_xy]
set zero_upper [gate sg13g2_and3_1 read_zero_upper [list A $zero_4_7 B $zero_8_11 C $zero_12_14] $decode_xy]
set zero_0_3 [gate sg13g2_nor4_1 read_zero_0_3 [list A $a0 B $a1 C $a2 D $a3] $decode_xy]
set id_select [gate sg13g2_and2_1 read_id_select [list A $zero_upper B $zero_0_3] $decode_xy]
set zero_0_2 [gate sg13g2_nor2_1 read_zero_0_2 [list A $a0 B $a2] $decode_xy]
set burst_select [gate sg13g2_and4_1 read_burst_select [list A $a1 B $a3 C $zero_0_2 D $zero_upper] $decode_xy]

for {set bit 0} {$bit < 16} {incr bit} {
  set branch [register_branch $bit]
  set driver [driver_of $branch]
  set driver_master [[[$driver getInst] getMaster] getName]
  set loads [loads_of $branch]
  set xy [inst_xy [[lindex $loads 0] getInst]]
  set count [[[find_register u_control.u_burst_counter.value $bit] findITerm Q] getNet]

  # The branch's polarity, from its value with the collision counter's bit
  # at 1 and at 0 while address 0x0003 is selected
  set counted [[[find_register u_control.u_collision_counter.value $bit] findITerm Q] getNet]
  array unset high
  address_values high 3
  set high([$counted getName]) 1
  array unset low
  address_values low 3
  set low([$counted getName]) 0
  set polarity [list [logic_value $branch high] [logic_value $branch low]]

  # An OR of the register terms takes one more term. Where synthesis joined
  # the branch to the select, the branch is a group of terms inverted, which
  # takes the new term inverted as one more factor of its product.
  if {$polarity eq {1 0}} {
    set term $branch
    if {$bit == 0} {
      set term [gate sg13g2_nor2b_1 read_id_bit_0 [list A $id_select B_N $branch] $xy]
    } elseif {$bit == 1} {
      set term [gate sg13g2_or2_1 read_id_bit_1 [list A $id_select B $branch] $xy]
    }
    set term [gate sg13g2_a21o_1 read_burst_bit_$bit [list A1 $burst_select A2 $count B1 $term] $xy]
  } elseif {$polarity eq {0 1} && $bit > 1} {
    set count_low [gate sg13g2_nand2_1 read_burst_low_$bit [list A $burst_select B $count] $xy]
    set term [gate sg13g2_and2_1 read_burst_bit_$bit [list A $branch B $count_low] $xy]
  } else {
    error "eco1: register branch [$branch getName] of bit $bit reads $polarity"
  }
  foreach load $loads {
    $load disconnect
    $load connect $term
  }
  puts "eco1: core_rdata bit $bit, register branch [$branch getName] from $driver_master ([expr {$polarity eq {1 0} ? "high" : "low"}]), [llength $loads] loads moved"
}

# Check the edited read multiplexer at the data pins of core_rdata for a
# read of ID, of BURST_COUNT holding 0xa5c3 and of COLLISION_COUNT holding
# 0x3c5a
set expected [dict create 0x0000 0x4c02 0x000a 0xa5c3 0x0003 0x3c5a]
dict for {address value} $expected {
  array unset check
  address_values check $address
  for {set bit 0} {$bit < 16} {incr bit} {
    set burst [[[find_register u_control.u_burst_counter.value $bit] findITerm Q] getNet]
    set collision [[[find_register u_control.u_collision_counter.value $bit] findITerm Q] getNet]
    set check([$burst getName]) [expr {(0xa5c3 >> $bit) & 1}]
    set check([$collision getName]) [expr {(0x3c5a >> $bit) & 1}]
  }
  set read 0
  for {set bit 0} {$bit < 16} {incr bit} {
    set read [expr {$read | ([logic_value [[[find_register u_control.core_rdata $bit] findITerm D] getNet] check] << $bit)}]
  }
  puts [format "eco1: read of %s gives 0x%04x at core_rdata, 0x%04x expected" $address $read $value]
  if {$read != $value} {
    error "eco1: the edited read multiplexer reads $address wrong"
  }
}

# Legalize the new cells around their places, every released cell held
puts "eco1: [eco_legalize] new cells legalized"

# Clocks. The transfer flop runs on the ungated clock like m_axis_ovf, from
# the nearest leaf of the register tree outside every clock gate. The
# counter's gate hangs from the branch of the register file's other counter
# gates, and its registers get a root and leaf buffers like theirs.
proc ungated {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 1
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      return 0
    }
    if {[$inst findITerm A] eq "NULL"} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

set clock_port [[$block findBTerm clk] getNet]
set transfer_clock ""
set best 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [loads_of $net]] >= 8} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks [loads_of $net]
  if {[llength [lsearch -all -inline -not [lmap sink $sinks {[[$sink getInst] getMaster] isSequential}] 1]] > 0} {
    continue
  }
  set d [distance [inst_xy $transfer] [inst_xy [$driver getInst]]]
  if {($transfer_clock eq "" || $d < $best) && [ungated $net]} {
    set transfer_clock $net
    set best $d
  }
}
[$transfer findITerm CLK] connect $transfer_clock
puts "eco1: transfer flop on [$transfer_clock getName], [expr {$best / $dbu}] um from its driver"

set counter_gate ""
foreach name $counter_registers {
  if {[[[dict get $copied $name] getMaster] getName] eq "sg13g2_slgcp_1"} {
    set counter_gate [dict get $copied $name]
  }
}
set gate_branch ""
set best 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![regexp {^u_control\.u_[a-z_]+_counter\.u_gate} [$inst getName]] || $inst eq $counter_gate} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[llength [loads_of $net]] >= 8} {
    continue
  }
  set d [distance [inst_xy $counter_gate] [inst_xy $inst]]
  if {$gate_branch eq "" || $d < $best} {
    set gate_branch $net
    set neighbour_gate $inst
    set best $d
  }
}
[$counter_gate findITerm CLK] connect $gate_branch
puts "eco1: counter gate on [$gate_branch getName]"

set gated_clock [[$counter_gate findITerm GCLK] getNet]
$gated_clock setSigType CLOCK
set counter_clock_pins {}
foreach name $counter_registers {
  set inst [dict get $copied $name]
  if {[$inst findITerm RESET_B] ne "NULL"} {
    lappend counter_clock_pins [$inst findITerm CLK]
  }
}
set root [new_inst sg13g2_buf_8 ${eco1_prefix}clkbuf_burst_counter]
place_near $root [inst_xy $counter_gate]
[$root findITerm A] connect $gated_clock
set root_net [new_net ${eco1_prefix}clknet_burst_counter]
$root_net setSigType CLOCK
[$root findITerm X] connect $root_net
set leaves [feed_pins $root_net $counter_clock_pins 0 ${eco1_prefix}clkbuf_burst_counter_leaf 1]
puts "eco1: counter clock through [llength $leaves] leaf buffers"

# Core reset and scan enable of the new registers, from the nearest copies of
# the nets that the released registers use
set new_flops [concat [list $transfer] [lmap pin $counter_clock_pins {$pin getInst}]]
set reset_root [tree_root [[[lindex $counter_flops 0] findITerm RESET_B] getNet]]
set scan_root [tree_root [[[lindex $counter_flops 0] findITerm SCE] getNet]]
puts "eco1: reset from [$reset_root getName], scan enable from [$scan_root getName]"
[$transfer findITerm RESET_B] connect [nearest_copy $reset_root [inst_xy $transfer] 0 1]
[$transfer findITerm SCE] connect [nearest_copy $scan_root [inst_xy $transfer] 1 1]
feed_pins $reset_root [lmap pin $counter_clock_pins {[$pin getInst] findITerm RESET_B}] 0 ${eco1_prefix}reset_burst_counter
feed_pins $scan_root [lmap pin $counter_clock_pins {[$pin getInst] findITerm SCE}] 1 ${eco1_prefix}scan_enable_burst_counter

# The counter gate's test enable, from the test_mode tree of its neighbour
set test_root [tree_root [[$neighbour_gate findITerm SCE] getNet]]
[$counter_gate findITerm SCE] connect [nearest_copy $test_root [inst_xy $counter_gate] 1 1]
puts "eco1: counter gate test enable from [$test_root getName]"

# Scan: the new flops join chain 13 at its end, the transfer flop first and
# then the counter's registers in nearest-neighbour order, so that no other
# chain moves
set chain 13
set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
set out_buffer [[driver_of $out_net] getInst]
set chain_end [[$out_buffer findITerm A] getNet]
set previous $chain_end
set position [inst_xy $out_buffer]
set remaining $new_flops
set order {}
set next $transfer
while {1} {
  lappend order $next
  set remaining [lsearch -all -inline -not -exact $remaining $next]
  if {[llength $remaining] == 0} {
    break
  }
  set here [inst_xy $next]
  set next [lindex [lsort -integer -index 1 [lmap inst $remaining {list $inst [distance $here [inst_xy $inst]]}]] 0 0]
}
foreach inst $order {
  [$inst findITerm SCD] connect $previous
  set previous [[$inst findITerm Q] getNet]
}
[$out_buffer findITerm A] disconnect
[$out_buffer findITerm A] connect $previous

# The antenna diodes of the output buffer's input go with it
foreach iterm [loads_of_all $chain_end] {
  set diode [$iterm getInst]
  if {[[$diode getMaster] getName] eq "sg13g2_antennanp" && [distance [inst_xy $diode] [inst_xy $out_buffer]] < 20 * $dbu} {
    $iterm disconnect
    $iterm connect $previous
    puts "eco1: diode [$diode getName] moved with the chain's output buffer"
  }
}
puts "eco1: chain $chain takes [llength $order] flops, ends at [[lindex $order end] getName]"

puts "eco1: [eco_legalize] new cells legalized with their buffers"
global_connect
puts "eco1: [llength $eco1_new_insts] cells added"
