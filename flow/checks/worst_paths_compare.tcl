# Path groups before and after a change

set usage "usage: tclsh flow/checks/worst_paths_compare.tcl BEFORE_LABEL BEFORE_STEM AFTER_LABEL AFTER_STEM GROUPS OUT"
if {[llength $argv] != 6} {
  puts $usage
  exit 2
}
lassign $argv before_label before_stem after_label after_stem groups out
set failures {}
if {![llength $groups]} {
  lappend failures "no path groups to compare"
}

# Read the group lines of every mode and corner on both sides
foreach side {before after} stem [list $before_stem $after_stem] {
  foreach mode {func shift mbist} {
    foreach corner {slow fast} {
      set log ${stem}_${mode}_$corner.log
      puts "worst paths compare: reading $log"
      if {[catch {open $log} handle]} {
        lappend failures "cannot read $log"
        continue
      }
      while {[gets $handle line] >= 0} {
        if {[regexp {^group (\S+) (\S+) (\S+) (\S+) (\d+)(?: (.*))?$} $line -> group line_mode check worst count path]} {
          set found($side,$group,$line_mode,$corner) [list $check $worst $count $path]
        }
      }
      close $handle
    }
  }
}

# Tabulate each group side by side
set lines {}
lappend lines "Path groups, $before_label ($before_stem) against $after_label ($after_stem)"
lappend lines [format "%-8s %-6s %-6s %20s %10s %20s %10s %12s" group mode check "$before_label (ns)" endpoints \
  "$after_label (ns)" endpoints "change (ns)"]
set paths {}
foreach group $groups {
  foreach mode {func shift mbist} {
    foreach corner {slow fast} {
      set missing 0
      foreach side {before after} {
        if {![info exists found($side,$group,$mode,$corner)]} {
          lappend failures "no group $group in mode $mode at the $corner corner on the $side side"
          set missing 1
        }
      }
      if {$missing} continue
      lassign $found(before,$group,$mode,$corner) check old old_count old_path
      lassign $found(after,$group,$mode,$corner) check new new_count new_path
      if {$old eq "none" || $new eq "none"} {
        set change "-"
      } else {
        set change [format "%+.4f" [expr {$new - $old}]]
      }
      lappend lines [format "%-8s %-6s %-6s %20s %10s %20s %10s %12s" $group $mode $check $old $old_count $new $new_count $change]
      lappend paths "$group $mode $check, $before_label: $old_path" "$group $mode $check, $after_label: $new_path"
      if {$new ne "none"} {
        if {$new < 0} {
          lappend failures "$group $mode $check is $new ns $after_label"
        }
      }
    }
  }
}
lappend lines "" "Worst path of each group" {*}$paths ""
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] ? "WORST PATHS COMPARE FAIL" : "WORST PATHS COMPARE PASS"}]

set handle [open $out w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
