#!/usr/bin/env bash
# Shift simulation of the twelve scan chains on the netlists of both levels,
# with the delays of flat timing
#   run_shift_sim.sh OUTPUT_FOLDER RESULT_FILE [EDIT_SCRIPT.tcl LEVEL]
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
result=$2
edit_script=${3:-}
edit_level=${4:-}
stage=${SHIFT_SIM_STAGE:-6_final}
slice_stage=${SHIFT_SIM_SLICE_STAGE:-$stage}
corner=${SHIFT_SIM_CORNER:-FF}
# written from the flat views in CHECK_* when missing or older than them
sdf=${SHIFT_SIM_SDF:-$out/sdf_$corner}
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
  verdict "FAIL, $1 (top $stage, slice $slice_stage, $corner)"
  exit 1
}

case "$corner" in
  FF|SS) ;;
  *) fail "unknown corner $corner, FF or SS" ;;
esac

icarus=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9.]*\) .*/\1/p')
[[ "$icarus" == 13.* ]] || fail "Icarus Verilog 13 is not the iverilog on PATH"
for tool in openroad sta python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
cd "$root"

# The tester's strobe, in ps after the test_clk edge at the pin
strobe_file=constraints/igloo_tbm_shift_strobe.sdc
[ -s "$strobe_file" ] || fail "$strobe_file is missing"
strobe_ps=$(awk '$1 == "set" && $2 == "strobe" && NF == 3 && $3 ~ /^[0-9]+$/ { print $3 }' "$strobe_file")
[ "$(echo "$strobe_ps" | wc -w)" -eq 1 ] || fail "no single 'set strobe PS' in $strobe_file"
strobe_ns=$(awk -v ps="$strobe_ps" 'BEGIN { printf "%.3f", ps / 1000 }')

# Netlist of one level, written from the stage's database with only the
# shift logic and plain instance names. A bad input edits the database
# before the netlist is written.
netlist() {
  local level=$1
  local design=$2
  local results=$3
  local level_stage=$4
  local written=$out/netlists/${design}_${level_stage}
  mkdir -p "$out/netlists"
  [ -s "$results/$level_stage.odb" ] || return 1
  rm -f "$written.v" "$written.map" "$written.removed"
  SIM_DB=$results/$level_stage.odb SIM_NETLIST=$written.v SIM_NAME_MAP=$written.map SIM_REMOVED=$written.removed \
    SIM_EDIT=$([ "$edit_level" = "$level" ] && echo "$edit_script") \
    openroad -no_splash -exit -threads 1 tb/gate/write_netlist.tcl > "$written.log" 2>&1 || return 1
  [ -s "$written.v" ] || return 1
  echo "$written"
}

top_netlist=$(netlist top igloo_tbm "$top_results" "$stage") \
  || fail "no netlist of igloo_tbm at $stage ($top_results/$stage.odb, see $out/netlists)"
slice_netlist=$(netlist slice tbm_slice "$slice_results" "$slice_stage") \
  || fail "no netlist of tbm_slice at $slice_stage ($slice_results/$slice_stage.odb, see $out/netlists)"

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

bash tb/gate/cell_models.sh "$out/cells/asap7_cells.v" > "$out/cells.log" 2>&1 \
  || fail "cell models could not be made, see $out/cells.log"

# SDF of the flat chip in shift mode at the corner, from the flat views
views=()
for name in CHECK_SLICE_NETLIST CHECK_TOP_NETLIST CHECK_FLAT_SPEF CHECK_PORT_SPEF; do
  [ -n "${!name:-}" ] && [ -s "${!name}" ] || fail "flat view $name (${!name:-unset}) is missing"
  views+=("${!name}")
done
# The good and the bad runs share the SDF, so one writes it while the others wait.
mkdir -p "$(dirname "$sdf")"
exec 9> "$sdf.lock"
flock 9
stale=0
for file in "${views[@]}" tb/gate/write_sdf.tcl scripts/flat_design.tcl constraints/igloo_tbm_shift.sdc; do
  [ "$sdf/chip.sdf" -nt "$file" ] || stale=1
done
if [ "$stale" -eq 1 ]; then
  rm -rf "$sdf" && mkdir -p "$sdf"
  PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 CHECK_ROOT=$root CHECK_MODE=shift CHECK_CORNER=$corner \
    SIM_SDF_FOLDER=$sdf timeout 3600 sta -no_splash -threads 3 -exit tb/gate/write_sdf.tcl > "$sdf/sta.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] || ! grep -q "^sdf written for $corner" "$sdf/sta.log"; then
    mv "$sdf/chip.sdf" "$sdf/chip.sdf.partial" 2> /dev/null
    fail "no SDF from flat timing (status $status), see $sdf/sta.log"
  fi
fi
flock -u 9

# Wire delays go into the arcs of the cells that they feed, since Icarus
# annotates no INTERCONNECT across the slices' ports. Every arc of every
# kept cell must be annotated, and a cell type may differ from the SDF's
# only where a bad input has edited the database.
python3 tb/gate/fold_sdf.py "$sdf/chip.sdf" "$sdf/arcs.txt" "$top_netlist.v" "$slice_netlist.v" \
  "$top_netlist.map" "$slice_netlist.map" "$top_netlist.removed" "$slice_netlist.removed" \
  "$out/cells/asap7_cells.v" "$out/chip_icarus.sdf" "$out/annotation.txt" > "$out/fold.log" 2>&1 \
  || fail "SDF not folded: $(tail -n 1 "$out/fold.log")"
