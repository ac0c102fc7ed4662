#!/bin/bash
# Each check must fail on its bad case, on exactly the items that the case
# breaks, and must stop with an error on a missing input.
set -uo pipefail
cd "$(dirname "$0")/../.."

# The cases are a few cells, so their sessions need no memory slot.
export CHECK_HEAVY=
out=build/checks/cases
cases=tests/cases
design=(sta_bad_top --netlist $cases/sta_bad_top.v --spef $cases/sta_bad_top.spef --sdc $cases/sta_bad.sdc
  --block sta_bad_block --block-netlist $cases/sta_bad_block.v --block-spef $cases/sta_bad_block.spef
  --blocks 2 --macro-derate "" --out $out)
failures=0

expect() {
  local name=$1 status=$2 expected=$3 output=$4 code=$5
  local missed
  missed=$(echo "$output" | awk '$1 == "MISS" { print $2 }' | tr '\n' ' ' | sed 's/ $//')
  if [ "$code" -ne "$status" ]; then
    echo "$name on its bad case: exit $code, expected $status"
    failures=$((failures + 1))
  elif [ "$missed" != "$expected" ]; then
    echo "$name on its bad case: missed '$missed', expected '$expected'"
    failures=$((failures + 1))
  else
    echo "$name on its bad case: failed as expected"
  fi
}

# FLAT TIMING
# A setup miss across the block boundary at SS in func, and a hold miss inside
# each block copy at both corners and in both modes.
output=$(python3 checks/flat_timing.py "${design[@]}")
code=$?
echo "$output"
expect "flat timing" 1 "flat/sta_bad_top/ss/func/setup flat/sta_bad_top/ss/func/hold \
flat/sta_bad_top/ss/shift/hold flat/sta_bad_top/ff/func/hold flat/sta_bad_top/ff/shift/hold" "$output" $code

# CLOCK
# A slow branch at the top and another in each block copy.
output=$(python3 checks/clock_budget.py "${design[@]}")
code=$?
echo "$output"
expect "clock" 1 "clock/sta_bad_top/insertion clock/sta_bad_top/skew clock/sta_bad_top/skew_across" "$output" $code

# CLOCK REPORT
# Both corners must be reported, each with every partition and the slow
# branch's register as the latest pin. The judged check stays at SS.
output=$(python3 checks/clock_budget.py "${design[@]}" --corner SS --corner FF --report $out/clock_report.txt)
code=$?
echo "$output"
rows=$(grep -cE "^(sta_bad_top|u_block0|u_block1) +[0-9]+ " $out/clock_report.txt)
latest=$(grep -c "^latest pin .* u_block1/second/CLK$" $out/clock_report.txt)
if [ "$code" -ne 0 ] || [ "$rows" -ne 6 ] || [ "$latest" -ne 2 ]; then
  echo "clock report: exit $code, $rows partition rows and $latest latest pins, expected 0, 6 and 2"
  failures=$((failures + 1))
else
  echo "clock report: both corners as expected"
fi
output=$(python3 checks/clock_budget.py "${design[@]}" --corner FF)
code=$?
if [ "$code" -ne 2 ]; then
  echo "clock check at FF: exit $code, expected 2 (its budgets hold at SS)"
  failures=$((failures + 1))
else
  echo "clock check at FF: refused as expected"
fi

# CELL MIX
mkdir -p $out
CASE_ODB=$out/sta_bad_cells.odb $PNR $cases/sta_bad_cells.tcl > $out/sta_bad_cells.log 2>&1 || {
  echo "cell-mix bad case: its database could not be written; see $out/sta_bad_cells.log"
  failures=$((failures + 1))
}
output=$(python3 checks/cell_mix.py sta_bad_cells --odb $out/sta_bad_cells.odb --hold-names 'hold*' --out $out)
code=$?
echo "$output"
expect "cell mix" 1 "cells/sta_bad_cells/hold cells/sta_bad_cells/slvt" "$output" $code

# MISSING INPUT
output=$(python3 checks/flat_timing.py "${design[@]}" --netlist $cases/sta_missing.v)
code=$?
echo "$output"
if [ "$code" -ne 2 ] || ! echo "$output" | grep -q "^ERROR missing input: .*sta_missing.v"; then
  echo "flat timing without its netlist: exit $code, expected 2 and a missing input"
  failures=$((failures + 1))
else
  echo "flat timing without its netlist: stopped as expected"
fi

output=$(python3 checks/clock_budget.py "${design[@]}" --block-spef $cases/sta_missing.spef \
  --corner SS --corner FF --report $out/clock_report_missing.txt)
code=$?
echo "$output"
if [ "$code" -ne 2 ] || ! grep -q "^ERROR missing input: .*sta_missing.spef" $out/clock_report_missing.txt; then
  echo "clock report without the block's parasitics: exit $code, expected 2 and a missing input"
  failures=$((failures + 1))
else
  echo "clock report without the block's parasitics: stopped as expected"
fi

output=$(python3 checks/budgets.py --netlist $cases/sta_missing.v --out $out)
code=$?
echo "$output"
if [ "$code" -ne 2 ] || ! grep -q "^ERROR missing input: .*sta_missing.v" $out/budgets.txt; then
  echo "budgets without the top's netlist: exit $code, expected 2 and a missing input"
  failures=$((failures + 1))
else
  echo "budgets without the top's netlist: stopped as expected"
fi

[ "$failures" -eq 0 ]
