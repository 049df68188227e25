#!/usr/bin/env bash
# Four-state reset simulation of the igloo_tbm RTL in Icarus
#   run_reset_sim.sh OUTPUT_FOLDER RESULT_FILE [BAD_INPUT.sv]
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
result=$2
bad_input=${3:-}
seconds=${RESET_SIM_SECONDS:-600}

mkdir -p "$out" "$(dirname "$result")"
rm -f "$result"

verdict() {
  echo "reset-sim: $1" > "$result"
  [ -f "$out/table.txt" ] && cat "$out/table.txt" >> "$result"
  cat "$result"
}

fail() {
  verdict "FAIL, $1"
  exit 1
}

# tools
icarus=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9.]*\) .*/\1/p')
[[ "$icarus" == 13.* ]] || fail "Icarus Verilog 13 is not the iverilog on PATH"
command -v yosys > /dev/null || fail "yosys is not installed"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
models=("$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
for file in "${models[@]}"; do
  [ -s "$file" ] || fail "kit cell model $file is missing"
done

# Icarus cannot parse two constructs of the RTL (a double variable index
# into a packed array in tbm_distributor, an enum assigned from a condition
# in tbm_ring_head), so Yosys elaborates it with read_slang and writes it
# out after proc alone, without optimization or mapping.
cd "$root"
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" designs/igloo_tbm.json) \
  || fail "cannot read the file list of designs/igloo_tbm.json"
yosys -q -l "$out/elaborate.log" -p "
  read_liberty -lib $libs/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
  read_liberty -lib $libs/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
  read_liberty -lib $libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  read_slang $rtl macros/fakeram7_256x32.v macros/fakeregfile_128x64.v --top igloo_tbm
  proc
  bwmuxmap
  hierarchy -check -top igloo_tbm
  write_verilog -noattr $out/igloo_tbm_rtl.v" > /dev/null 2>&1 \
  || fail "Yosys could not elaborate the RTL, see $out/elaborate.log"

# compile
roots=(-s igloo_tbm_reset_tb)
sources=(tb/reset/igloo_tbm_reset_tb.sv "$out/igloo_tbm_rtl.v" "${models[@]}")
if [ -n "$bad_input" ]; then
  [ -s "$bad_input" ] || fail "bad input $bad_input is missing"
  roots+=(-s "$(basename "$bad_input" .sv)")
  sources+=("$bad_input")
fi
iverilog -g2012 -o "$out/reset_sim.vvp" "${roots[@]}" "${sources[@]}" > "$out/compile.log" 2>&1 \
  || fail "compile error, see $out/compile.log"

# run
timeout "$seconds" vvp -n "$out/reset_sim.vvp" > "$out/simulation.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "simulation timed out after $seconds s"
[ "$status" -eq 0 ] || fail "simulation exited with $status, see $out/simulation.log"

# verdict
grep '^OUTPUT ' "$out/simulation.log" | sed 's/^OUTPUT //' > "$out/table.txt"
misses=$(sed -n 's/^RESULT misses \([0-9][0-9]*\)$/\1/p' "$out/simulation.log")
[ -n "$misses" ] || fail "no RESULT line in $out/simulation.log"
[ "$(wc -l < "$out/table.txt")" -eq 20 ] || fail "output table incomplete in $out/simulation.log"
if [ "$misses" -ne 0 ] || grep -q '^MISS ' "$out/simulation.log"; then
  grep '^MISS ' "$out/simulation.log" | head -n 5 >> "$out/table.txt"
  fail "$misses unknown or wrong control output samples after reset"
fi
verdict "PASS, every control output known from the reset on, through power-up and each reset alone (RTL elaborated by Yosys, Icarus $icarus)"
