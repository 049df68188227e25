#!/usr/bin/env bash
# Shift simulation of the twelve scan chains on the netlists of both levels
#   run_shift_sim.sh OUTPUT_FOLDER RESULT_FILE [EDIT_SCRIPT.tcl LEVEL]
# SHIFT_SIM_STAGE and SHIFT_SIM_SLICE_STAGE name the stage of each level
# (6_final by default), SHIFT_SIM_CORNER the delay of the shift delay line.
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
result=$2
edit_script=${3:-}
edit_level=${4:-}
stage=${SHIFT_SIM_STAGE:-6_final}
slice_stage=${SHIFT_SIM_SLICE_STAGE:-$stage}
corner=${SHIFT_SIM_CORNER:-FF}
seconds=${SHIFT_SIM_SECONDS:-5400}
build=${BUILD_ROOT:-$root/build}
top_results=$build/flow/igloo_tbm/results/asap7/igloo_tbm/base
slice_results=$build/flow/tbm_slice/results/asap7/tbm_slice/base

mkdir -p "$out" "$(dirname "$result")"
rm -f "$result" "$out/table.txt"

verdict() {
  echo "shift-sim: $1" > "$result"
  [ -f "$out/table.txt" ] && cat "$out/table.txt" >> "$result"
  cat "$result"
}

fail() {
  verdict "FAIL, $1 (top $stage, slice $slice_stage, delay line at $corner, ${SHIFT_SIM_PLUSARGS:-default strobe})"
  exit 1
}

# Delay of one cell of the shift delay line (an HB4xp67 and an INVx1), carried
# by the HB4xp67's model while the inverter's is 0: 18 cells pass either edge
# in 872 ps at FF and 1,872 ps at SS, timed alone with the kit's Liberty at an
# input slew of 20 ps and the next cell as load (see tbm_clock_ctrl). The
# HB4xp67 alone took 39 ps at FF and 80 ps at SS in the top's first clock tree
# (run top_cts_first), and 40 and 82 ps timed alone.
case "$corner" in
  FF) delay_cell=0.048 ;;
  SS) delay_cell=0.104 ;;
  *) fail "unknown corner $corner, FF or SS" ;;
esac

icarus=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9.]*\) .*/\1/p')
[[ "$icarus" == 13.* ]] || fail "Icarus Verilog 13 is not the iverilog on PATH"
cd "$root"

# Netlist of one level: the stage's own netlist where the flow wrote one,
# else one written from the stage's database (always with
# SHIFT_SIM_FROM_DB=1). A bad input edits the database before the netlist
# is written.
netlist() {
  local level=$1
  local design=$2
  local results=$3
  local level_stage=$4
  local written=$out/netlists/${design}_${level_stage}.v
  mkdir -p "$out/netlists"
  if [ -s "$results/$level_stage.v" ] && [ "$edit_level" != "$level" ] && [ -z "${SHIFT_SIM_FROM_DB:-}" ]; then
    echo "$results/$level_stage.v"
    return 0
  fi
  [ -s "$results/$level_stage.odb" ] || return 1
  command -v openroad > /dev/null || return 1
  rm -f "$written"
  SIM_DB=$results/$level_stage.odb SIM_NETLIST=$written SIM_EDIT=$([ "$edit_level" = "$level" ] && echo "$edit_script") \
    openroad -no_splash -exit -threads 1 tb/gate/write_netlist.tcl > "$out/netlists/${design}_${level_stage}.log" 2>&1 \
    || return 1
  [ -s "$written" ] || return 1
  echo "$written"
}

top_netlist=$(netlist top igloo_tbm "$top_results" "$stage") \
  || fail "no netlist of igloo_tbm at $stage ($top_results/$stage.v or .odb)"
slice_netlist=$(netlist slice tbm_slice "$slice_results" "$slice_stage") \
  || fail "no netlist of tbm_slice at $slice_stage ($slice_results/$slice_stage.v or .odb)"