missing=$(sed -n 's/^missing annotations \([0-9]*\)$/\1/p' "$out/annotation.txt")
changes=$(sed -n 's/^cell type changes \([0-9]*\)$/\1/p' "$out/annotation.txt")
[ -n "$missing" ] && [ -n "$changes" ] || fail "unparsed annotation report $out/annotation.txt"
[ "$missing" -eq 0 ] || fail "$missing annotations missing, see $out/annotation.txt"
if [ "$changes" -ne 0 ] && [ -z "$edit_script" ]; then
  fail "$changes cells differ in type from the SDF, see $out/annotation.txt"
fi

# compile
iverilog -g2012 -gspecify -Tmax -o "$out/shift_sim.vvp" -s igloo_tbm_shift_tb -DSHIFT_SIM_SDF="\"$out/chip_icarus.sdf\"" \
  tb/gate/igloo_tbm_shift_tb.sv "$top_netlist.v" "$slice_netlist.v" macros/fakeram7_256x32.v macros/fakeregfile_128x64.v \
  "$out/cells/asap7_cells.v" > "$out/compile.log" 2>&1 \
  || fail "compile error, see $out/compile.log"
if grep -q 'Unknown module type\|error:\|sorry:' "$out/compile.log"; then
  fail "compile error, see $out/compile.log"
fi

# run
timeout "$seconds" vvp -n "$out/shift_sim.vvp" $lengths +strobe_ns=$strobe_ns ${SHIFT_SIM_PLUSARGS:-} \
  > "$out/simulation.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "simulation timed out after $seconds s"
[ "$status" -eq 0 ] || fail "simulation exited with $status, see $out/simulation.log"
grep -q '^ERROR ' "$out/simulation.log" && fail "$(grep -m 1 '^ERROR ' "$out/simulation.log")"
grep -q 'SDF ERROR\|SDF WARNING\|VPI error' "$out/simulation.log" \
  && fail "SDF not annotated cleanly: $(grep -m 1 'SDF ERROR\|SDF WARNING\|VPI error' "$out/simulation.log")"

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

# The simulation must repeat flat timing's latest arrivals without derates,
# each shift clock at the driver of its chain 0 lockup latch and every
# scan_out change, to within a picosecond. A larger gap means a delay that
# the annotation lost.
python3 - "$sdf/reference.txt" "$out/simulation.log" > "$out/against_sta.txt" 2>&1 <<'EOF' || fail "$(tail -n 1 "$out/against_sta.txt")"
import re
import sys

tolerance = 1.0
groups = {}
ports = {}
for line in open(sys.argv[1]):
    words = line.split()
    if not words or words[0] == "#":
        continue
    if words[0] == "clock" and len(words) == 5:
        groups[words[1]] = float(words[3])
    elif words[0] == "scan_out" and len(words) == 4:
        ports[int(words[1])] = sorted((float(words[2]), float(words[3])))
    else:
        sys.exit(f"unparsed reference line: {line.strip()}")
if len(groups) != 5 or len(ports) != 12:
    sys.exit("reference lacks a group or a chain")
seen_groups = {}
seen_ports = {}
for line in open(sys.argv[2]):
    match = re.match(r"^TIMING (\S+) shift clock at the chain 0 lockup latch \| ([0-9.]+) ns", line)
    if match:
        seen_groups[match.group(1)] = float(match.group(2)) * 1000
    match = re.match(r"^CHAIN (\d+) \|.*\| ([0-9.]+) to ([0-9.]+) \| (pass|FAIL)$", line)
    if match:
        seen_ports[int(match.group(1))] = (float(match.group(2)) * 1000, float(match.group(3)) * 1000)
worst = 0.0
print("# place | flat timing (ps) | simulation (ps) | difference")
for group, time in groups.items():
    if group not in seen_groups:
        sys.exit(f"no simulated clock time of {group}")
    gap = seen_groups[group] - time
    worst = max(worst, abs(gap))
    print(f"clock {group} | {time:.1f} | {seen_groups[group]:.1f} | {gap:+.1f}")
for chain, (early, late) in sorted(ports.items()):
    if chain not in seen_ports:
        sys.exit(f"no simulated scan_out change on chain {chain}")
    for name, time, seen in (("first", early, seen_ports[chain][0]), ("last", late, seen_ports[chain][1])):
        gap = seen - time
        worst = max(worst, abs(gap))
        print(f"scan_out[{chain}] {name} change | {time:.1f} | {seen:.1f} | {gap:+.1f}")
if worst > tolerance:
    sys.exit(f"simulation and flat timing differ by up to {worst:.1f} ps, see the comparison")
print(f"simulation and flat timing agree within {worst:.1f} ps")
EOF
sed -n '$p' "$out/against_sta.txt" >> "$out/table.txt"

if [ "$misses" -ne 0 ] || [ "$timing_misses" -ne 0 ]; then
  fail "$misses of 12 chains miss, strobe at $strobe_ns ns $([ "$timing_misses" -eq 0 ] && echo inside || echo outside) the scan_out window, $cycles shift cycles"
fi
verdict "PASS, 12 of 12 chains shift their pattern with the latency and inversion of their chain order, strobe at $strobe_ns ns inside the scan_out window, $cycles shift cycles (top $stage, slice $slice_stage, $corner, Icarus $icarus)"
