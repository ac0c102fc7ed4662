#!/bin/bash
# The reset check must fail on a copy of the bank in which the flop behind
# rsp_valid holds its own value and so never leaves x.
set -uo pipefail
cd "$(dirname "$0")/../.."

output=$(python3 checks/reset_x.py l1_bank --bad)
status=$?
echo "$output"

if [ "$status" -ne 1 ]; then
  echo "reset check on the bad case: exit $status, expected 1"
  exit 1
fi
if ! echo "$output" | grep -q "^reset_x: FAIL reset_x/l1_bank: failed rules: .*unknown"; then
  echo "reset check on the bad case: no unknown control output was reported"
  exit 1
fi
if ! grep -q "^unknown: rsp_valid is x" build/checks/reset_x/l1_bank-bad/sim.log; then
  echo "reset check on the bad case: rsp_valid was not the unknown output"
  exit 1
fi
echo "reset check on the bad case: failed as expected"
