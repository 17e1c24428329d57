# TopMetal1 under the ring edges

# Lay TopMetal1 under each TopMetal2 ring strip of the north and south
# edges, joined to it by TopVia2 arrays, so that the current from the five
# taps a net spreads along the edges in two layers, and the VDD strip stays
# whole under the gaps that the VSS taps cut into it. The underlay stops 2.5 um
# short of the other net's TopMetal1 risers and ring sides, which cross the
# margins, and its vias keep clear of every TopMetal1 shape already there.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set clearance [expr {round(2.5 * $dbu)}]

# Reuse the grid's TopVia2 array of a 17 um riser under an 11 um strip
set via_template [$block findVia via6_7_17000_11000_5_8_1960_1960]
if {$via_template eq "NULL"} {
  error "ring underlay: the grid has no 17 x 11 um TopVia2 array"
}
set via_length [expr {17 * $dbu}]
set via_pitch [expr {20 * $dbu}]

# Collect the x spans of TopMetal1 shapes that cross a band of rows
proc topmetal1_spans {nets y0 y1 bloat} {
  set spans {}
  foreach net $nets {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        if {[$box yMax] > $y0 && [$box yMin] < $y1} {
          lappend spans [list [expr {[$box xMin] - $bloat}] [expr {[$box xMax] + $bloat}]]
        }
      }
    }
  }
  return [lsort -integer -index 0 $spans]
}

# Subtract sorted spans from one interval
proc free_intervals {x0 x1 spans} {
  set free {}
  set start $x0
  foreach span $spans {
    lassign $span a b
    if {$b <= $start || $a >= $x1} {
      continue
    }
    if {$a > $start} {
      lappend free [list $start $a]
    }
    set start [expr {max($start, $b)}]
  }
  if {$start < $x1} {
    lappend free [list $start $x1]
  }
  return $free
}

# Find the edge strips: TopMetal2 in the margins over 200 um long, in rows
# of equal height that the tap gaps may cut into pieces
set underlays 0
set vias 0
foreach net {VDD VSS} other {VSS VDD} {
  set rows [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getDX] < 200 * $dbu} {
        continue
      }
      if {[$box yMin] >= [$core yMax] || [$box yMax] <= [$core yMin]} {
        dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  dict for {row pieces} $rows {
    lassign $row y0 y1
    set pieces [lsort -integer -index 0 $pieces]
    set x0 [lindex $pieces 0 0]
    set x1 [lindex $pieces end 1]

    # Lay the underlay along the whole row, under the gaps too, between the
    # other net's shapes
    set occupied [topmetal1_spans [list $net $other] $y0 $y1 $clearance]
    set blocked [topmetal1_spans $other $y0 $y1 $clearance]
    foreach interval [free_intervals $x0 $x1 $blocked] {
      lassign $interval a b
      if {$b - $a < $via_length} {
        continue
      }
      odb::dbSBox_create $swire [$tech findLayer TopMetal1] $a $y0 $b $y1 STRIPE
      incr underlays
    }

    # Tile vias under the strip's own pieces, where no TopMetal1 of either
    # net lay before
    foreach piece $pieces {
      foreach interval [free_intervals {*}$piece $occupied] {
        lassign $interval a b
        if {$b - $a < $via_length} {
          continue
        }
        set count [expr {($b - $a - $via_length) / $via_pitch + 1}]
        set first [expr {($a + $b) / 2 - (($count - 1) * $via_pitch) / 2}]
        for {set index 0} {$index < $count} {incr index} {
          odb::dbSBox_create $swire $via_template [expr {$first + $index * $via_pitch}] [expr {($y0 + $y1) / 2}] STRIPE
          incr vias
        }
      }
    }
  }
}
puts "Ring underlay: $underlays TopMetal1 pieces, $vias TopVia2 arrays"
