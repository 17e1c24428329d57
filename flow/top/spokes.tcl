# TopMetal2 spokes from the ring to the straps

# Join the ring to the straps in TopMetal2, so that the current enters the
# straps along the whole edge and not only through the TopMetal1 of the ring
# sides and channels. The strip next to the core and the outermost strap are
# of one net, which gets short spokes across the gap. The other net's spokes
# run from its inner ring strip to its outermost strap through gaps cut in
# the first net's strip and strap, 5 um clear on either side, where no via
# of the first net lies.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set topmetal2 [$tech findLayer TopMetal2]
set spoke_width [expr {12 * $dbu}]
set short_pitch [expr {40 * $dbu}]
set long_pitch [expr {80 * $dbu}]
set spoke_gap [expr {5 * $dbu}]

# Collect the long horizontal TopMetal2 shapes of both nets
proc long_lines {} {
  set lines {}
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [$box getDX] > 200 * 1000} {
          lappend lines [list $net $box]
        }
      }
    }
  }
  return $lines
}

# Order the ring strips and the straps of one edge from the core outward
proc edge_rows {edge} {
  set core [[ord::get_db_block] getCoreArea]
  set rings {}
  set straps {}
  foreach line [long_lines] {
    lassign $line net box
    set distance [expr {$edge eq "north" ? [$box yMin] - [$core yMax] : [$core yMin] - [$box yMax]}]
    if {$distance >= 0} {
      lappend rings [list $distance $net $box]
    } else {
      lappend straps [list [expr {-$distance}] $net $box]
    }
  }
  return [list [lsort -integer -index 0 $rings] [lsort -integer -index 0 $straps]]
}

# Tell whether a via of a net lies within an x span on the rows of boxes
proc via_within {net x0 x1 boxes} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach via [$swire getWires] {
      if {![$via isVia] || [$via xMax] <= $x0 || [$via xMin] >= $x1} {
        continue
      }
      foreach box $boxes {
        if {[$via yMax] > [$box yMin] && [$via yMin] < [$box yMax]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Split a wire and the pin shape that matches it around gaps
proc cut_wire {net box gaps} {
  set block [ord::get_db_block]
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set pieces {}
  set start $x0
  foreach gap [lsort -integer -index 0 $gaps] {
    lappend pieces [list $start [lindex $gap 0]]
    set start [lindex $gap 1]
  }
  lappend pieces [list $start $x1]
  set swire [$box getSWire]
  odb::dbSBox_destroy $box
  foreach piece $pieces {
    odb::dbSBox_create $swire $layer [lindex $piece 0] $y0 [lindex $piece 1] $y1 STRIPE
  }
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[$pin_box getTechLayer] eq $layer && [$pin_box xMin] == $x0 && [$pin_box yMin] == $y0 &&
          [$pin_box xMax] == $x1 && [$pin_box yMax] == $y1} {
        odb::dbBox_destroy $pin_box
        foreach piece $pieces {
          odb::dbBox_create $bpin $layer [lindex $piece 0] $y0 [lindex $piece 1] $y1
        }
      }
    }
  }
}

foreach edge {north south} {
  lassign [edge_rows $edge] rings straps
  lassign [lindex $rings 0] - inner_net inner_ring
  lassign [lindex $rings 1] - outer_net outer_ring
  lassign [lindex $straps 0] - near_net near_strap
  lassign [lindex $straps 1] - far_net far_strap
  if {$inner_net ne $near_net || $outer_net ne $far_net || $inner_net eq $outer_net} {
    error "spokes: the $edge edge's ring strips and straps do not alternate as planned"
  }
  set x0 [expr {max([$inner_ring xMin], [$outer_ring xMin], [$near_strap xMin], [$far_strap xMin])}]
  set x1 [expr {min([$inner_ring xMax], [$outer_ring xMax], [$near_strap xMax], [$far_strap xMax])}]
  if {$edge eq "north"} {
    set long_y [list [$far_strap yMax] [$outer_ring yMin]]
    set short_y [list [$near_strap yMax] [$inner_ring yMin]]
  } else {
    set long_y [list [$outer_ring yMax] [$far_strap yMin]]
    set short_y [list [$inner_ring yMax] [$near_strap yMin]]
  }

  # Place the long spokes where the cut meets no via of the first net
  set long_spokes {}
  set gaps {}
  for {set x [expr {$x0 + $long_pitch / 2}]} {$x + $spoke_width < $x1} {incr x $long_pitch} {
    set gap [list [expr {$x - $spoke_gap}] [expr {$x + $spoke_width + $spoke_gap}]]
    if {[via_within $inner_net {*}$gap [list $inner_ring $near_strap]]} {
      continue
    }
    lappend long_spokes $x
    lappend gaps $gap
  }
  cut_wire $inner_net $inner_ring $gaps
  cut_wire $inner_net $near_strap $gaps
  set swire [odb::dbSWire_create [$block findNet $outer_net] ROUTED]
  foreach x $long_spokes {
    odb::dbSBox_create $swire $topmetal2 $x [lindex $long_y 0] [expr {$x + $spoke_width}] [lindex $long_y 1] STRIPE
  }

  # Place the short spokes clear of the long ones
  set short_spokes 0
  set swire [odb::dbSWire_create [$block findNet $inner_net] ROUTED]
  for {set x [expr {$x0 + $short_pitch / 4}]} {$x + $spoke_width < $x1} {incr x $short_pitch} {
    set clear 1
    foreach gap $gaps {
      if {$x + $spoke_width > [lindex $gap 0] - $spoke_gap && $x < [lindex $gap 1] + $spoke_gap} {
        set clear 0
      }
    }
    if {$clear} {
      odb::dbSBox_create $swire $topmetal2 $x [lindex $short_y 0] [expr {$x + $spoke_width}] [lindex $short_y 1] STRIPE
      incr short_spokes
    }
  }
  puts [format "Spokes: %s edge, %d %s spokes of %.2f um and %d %s spokes of %.2f um" $edge \
    [llength $long_spokes] $outer_net [expr {([lindex $long_y 1] - [lindex $long_y 0]) / double($dbu)}] \
    $short_spokes $inner_net [expr {([lindex $short_y 1] - [lindex $short_y 0]) / double($dbu)}]]
}
