# Port timing of the final top netlist at one corner

set corner $::env(VIEWS_CORNER)
set name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
puts "views timing: corner $corner"

# Load the corner's cells and lane views, the netlist and its parasitics
read_liberty $::env(VIEWS_PLATFORM)/lib/sg13g2_stdcell_$name.lib
read_liberty $::env(VIEWS_LANE_VIEWS)/kcal_lane_$corner.lib
read_verilog $::env(VIEWS_NETLIST)
link_design kinglet_cal
read_spef $::env(VIEWS_SPEF)

# Time with the models' own constraints. The model leaves out the derates
# and the source latency, so the netlist is timed without them too.
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

# Report the clock ports' slew, which a driving cell there would raise
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    set port [get_ports [get_full_name $pin]]
    puts [format "clock_port %s %.5f" [get_full_name $port] [get_property $port slew_max]]
  }
}

# Inputs: the worst setup and hold margin at the port against each clock,
# as data delay minus capture latency plus the register's own check, and
# the clocks of the port's input delays
set ports [get_ports $::env(VIEWS_PORTS)]
foreach port $ports {
  if {[get_property $port direction] ne "input" || [sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  set launches {}
  foreach side {max min} check {setup hold} {
    foreach edge {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
        dict set launches [get_name [get_property $end startpoint_clock]] 1
        set clock "[get_name [$end target_clk]] [[$end target_clk_edge] transition]"
        set start [lindex [get_property $end points] 0]
        set data [expr {[$end data_arrival_time] - [get_property $start arrival] * 1e-9}]
        if {$side eq "max"} {
          set margin [expr {$data - [$end target_clk_delay] + [$end margin]}]
        } else {
          set margin [expr {[$end target_clk_delay] - $data + [$end margin]}]
        }
        if {![dict exists $worst $clock] || $margin > [dict get $worst $clock]} {
          dict set worst $clock $margin
        }
      }
      dict for {clock margin} $worst {
        puts [format "input %s %s %s %s %.5f" [get_full_name $port] $clock $check $edge [expr {$margin * 1e9}]]
      }
    }
  }
  puts "launch [get_full_name $port] [dict keys $launches]"
}

# Outputs: the latest and earliest arrival at the port after the edge of
# the clock that launches it
foreach port $ports {
  if {[get_property $port direction] ne "output"} {
    continue
  }
  foreach side {max min} {
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1] {
        if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^])} [[$end path] tag] -> clock launch]} {
          error "views timing: no launching clock on the path to [get_full_name $port]"
        }
        set start [[sta::find_clock $clock] time [expr {$launch eq "^" ? "rise" : "fall"}]]
        puts [format "output %s %s %s %s %s %.5f" [get_full_name $port] $clock $launch $side $edge \
          [expr {([$end data_arrival_time] - $start) * 1e9}]]
      }
    }
  }
}
puts "views timing: done"
