# Netlist check driver

set usage "usage: tclsh tests/netlist/check.tcl fourstate|scan|bist|gating|select|power kcal_lane|kinglet_cal ?options?"
if {[llength $argv] < 2} {
  puts $usage
  exit 2
}
set argv [lassign $argv check level]
array set option {
  -netlist ""
  -lane-netlist ""
  -out ""
  -fault-netlist ""
  -fault-lane-netlist ""
  -fault-model ""
  -plusargs ""
  -expect pass
  -corner typ
  -lane-spef ""
  -top-spef ""
  -cycles 400
  -chain-lengths ""
  -package rtl/kcal_pkg.sv
}
foreach {name value} $argv {
  if {![info exists option($name)]} {
    puts "$usage\nunknown option $name"
    exit 2
  }
  set option($name) $value
}

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram $kit/sg13g2_sram/verilog
set out $option(-out)
set tag "$check $level"
set failures {}
set broken {}

proc say {text} {
  puts "$::tag: $text"
  flush stdout
}

# Stop here with the verdict, turned round for a deliberate fault. A check
# that could not run fails either way.
proc finish {} {
  global failures broken option tag
  foreach failure $broken { say "could not run: $failure" }
  foreach failure $failures { say "failed: $failure" }
  if {[llength $broken]} {
    puts "$tag: FAIL"
    exit 1
  }
  set failed [llength $failures]
  if {$option(-expect) eq "fail"} {
    if {$failed} {
      puts "$tag: PASS (the check fails on the deliberate fault, as it must)"
      exit 0
    }
    puts "$tag: FAIL (the check passes on the deliberate fault)"
    exit 1
  }
  puts "$tag: [expr {$failed ? "FAIL" : "PASS"}]"
  exit [expr {$failed ? 1 : 0}]
}

# Run a tool, keep its log and show the lines that report progress
proc run {name command {show {^(\[[^]]*\] )?\S+: }}} {
  global out
  set log [open $out/$name.log w]
  say "running [lindex $command 0] ([file tail $out]/$name.log)"
  set pipe [open "|$command 2>@1" r]
  while {[gets $pipe line] >= 0} {
    puts $log $line
    if {[regexp $show $line] && ![regexp {sorry: ifnone} $line]} {
      puts "  $line"
      flush stdout
    }
  }
  close $log
  return [expr {[catch {close $pipe}] ? 0 : 1}]
}

# Run several simulations side by side
proc run_parallel {jobs} {
  global out running
  set running 0
  foreach {name command} $jobs {
    set log [open $out/$name.log w]
    say "running [lindex $command 0] ([file tail $out]/$name.log)"
    set pipe [open "|$command 2>@1" r]
    fconfigure $pipe -blocking 0 -buffering line
    fileevent $pipe readable [list parallel_line $name $pipe $log]
    incr running
  }
  while {$running} { vwait running }
}

proc parallel_line {name pipe log} {
  global running
  if {[gets $pipe line] >= 0} {
    puts $log $line
    if {[regexp {^(\[[^]]*\] )?\S+: } $line]} {
      puts "  $name $line"
      flush stdout
    }
    return
  }
  if {![eof $pipe]} return
  close $log
  fconfigure $pipe -blocking 1
  catch {close $pipe}
  incr running -1
}

# Read a tool's own verdict from its log. No verdict means it did not run.
proc judge {name prefix what} {
  global out failures broken
  set text [exec cat $out/$name.log]
  if {[regexp -line "^$prefix: PASS" $text]} return
  if {[regexp -line "^$prefix: FAIL" $text]} {
    lappend failures $what
  } else {
    lappend broken "$what (no verdict in $name.log)"
  }
}

# Check the inputs
switch -- $check {
  fourstate - scan - gating {}
  bist - select - power {
    if {$level ne "kinglet_cal"} {
      puts "$tag: FAIL, this check runs on kinglet_cal only"
      exit 1
    }
  }
  default {
    puts $usage
    exit 2
  }
}
set netlists [list $option(-netlist)]
if {$level eq "kinglet_cal"} {
  lappend netlists $option(-lane-netlist)
}
foreach netlist $netlists {
  if {$netlist eq "" || ![file readable $netlist]} {
    lappend broken "netlist '$netlist' does not exist"
    finish
  }
}
if {$out eq ""} {
  set out build/netlist_checks/$check-$level
}
file mkdir $out
set tag [file tail $out]
say "netlists [join $netlists {, }]"
if {![file readable $option(-package)]} {
  lappend broken "package '$option(-package)' does not exist"
  finish
}
if {$option(-chain-lengths) ne ""} {
  say "chain lengths expected: $option(-chain-lengths)"
}

