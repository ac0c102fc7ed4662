#!/bin/bash
# The scan check must fail on a copy of the bank whose chain 1 has one link
# open: the walk back from scan_out[1] must stop at that flop, the simulation
# must find chain 1 wrong, and chain 0 must still pass.
set -uo pipefail
cd "$(dirname "$0")/../.."

output=$(python3 checks/scan_shift.py l1_bank --bad)
status=$?
echo "$output"

if [ "$status" -ne 1 ]; then
  echo "scan check on the bad case: exit $status, expected 1"
  exit 1
fi
if ! echo "$output" | grep -q "^scan: FAIL scan/l1_bank/chain1: .*has no scan input net; simulation: .* [1-9][0-9]* mismatches"; then
  echo "scan check on the bad case: chain 1 was not found open and wrong in simulation"
  exit 1
fi
if ! echo "$output" | grep -q "^scan: PASS scan/l1_bank/chain0: "; then
  echo "scan check on the bad case: chain 0 did not pass"
  exit 1
fi
echo "scan check on the bad case: failed as expected"
