# Procedures shared by the top's ECO stages: note the layout before an edit,
# legalize only what the edit added or resized, and drop the wires of every
# net whose pins changed or moved, so that the router takes only those nets.
# Sourced inside an ORFS procedure, so the noted layout lives in globals.

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Note each instance's place, orientation and master, and each net's pins
proc eco_note_layout {} {
  set block [ord::get_db_block]
  set ::eco_places [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  set ::eco_connections [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set ::eco_connections [$net getName] [eco_net_pins $net]
    }
  }
}

# Legalize only new and resized cells; every other cell stays where it is
proc eco_legalize {} {
  set block [ord::get_db_block]
  set held {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_places $name] && [lindex [dict get $::eco_places $name] 3] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    } else {
      incr changed
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  return $changed
}

# Drop the wires of every net whose pins changed or moved, and return their
# count
proc eco_drop_touched {} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_places $name] && [lrange [dict get $::eco_places $name] 0 2] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && (![dict exists $::eco_connections $name] || [dict get $::eco_connections $name] ne [eco_net_pins $net])} {
      dict set touched $name $net
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $touched]
}

# The net of m_axis_tready's port and the net behind its input buffer. A
# delay cell there (0.65 ns) slowed all 250 ready paths to mend the few short
# ones, which get their own delay cells instead, so the repairs leave them.
proc eco_ready_nets {} {
  set block [ord::get_db_block]
  set ready_port [[$block findBTerm m_axis_tready] getNet]
  set ready_input [lindex [lmap iterm [$ready_port getITerms] {
    expr {[[$iterm getInst] findITerm X] ne "NULL" ? [$iterm getInst] : [continue]}
  }] 0]
  set nets [list [$ready_port getName] [[[$ready_input findITerm X] getNet] getName]]
  puts "Top ECO: $nets around [$ready_input getName] held from repair"
  return $nets
}

# Write a nominal extraction scaled to each corner's spread, 1.12 of the
# nominal capacitance at the slow corner and 0.88 at the fast one, as
# sign-off does with the kit's nominal rules, as PREFIX_slow.spef and
# PREFIX_fast.spef
proc eco_corner_spefs {nominal_file prefix} {
  set handle [open $nominal_file]
  set nominal [read $handle]
  close $handle
  foreach {corner spread} {slow 1.12 fast 0.88} {
    set handle [open ${prefix}_$corner.spef w]
    puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $spread PF"]
    close $handle
  }
}

# Hold the instances and nets that a file lists (lines "inst NAME" and
# "net NAME") from every repair, so that a later ECO changes only its own
# cells and nets, and let them go again
proc eco_hold {file} {
  set block [ord::get_db_block]
  set ::eco_held {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign $line kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
      continue
    }
    $object setDoNotTouch 1
    lappend ::eco_held $object
  }
  close $handle
  puts "Top ECO: [llength $::eco_held] instances and nets held"
}

# Held objects are kept as a list, since a cell and a net may share a name
proc eco_is_held {object} {
  return [expr {[info exists ::eco_held] && [llength $::eco_held] > 0 && [$object isDoNotTouch]}]
}

proc eco_release {} {
  if {![info exists ::eco_held]} {
    return
  }
  foreach object $::eco_held {
    $object setDoNotTouch 0
  }
  set ::eco_held {}
}