# Plant a deliberate fault in a copy of the level's netlist or of the lane
# netlist under the top
foreach {name index} {-fault-netlist 0 -fault-lane-netlist 1} {
  set script $option($name)
  if {$script eq ""} continue
  if {$index >= [llength $netlists]} {
    lappend broken "$name needs a lane netlist"
    finish
  }
  set faulty $out/[file rootname [file tail $script]].v
  if {[catch {exec awk -f $script [lindex $netlists $index] > $faulty 2>@ stderr}]} {
    lappend broken "fault $script could not be planted"
    finish
  }
  lset netlists $index $faulty
  say "deliberate fault from $script in $faulty"
}

# Copy the cell models with flop and latch delays, and any faulty macro model
set models {}
exec sed -f tests/netlist/cells.sed $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $out/sg13g2_stdcell.v
lappend models $out/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
lappend models $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v
set cores [list $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v]
if {$option(-fault-model) ne ""} {
  lassign $option(-fault-model) model script
  set index [lsearch $cores */$model]
  if {$index < 0} {
    lappend broken "no kit model $model to fault"
    finish
  }
  exec sed -f $script [lindex $cores $index] > $out/faulty_$model
  lset cores $index $out/faulty_$model
  say "deliberate fault from $script in $out/faulty_$model"
}
lappend models {*}$cores

# Trace the netlist and write the probes
set require [dict get {fourstate "" scan chains gating gating bist "" select "" power ""} $check]
set env(CHECK_DESIGN) $level
set env(CHECK_NETLISTS) [lreverse $netlists]
set env(CHECK_PROBES) $out/probes.svh
set env(CHECK_REQUIRE) $require
set env(CHECK_CHAIN_LENGTHS) $option(-chain-lengths)
run trace [list sta -no_init -exit tests/netlist/trace.tcl] {^(trace|chain|gating): }
judge trace trace "netlist trace [expr {$require eq "" ? "" : "($require)"}]"
if {[llength $broken] || ($require eq "" && [llength $failures])} finish
if {$check eq "gating"} finish

# Build the testbench
set bench [dict get {
  fourstate,kcal_lane kcal_lane_fourstate_tb
  fourstate,kinglet_cal kinglet_cal_fourstate_tb
  scan,kcal_lane kcal_lane_scan_tb
  scan,kinglet_cal kinglet_cal_scan_tb
  bist,kinglet_cal kinglet_cal_bist_tb
  select,kinglet_cal kinglet_cal_workload_tb
  power,kinglet_cal kinglet_cal_workload_tb
} $check,$level]
set compile [list iverilog -g2012 -DFUNCTIONAL -I tests/netlist -I $out -o $out/$bench.vvp -s $bench \
  $option(-package) tests/netlist/$bench.sv {*}$netlists {*}$models]
if {![run compile $compile {(error|Error|ERROR)}]} {
  lappend broken "testbench build"
  finish
}

# Simulate
set prefix [dict get {fourstate fourstate scan scan bist bist select workload power workload} $check]
if {$check in {fourstate scan bist}} {
  run simulation [list vvp -n $out/$bench.vvp {*}$option(-plusargs)]
  judge simulation $prefix "$check simulation"
  finish
}

set workloads [expr {$check eq "select" ? {idle one_lane} : {full idle one_lane}}]
set jobs {}
foreach workload $workloads {
  set plusargs [list +workload=$workload +cycles=$option(-cycles) {*}$option(-plusargs)]
  if {$check eq "power"} {
    lappend plusargs +vcd=$out/$workload.vcd
  }
  lappend jobs $workload [list vvp -n $out/$bench.vvp {*}$plusargs]
}
run_parallel $jobs
foreach workload $workloads {
  judge $workload $prefix "$workload workload simulation"
}
if {$check eq "select"} finish

# Power of the three workloads
set env(CHECK_CORNER) $option(-corner)
set env(CHECK_VCD_DIR) $out
set env(CHECK_SCOPE) kinglet_cal_workload_tb/dut
set env(CHECK_LANE_SPEF) $option(-lane-spef)
set env(CHECK_TOP_SPEF) $option(-top-spef)
set env(CHECK_NETLISTS) [lreverse $netlists]
run power [list sta -no_init -exit tests/netlist/power.tcl] {^power: }
judge power power "power ratios"
finish
