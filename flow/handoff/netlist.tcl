# Hand-off netlists of one level

set odb $::env(HANDOFF_ODB)
set out $::env(HANDOFF_NETLIST)
read_db $odb
set block [ord::get_db_block]
puts "handoff netlist: [$block getName] from $odb"

# Leave out cells without a signal pin (fill), as sign-off's netlists do
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
puts "handoff netlist: left out [llength $physical] physical masters"

# Write the netlist without and with supply pins
write_verilog -remove_cells $physical $out.v
write_verilog -include_pwr_gnd -remove_cells $physical $out.pg.v
puts "handoff netlist: wrote $out.v and $out.pg.v"
