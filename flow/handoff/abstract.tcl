# Top abstract with the supply taps as pins

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal2]

# Read the taps from the sign-off configuration's power sources
set handle [open $::env(HANDOFF_POWER_CONFIG)]
set config [read $handle]
close $handle

# Each supply net keeps exactly its five taps as pins. The layout's own pins
# cover the whole ring and strap grid, and a chip grid that joined them
# elsewhere would not match the IR-drop run, which fed the taps alone.
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net\\s*=\\s*(\\\[\\\[\[^=\]*)" $config -> sources]} {
    error "handoff abstract: no power sources for $net"
  }
  set sources [string range $sources 0 [string first "\]\]" $sources]]
  set taps [regexp -all -inline {\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]} $sources]
  if {[llength $taps] != 20} {
    error "handoff abstract: $net has [expr {[llength $taps] / 4}] taps, not five"
  }
  set bterm [$block findBTerm $net]

  # Size each tap to the narrower side of the pin shape under it
  set pins {}
  foreach {match tap_layer x y} $taps {
    if {$tap_layer ne "TopMetal2"} {
      error "handoff abstract: $net tap at $x $y is on $tap_layer"
    }
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set strip ""
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer && [$box xMin] <= $px && $px <= [$box xMax]
            && [$box yMin] <= $py && $py <= [$box yMax]} {
          set strip $box
        }
      }
    }
    if {$strip eq ""} {
      error "handoff abstract: no $net TopMetal2 pin shape under the tap at $x $y"
    }
    set half [expr {min([$strip getDX], [$strip getDY]) / 2}]
    set square [list [expr {$px - $half}] [expr {$py - $half}] [expr {$px + $half}] [expr {$py + $half}]]
    lassign $square x0 y0 x1 y1
    if {$x0 < [$strip xMin] || $y0 < [$strip yMin] || $x1 > [$strip xMax] || $y1 > [$strip yMax]} {
      error "handoff abstract: the $net tap at $x $y does not fit its pin shape"
    }
    lappend pins $square
    puts [format "handoff abstract: %s tap at %.2f %.2f, %.2f um square on TopMetal2" $net $x $y \
      [expr {2 * $half / double($dbu)}]]
  }

  # Replace the grid pins by the taps
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach pin $pins {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$pin
    $bpin setPlacementStatus FIRM
  }
}

# Write the abstract, every occupied layer blocked but for the pins
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Open the TopMetal2 blockage between each tap and the die edge. The ring
# stays 0.74 um inside the outline, so the chip's wire must reach that far
# in to land on a tap.
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set north {}
set south {}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      set x0 [expr {[$box xMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      if {[$box yMax] > [$die yMax] / 2} {
        lappend north [list $x0 $x1 [expr {[$box yMax] / double($dbu)}]]
      } else {
        lappend south [list $x0 $x1 [expr {[$box yMin] / double($dbu)}]]
      }
    }
  }
}
set edge_north [tcl::mathfunc::min {*}[lmap tap $north {lindex $tap 2}]]
set edge_south [tcl::mathfunc::max {*}[lmap tap $south {lindex $tap 2}]]
proc band_pieces {taps y0 y1 width} {
  set rects {}
  set start 0.0
  foreach tap [lsort -real -index 0 $taps] {
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" $start $y0 [lindex $tap 0] $y1]
    set start [lindex $tap 1]
  }
  lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" $start $y0 $width $y1]
  return $rects
}
set rects [list [format "     RECT  0 %.3f %.3f %.3f ;" $edge_south $width $edge_north]]
lappend rects {*}[band_pieces $north $edge_north $height $width] {*}[band_pieces $south 0.0 $edge_south $width]
set handle [open $::env(HANDOFF_LEF)]
set text [read $handle]
close $handle
set whole [format "    LAYER TopMetal2 ;\n     RECT  0 0 %s %s ;" [string trimright [string trimright [format %.3f $width] 0] .] \
  [string trimright [string trimright [format %.3f $height] 0] .]]
if {[string first $whole $text] < 0} {
  error "handoff abstract: no whole-outline TopMetal2 blockage to open"
}
set text [string map [list $whole "    LAYER TopMetal2 ;\n[join $rects \n]"] $text]
set handle [open $::env(HANDOFF_LEF) w]
puts -nonewline $handle $text
close $handle
puts "handoff abstract: TopMetal2 blockage opened at [expr {[llength $north] + [llength $south]}] taps"
puts "handoff abstract: wrote $::env(HANDOFF_LEF)"
