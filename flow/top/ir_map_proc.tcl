# Supply taps and drop map of the top grid

# Write the five TopMetal2 taps of a net as voltage sources: each VSS tap is
# a finger of TopMetal2 that reaches the die edge, and its VDD tap lies on
# the outer strip as far on the other side of the tap place
proc write_tap_sources {net volts source_file tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set places [list [expr {$width / 6}] [expr {$width / 2}] [expr {5 * $width / 6}] [expr {$width / 3}] \
    [expr {2 * $width / 3}]]
  set taps {}
  foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getDX] > 20 * $dbu} {
        continue
      }
      if {[$box yMax] >= [$die yMax] - 1 * $dbu} {
        set y [expr {([$box yMax] - 5.5 * $dbu) / $dbu}]
      } elseif {[$box yMin] <= [$die yMin] + 1 * $dbu} {
        set y [expr {([$box yMin] + 5.5 * $dbu) / $dbu}]
      } else {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set place [lindex [lsort -real -command [list apply {{x a b} {expr {abs($a - $x) < abs($b - $x) ? -1 : 1}}} $x] $places] 0]
      if {$net eq "VDD"} {
        set x [expr {2 * $place - $x}]
      }
      lappend taps [list $x $y]
    }
  }
  if {[llength $taps] != 5} {
    error "$tag: found [llength $taps] VSS tap fingers, not 5"
  }
  set handle [open $source_file w]
  foreach tap $taps {
    lassign $tap x y
    puts $handle [format "%.2f, %.2f, 11.0, %.3f" $x $y $volts]
    puts [format "$tag: tap %s TopMetal2 %.2f %.2f" $net $x $y]
  }
  close $handle
}

# Find the spine and channel edges from the lanes' placement
proc find_regions {} {
  global region_bounds
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set spine_bottom [$die yMax]
  set spine_top [$die yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box yMax] < [$die yMax] / 2} {
        set spine_bottom [expr {min($spine_bottom, [$box yMax])}]
      } else {
        set spine_top [expr {max($spine_top, [$box yMin])}]
      }
      if {[$box xMax] < [$die xMax] / 2} {
        set channel_west [$box xMax]
      } else {
        set channel_east [$box xMin]
      }
    }
  }
  set region_bounds [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] $spine_bottom $spine_top \
    $channel_west $channel_east]
}

# Region of a point in database units: margin, spine, channel or lanes
proc region_of {x y} {
  global region_bounds
  if {![info exists region_bounds]} {
    find_regions
  }
  lassign $region_bounds x0 y0 x1 y1 spine_bottom spine_top channel_west channel_east
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    return margin
  } elseif {$y > $spine_bottom && $y < $spine_top} {
    return spine
  } elseif {$x >= $channel_west && $x <= $channel_east} {
    return channel
  }
  return lanes
}

# Solve the grid with ngspice for the voltage at every node, and report the
# worst drop on each layer in the margins, channels, spine and lane rows, to
# show which path carries the drop
proc report_drop_map {net source_file volts folder tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set deck $folder/ir_$net.sp
  write_pg_spice -net $net -vsrc $source_file $deck
  set nodes $folder/ir_$net.nodes
  set input [open $deck]
  set circuit [open $folder/ir_$net.cir w]
  while {[gets $input line] >= 0} {
    if {[string index $line 0] ne "."} {
      puts $circuit [string map {" R=" " "} $line]
    }
  }
  close $input
  puts $circuit ".control\nop\nset width=400\nprint all > $nodes\n.endc\n.end"
  close $circuit
  exec ngspice -b $folder/ir_$net.cir > $folder/ir_$net.ngspice.log 2>@1
  set map [dict create]
  set handle [open $nodes]
  while {[gets $handle line] >= 0} {
    if {![regexp {node_([a-z0-9]+)_([0-9]+)_([0-9]+) = (\S+)} $line -> layer x y voltage]} {
      continue
    }
    set region [region_of $x $y]
    set drop [expr {abs($voltage - $volts) * 1e3}]
    if {![dict exists $map $layer,$region] || $drop > [lindex [dict get $map $layer,$region] 0]} {
      dict set map $layer,$region [list $drop [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  close $handle
  foreach entry [lsort -real -index {1 0} [dict values [dict map {key value} $map {list $key $value}]]] {
    lassign $entry key value
    lassign [split $key ,] layer region
    lassign $value drop x y
    puts [format "$tag: %s %-9s %-8s worst %6.2f mV at (%.1f, %.1f)" $net $layer $region $drop $x $y]
  }
}
