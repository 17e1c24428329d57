# Lane pin plan

# Every signal port sits on the south edge, on Metal4, four tracks apart
set ::lane_pin_edge south
set ::lane_pin_layer Metal4
set ::lane_pin_pitch 1.92

# Groups from west to east, each with the position of its first pin and the
# name patterns of its ports in order. Samples face the input distribution
# at the west end of the spine and results the packer at the east end.
set ::lane_pin_groups {
  sample 483.84 {in_* cfg_*}
  control 940.80 {bist_* mbist_en up_* clk clk_en rst_n test_mode scan_en scan_in* scan_out*}
  result 1111.68 {out_*}
}

# Keep the south edge free from 20 um west of the state macro to the east
# corner. The macro covers that part of the edge and blocks Metal1 to Metal4.
set ::lane_pin_keep_out_gap 20.0

# Split a port name into its bus name and bit index
proc lane_pin_bit {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    return [list $bus $bit]
  }
  return [list $name -1]
}

# West end of the keep-out in microns
proc lane_pin_keep_out {block} {
  global lane_pin_keep_out_gap
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x16_c2_bm_bist"} {
      return [expr {[[$inst getBBox] xMin] / double($dbu) - $lane_pin_keep_out_gap}]
    }
  }
  utl::error FLW 851 "no state macro found for the pin keep-out"
}

# Planned position of every signal port as a list of {name group x}, with x
# the pin centre in microns. Ports are ordered by group, by pattern inside a
# group, then by bus name and bit index.
proc lane_pin_plan {block} {
  global lane_pin_groups lane_pin_layer lane_pin_pitch
  set dbu [$block getDbUnitsPerMicron]

  # Sort the signal ports into the groups
  set members [dict create]
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set rank -1
    set group ""
    set index 0
    foreach {candidate first patterns} $lane_pin_groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set group $candidate
          set rank $index
          break
        }
        incr index
      }
      if {$group ne ""} break
    }
    if {$group eq ""} {
      utl::error FLW 852 "port $name is in no pin group"
    }
    dict lappend members $group [concat [list $name $rank] [lane_pin_bit $name]]
  }

  # Check the pitch and group starts against the track grid
  set layer [[[ord::get_db] getTech] findLayer $lane_pin_layer]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] origin count step
  set pitch [expr {round($lane_pin_pitch * $dbu)}]
  if {$pitch % $step != 0} {
    utl::error FLW 853 "pin pitch $lane_pin_pitch um is not a whole number of $lane_pin_layer tracks"
  }

  # Number the ports of each group from its first pin
  set keep_out [expr {round([lane_pin_keep_out $block] * $dbu)}]
  set plan {}
  set previous_end -1
  foreach {group first patterns} $lane_pin_groups {
    set start [expr {round($first * $dbu)}]
    if {($start - $origin) % $step != 0} {
      utl::error FLW 854 "group $group starts at $first um, off the $lane_pin_layer tracks"
    }
    if {![dict exists $members $group]} continue

    # Sort by bit, then bus, then pattern. Tcl's lsort is stable, so the
    # last sort decides first.
    set ports [lsort -integer -index 3 [dict get $members $group]]
    set ports [lsort -dictionary -index 2 $ports]
    set ports [lsort -integer -index 1 $ports]
    set x $start
    foreach port $ports {
      lappend plan [list [lindex $port 0] $group [expr {$x / double($dbu)}]]
      set x [expr {$x + $pitch}]
    }
    set end [expr {$x - $pitch}]
    if {$start <= $previous_end} {
      utl::error FLW 855 "group $group starts at $first um, inside the group before it"
    }
    if {$end >= $keep_out} {
      utl::error FLW 856 "group $group ends at [expr {$end / double($dbu)}] um, inside the keep-out from [expr {$keep_out / double($dbu)}] um"
    }
    set previous_end $end
  }
  return $plan
}
