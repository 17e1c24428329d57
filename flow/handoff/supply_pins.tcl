# Supply pins of a timing model

lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

# Declare VDD and VSS as supply pins. write_timing_model gives them as
# plain inputs, which a netlist without supply pins leaves floating.
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set supply "pg_pin(\"$net\") {\n      pg_type : $type;\n      voltage_name : \"$net\";\n    }"
  if {[regsub $pattern $text $supply text] != 1} {
    error "supply pins: no plain pin $net in $source"
  }
}

# Give both nets their voltage at the library's own corner
if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+);\n} $text line indent voltage]} {
  error "supply pins: no nom_voltage in $source"
}
set maps "$line${indent}voltage_map (VDD, $voltage);\n${indent}voltage_map (VSS, 0.0);\n"
set text [string map [list $line $maps] $text]

set handle [open $target w]
puts -nonewline $handle $text
close $handle
puts "supply pins: $target with VDD at $voltage V"
