#!/bin/bash
# Electrical passes and antenna rounds of a top ECO
#
# Usage: eco_passes.sh RESULTS WORK STALL ORFS...
# Starts from RESULTS/6_eco_routed.odb and writes RESULTS/6_1_fill.odb. Each
# electrical pass works on the extracted wires of its input, and each is
# followed by antenna rounds in sessions of their own. A round whose router
# prints nothing for STALL seconds is stopped and routed again from the same
# database with the next seed.

results=$1
work=$2
stall=$3
shift 3
orfs=("$@")

rm -f "$results/6_1_fill.odb" "$results"/6_eco_pass_*
input=$results/6_eco_routed.odb
for pass in 0 1; do
  "${orfs[@]}" run RUN_SCRIPT=flow/top/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract_$pass \
    TOP_ECO_PASS=$pass TOP_ECO_INPUT="$input" || exit 1
  "${orfs[@]}" run RUN_SCRIPT=flow/top/eco_electrical.tcl RUN_LOG_NAME_STEM=eco_electrical_$pass \
    TOP_ECO_PASS=$pass TOP_ECO_INPUT="$input" || exit 1
  if [ "$pass" -gt 0 ] && [ "$(cat "$results/6_eco_electrical_$pass.touched")" = 0 ]; then
    echo "Top ECO: electrical pass $pass changed nothing"
    break
  fi

  # Antenna rounds
  input=$results/6_eco_electrical_$pass.odb
  for round in 0 1 2 3; do
    seed=7
    until flow/top/route_watch.sh "$stall" "$work/eco_antennas_${pass}_$round.out" \
        "${orfs[@]}" run RUN_SCRIPT=flow/top/eco_antennas.tcl RUN_LOG_NAME_STEM=eco_antennas_${pass}_$round \
        TOP_ECO_PASS=$pass TOP_ECO_ROUND=$round TOP_ECO_ROUTE_INPUT="$input" TOP_ECO_SEED=$seed; do
      test $? -eq 124 && test $seed -lt 9 || exit 1
      seed=$((seed + 1))
      echo "Top ECO: pass $pass, antenna round $round stalled, routed again with seed $seed"
    done
    if [ -f "$results/6_eco_pass_$pass.odb" ]; then
      break
    fi
    input=$results/6_eco_pass_${pass}_round_$((round + 1)).odb
  done
  input=$results/6_eco_pass_$pass.odb
  test -f "$input" || exit 1
done
cp "$input" "$results/6_1_fill.odb"
