# Top picture data

# Write the outline, lanes and either the placed cells by unit or the
# global-route usage of each gcell, for picture.py to draw
set kind $::env(TOP_PICTURE)
read_db $::env(RESULTS_DIR)/$::env(TOP_PICTURE_STAGE).odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(TOP_PICTURE_DATA) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"

# Lanes
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "lane [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
  }
}

# Released cells, to mark the ones that an ECO added
set released {}
if {$kind eq "eco"} {
  set released_db [odb::dbDatabase_create]
  odb::read_db $released_db $::env(TOP_PICTURE_RELEASED)
  foreach inst [[[$released_db getChip] getBlock] getInsts] {
    dict set released [$inst getName] 1
  }
  puts "picture: [dict size $released] released cells"
}

if {$kind eq "place" || $kind eq "eco"} {
  # Cells by unit: the first level of their name, or the pass-through
  # stage they belong to
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set name [$inst getName]
    set unit other
    if {[string match u_pass.stage1_* $name]} {
      set unit stage1
    } elseif {[string match u_pass.pt_out_* $name]} {
      set unit stage2
    } else {
      regexp {^(u_[a-z]+)\.} $name -> unit
    }
    if {$kind eq "eco" && ![dict exists $released $name]} {
      set unit new
    }
    set box [$inst getBBox]
    puts $out "cell $unit [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
  }
} else {
  # Usage over capacity of each gcell, horizontal and vertical layers apart.
  # Usage includes the tracks that obstructions and layer adjustments take.
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getName] ne "TopMetal2"} {
      lappend layers $layer
    }
  }
  puts $out "gcells [llength $xs] [llength $ys] [expr {[lindex $xs 1] / $dbu - [lindex $xs 0] / $dbu}] [expr {[lindex $xs 0] / $dbu}] [expr {[lindex $ys 0] / $dbu}]"
  for {set y 0} {$y < [llength $ys]} {incr y} {
    for {set x 0} {$x < [llength $xs]} {incr x} {
      set use {HORIZONTAL 0 VERTICAL 0}
      set cap {HORIZONTAL 0 VERTICAL 0}
      foreach layer $layers {
        set direction [$layer getDirection]
        dict incr use $direction [expr {int([$grid getUsage $layer $x $y])}]
        dict incr cap $direction [expr {int([$grid getCapacity $layer $x $y])}]
      }
      puts $out "gcell $x $y [dict get $use HORIZONTAL] [dict get $cap HORIZONTAL] [dict get $use VERTICAL] [dict get $cap VERTICAL]"
    }
  }
}
close $out
puts "picture: $kind data in $::env(TOP_PICTURE_DATA)"
