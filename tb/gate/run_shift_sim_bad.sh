#!/usr/bin/env bash
# Shift simulation on a bad input, which must fail on one named chain alone
#   run_shift_sim_bad.sh OUTPUT_FOLDER RESULT_FILE EDIT_SCRIPT.tcl LEVEL CHAIN
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
result=$2
edit_script=$3
level=$4
chain=$5
name=$(basename "$edit_script" .tcl)

mkdir -p "$out" "$(dirname "$result")"
rm -f "$result"

# A short pattern is enough to show the miss.
if SHIFT_SIM_PLUSARGS="+pattern_bits=64 ${SHIFT_SIM_PLUSARGS:-}" \
  bash "$root/tb/gate/run_shift_sim.sh" "$out" "$out/result.txt" "$edit_script" "$level"; then
  echo "shift-sim-bad: FAIL, the check passed on $name" > "$result"
elif ! grep -q '^shift-sim: FAIL, 1 of 12 chains miss' "$out/result.txt"; then
  echo "shift-sim-bad: FAIL, $name did not fail as one missing chain: $(head -n 1 "$out/result.txt")" > "$result"
elif ! grep -q "^$chain | .* | FAIL$" "$out/result.txt"; then
  echo "shift-sim-bad: FAIL, $name failed on another chain than $chain" > "$result"
else
  echo "shift-sim-bad: PASS, the check failed on $name at chain $chain:" \
    "$(grep "^$chain | " "$out/result.txt")" > "$result"
fi
cat "$result"
grep -q '^shift-sim-bad: PASS' "$result"
