# TopMetal2 spokes from the ring to the straps

# Where the ring strip next to the core and the strap next to the ring are
# of one net, join them with short TopMetal2 spokes across the gap, so that
# the current of that net enters the straps along the whole edge and not
# only through the TopMetal1 of the ring sides and channels.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set topmetal2 [$tech findLayer TopMetal2]
set spoke_width [expr {12 * $dbu}]
set spoke_pitch [expr {40 * $dbu}]

# Collect the long horizontal TopMetal2 shapes of both nets
set lines {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [$box getDX] > 200 * $dbu} {
        lappend lines [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Pick the ring strip nearest the core and the strap nearest it on each edge
set spokes 0
foreach edge {north south} {
  set ring ""
  set strap ""
  foreach line $lines {
    lassign $line net x0 y0 x1 y1
    if {$edge eq "north"} {
      if {$y0 >= [$core yMax] && ($ring eq "" || $y0 < [lindex $ring 2])} {
        set ring $line
      }
      if {$y1 <= [$core yMax] && ($strap eq "" || $y1 > [lindex $strap 4])} {
        set strap $line
      }
    } else {
      if {$y1 <= [$core yMin] && ($ring eq "" || $y1 > [lindex $ring 4])} {
        set ring $line
      }
      if {$y0 >= [$core yMin] && ($strap eq "" || $y0 < [lindex $strap 2])} {
        set strap $line
      }
    }
  }
  if {[lindex $ring 0] ne [lindex $strap 0]} {
    puts "Spokes: $edge edge, the ring strip and the strap are of different nets"
    continue
  }
  set net [lindex $ring 0]
  if {$edge eq "north"} {
    set gap_y0 [lindex $strap 4]
    set gap_y1 [lindex $ring 2]
  } else {
    set gap_y0 [lindex $ring 4]
    set gap_y1 [lindex $strap 2]
  }

  # Space the spokes evenly over the common length
  set x0 [expr {max([lindex $ring 1], [lindex $strap 1])}]
  set x1 [expr {min([lindex $ring 3], [lindex $strap 3])}]
  set count [expr {($x1 - $x0 - $spoke_width) / $spoke_pitch + 1}]
  set first [expr {$x0 + ($x1 - $x0 - ($count - 1) * $spoke_pitch - $spoke_width) / 2}]
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$first + $index * $spoke_pitch}]
    odb::dbSBox_create $swire $topmetal2 $x $gap_y0 [expr {$x + $spoke_width}] $gap_y1 STRIPE
    incr spokes
  }
  puts [format "Spokes: %s edge, %d %s spokes of %.2f um" $edge $count $net [expr {($gap_y1 - $gap_y0) / double($dbu)}]]
}