# Chain k holds segment k of each of the four slices and of the top. The
# lockup latches add no cycle, so the latency is the number of flops.
for file in "$top_results/scan_chains.txt" "$slice_results/scan_chains.txt"; do
  [ -s "$file" ] || fail "chain order $file is missing"
done
lengths=$(awk '
  FNR == 1 { level++ }
  /^#/ { next }
  NF != 5 || $1 !~ /^[0-9]+$/ { print "unparsed line " FILENAME ": " $0; bad = 1; exit }
  $3 ~ /^scan_lockup_/ { latches[level, $1]++; next }
  { flops[level, $1]++ }
  END {
    if (bad) exit 1
    for (k = 0; k < 12; k++) {
      if (!flops[1, k] || !flops[2, k] || latches[1, k] != 1 || latches[2, k] != 1) {
        print "chain " k " lacks a segment or its lockup latch"; exit 1
      }
      printf "+chain%d=%d ", k, 4 * flops[1, k] + flops[2, k]
    }
  }' "$slice_results/scan_chains.txt" "$top_results/scan_chains.txt") || fail "chain order: $lengths"

# cell models with the shift delay line's delay
bash tb/gate/cell_models.sh "$out/cells/asap7_cells.v" > "$out/cells.log" 2>&1 \
  || fail "cell models could not be made, see $out/cells.log"

# compile
iverilog -g2012 -o "$out/shift_sim.vvp" -s igloo_tbm_shift_tb -DSHIFT_SIM_DELAY_CELL="$delay_cell" \
  tb/gate/igloo_tbm_shift_tb.sv "$top_netlist" "$slice_netlist" macros/fakeram7_256x32.v macros/fakeregfile_128x64.v \
  "$out/cells/asap7_cells.v" > "$out/compile.log" 2>&1 \
  || fail "compile error, see $out/compile.log"
if grep -q 'Unknown module type\|error:' "$out/compile.log"; then
  fail "compile error, see $out/compile.log"
fi

# run
timeout "$seconds" vvp -n "$out/shift_sim.vvp" $lengths ${SHIFT_SIM_PLUSARGS:-} > "$out/simulation.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "simulation timed out after $seconds s"
[ "$status" -eq 0 ] || fail "simulation exited with $status, see $out/simulation.log"
grep -q '^ERROR ' "$out/simulation.log" && fail "$(grep -m 1 '^ERROR ' "$out/simulation.log")"

# verdict
grep '^\(CHAIN\|TIMING\) ' "$out/simulation.log" | sed 's/^[A-Z]* //' > "$out/table.txt"
summary=$(sed -n 's/^RESULT cycles \([0-9]*\) chain_misses \([0-9]*\) timing_misses \([0-9]*\)$/\1 \2 \3/p' \
  "$out/simulation.log")
[ -n "$summary" ] || fail "no RESULT line in $out/simulation.log"
read -r cycles misses timing_misses <<< "$summary"
[ "$(grep -c '^CHAIN [0-9]' "$out/simulation.log")" -eq 12 ] || fail "chain table incomplete in $out/simulation.log"
[ "$(grep -c '^CHAIN [0-9].* | pass$' "$out/simulation.log")" -eq $((12 - misses)) ] \
  || fail "chain table and RESULT line disagree in $out/simulation.log"
grep -q '^TIMING scan_out changes .* | \(pass\|FAIL\)$' "$out/simulation.log" \
  || fail "no scan_out timing line in $out/simulation.log"
if [ "$misses" -ne 0 ] || [ "$timing_misses" -ne 0 ]; then
  fail "$misses of 12 chains miss, strobe $([ "$timing_misses" -eq 0 ] && echo inside || echo outside) the scan_out window, $cycles shift cycles"
fi
verdict "PASS, 12 of 12 chains shift their pattern with the latency and inversion of their chain order, $cycles shift cycles (top $stage, slice $slice_stage, delay line at $corner, ${SHIFT_SIM_PLUSARGS:-default strobe}, Icarus $icarus)"
