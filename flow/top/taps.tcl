# Supply taps at the die edge

# Each of the five tap places carries a VDD and a VSS tap side by side, 10 to
# 20 um either side of the place, both 11 um squares of TopMetal2 at the die edge,
# so that the chip grid reaches both nets from outside. The outer ring strip
# is VDD, so the VSS tap is a finger from the VSS strip to the edge through a
# gap in it, 5 um clear on either side. The VSS tap takes the nearest
# offset, east before west, at which the gap cuts no via of the strip.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [$die dx]
set tap_half [expr {round(5.5 * $dbu)}]
set tap_gap [expr {5 * $dbu}]
set topmetal2 [$tech findLayer TopMetal2]

# Find a net's TopMetal2 ring strip on one edge, nearest the die edge
proc edge_strip {net edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set best ""
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getDX] < [$die dx] / 2} {
        continue
      }
      if {$edge eq "north" && [$box yMin] >= [$core yMax]} {
        if {$best eq "" || [$box yMax] > [$best yMax]} {
          set best $box
        }
      } elseif {$edge eq "south" && [$box yMax] <= [$core yMin]} {
        if {$best eq "" || [$box yMin] < [$best yMin]} {
          set best $box
        }
      }
    }
  }
  if {$best eq ""} {
    error "taps: no $net ring strip on the $edge edge"
  }
  return $best
}

# Cut each VDD strip and run the VSS finger through the gap
set places [dict create north [list [expr {$width / 6}] [expr {$width / 2}] [expr {5 * $width / 6}]] \
  south [list [expr {$width / 3}] [expr {2 * $width / 3}]]]
set vss_wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
dict for {edge centres} $places {
  set vdd_strip [edge_strip VDD $edge]
  set vss_strip [edge_strip VSS $edge]
  set vdd_swire [$vdd_strip getSWire]
  lassign [list [$vdd_strip xMin] [$vdd_strip yMin] [$vdd_strip xMax] [$vdd_strip yMax]] x0 y0 x1 y1
  set pieces {}
  set start $x0
  foreach centre [lsort -integer $centres] {
    set side ""
    foreach shift {10 -10 15 -15 20 -20} {
      set offset [expr {$shift * $dbu}]
      set finger_x0 [expr {$centre + $offset - $tap_half}]
      set finger_x1 [expr {$centre + $offset + $tap_half}]
      set clear 1
      foreach box [$vdd_swire getWires] {
        if {[$box isVia] && [$box xMax] > $finger_x0 - $tap_gap && [$box xMin] < $finger_x1 + $tap_gap &&
            [$box yMax] > $y0 && [$box yMin] < $y1} {
          set clear 0
        }
      }
      if {$clear} {
        set side $offset
        break
      }
    }
    if {$side eq ""} {
      error "taps: vias of the VDD strip lie in every gap at the $edge place [expr {$centre / $dbu}] um"
    }
    lappend pieces [list $start [expr {$finger_x0 - $tap_gap}]]
    set start [expr {$finger_x1 + $tap_gap}]
    if {$edge eq "north"} {
      odb::dbSBox_create $vss_wire $topmetal2 $finger_x0 [$vss_strip yMin] $finger_x1 $y1 STRIPE
    } else {
      odb::dbSBox_create $vss_wire $topmetal2 $finger_x0 $y0 $finger_x1 [$vss_strip yMax] STRIPE
    }
    puts [format "Taps: %s VDD at %.2f um, VSS at %.2f um" $edge [expr {($centre - $side) / double($dbu)}] \
      [expr {($centre + $side) / double($dbu)}]]
  }
  lappend pieces [list $start $x1]
  odb::dbSBox_destroy $vdd_strip
  foreach piece $pieces {
    odb::dbSBox_create $vdd_swire $topmetal2 [lindex $piece 0] $y0 [lindex $piece 1] $y1 STRIPE
  }

  # Cut the VDD pin of the strip the same way, and give the fingers pins
  foreach bpin [[$block findBTerm VDD] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $topmetal2 && [$box xMin] == $x0 && [$box yMin] == $y0 &&
          [$box xMax] == $x1 && [$box yMax] == $y1} {
        odb::dbBox_destroy $box
        foreach piece $pieces {
          odb::dbBox_create $bpin $topmetal2 [lindex $piece 0] $y0 [lindex $piece 1] $y1
        }
      }
    }
  }
  set vss_pin [lindex [[$block findBTerm VSS] getBPins] 0]
  foreach box [$vss_wire getWires] {
    if {[$box yMin] < $y1 && [$box yMax] > $y0} {
      odb::dbBox_create $vss_pin $topmetal2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
