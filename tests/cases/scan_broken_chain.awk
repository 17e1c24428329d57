# Deliberate test fault: a broken scan chain
#
# Copies a netlist and rewires the scan data input (SCD) of one scan flop to
# that flop's own functional D net, so that the chain through it is cut.
# The scan shift check must fail on the copy. The flop is the first scan flop
# from number "flop" in file order (100 unless given with -v flop=N) whose
# SCD and D nets differ. Where a shift register in the logic feeds one net to
# both pins, the move would change nothing, as on the lane of d761486.

BEGIN {
  if (flop == "") flop = 100
  count = 0
  planted = 0
}

{
  statement = statement $0 "\n"
  if ($0 !~ /;[[:space:]]*$/) next

  if (statement ~ /\.SCD\(/ && ++count >= flop && !planted) {
    data = statement
    sub(/.*\.D\(/, "", data)
    sub(/\).*/, "", data)
    old = statement
    sub(/.*\.SCD\(/, "", old)
    sub(/\).*/, "", old)
  }
  if (statement ~ /\.SCD\(/ && count >= flop && !planted && data != old) {
    planted = 1
    name = statement
    sub(/^[[:space:]]*[^[:space:]]+[[:space:]]+/, "", name)
    sub(/[[:space:]]*\(.*/, "", name)
    replacement = ".SCD(" data ")"
    marker = index(statement, ".SCD(" old ")")
    statement = substr(statement, 1, marker - 1) replacement substr(statement, marker + length(".SCD(" old ")"))
    printf "scan fault: %s SCD moved from %s to its D net %s\n", name, old, data > "/dev/stderr"
  }
  printf "%s", statement
  statement = ""
}

END {
  printf "%s", statement
  if (!planted) {
    printf "scan fault: no scan flop from number %d on has SCD apart from D, no fault planted\n", flop > "/dev/stderr"
    exit 1
  }
}
