#!/usr/bin/env bash
# Proves one level's layout netlist equal to its RTL: equiv.sh LEVEL NETLIST WORK_DIR
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: tools/equiv.sh LEVEL NETLIST WORK_DIR" >&2
  exit 2
fi
level=$1
netlist=$2
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${EQUIV_THREADS:-4}
rtl=${EQUIV_RTL:-rtl}
synth=${EQUIV_SYNTH:-build/$level/synth}
budget=${EQUIV_BUDGET_S:-600}
start=$(date +%s.%N)

finish() {
  local verdict=$1
  local reason=$2
  local seconds
  seconds=$(awk -v start="$start" -v now="$(date +%s.%N)" 'BEGIN { print now - start }')
  printf '%s %s %.1f s %s %s\n' "$level" "$verdict" "$seconds" "$netlist" "$reason" > "$work/result.txt"
  echo "equiv $level: $verdict in $(printf '%.1f' "$seconds") s, $netlist${reason:+, $reason}"
  [ "$verdict" = PASS ]
}

# The checker refuses a path through a symbolic link, and build/ is one.
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out" "$work/ref.log" "$work/netlist.log" "$work/result.txt"
mkdir -p "$work/in"

for tool in gatesyn eqcheck; do
  command -v "$tool" >/dev/null || finish FAIL "$tool is not on PATH" || exit 1
done
[ -n "$netlist" ] || finish FAIL "no netlist given, and no stage netlist in build/$level/layout" || exit 1
stages=$(realpath -q "$root/$synth/stages") || true
for file in "$netlist" "$stages/hints.lec" "$root/$rtl/$level.sv"; do
  [ -f "$file" ] || finish FAIL "missing $file" || exit 1
done

# LIBRARIES
# The cells that synthesis reads, and the register file last.
platform=$(realpath "${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7")
libs=()
for vt in LVT RVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    libs+=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*)
  done
done
libs+=("$platform/lib/NLDM/fakeregfile_128x64.lib")
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || finish FAIL "missing $lib" || exit 1
done

# REFERENCE
# The top is compared with its partitions as black boxes on both sides.
# scan_out is tied low in the RTL and driven by the chains in the netlist,
# so it leaves both designs.
sources=("$rtl/oau_pkg.sv")
for file in "$root/$rtl"/*.sv; do
  [ "$file" = "$root/$rtl/oau_pkg.sv" ] || sources+=("$rtl/$(basename "$file")")
done
ref_options=(--top "$level" --ignore-assertions --remove-port scan_out --threads "$threads")
if [ "$level" = oau ]; then
  ref_options+=(--blackbox oau_intake --blackbox oau_slice)
fi
for lib in "${libs[@]}"; do
  ref_options+=(--lib "$lib")
done
if ! (cd "$root" && gatesyn ref "${ref_options[@]}" --findings "$work/in/findings.txt" \
      -o "$work/in/ref.v" "${sources[@]}") > "$work/ref.log" 2>&1; then
  tail -20 "$work/ref.log"
  finish FAIL "the reference was not written, see $work/ref.log" || exit 1
fi

# NETLIST COPY
if ! python3 "$root/tools/equiv_netlist.py" --netlist "$netlist" --out "$work/in/net.v" \
     --remove-port scan_out > "$work/netlist.log" 2>&1; then
  cat "$work/netlist.log"
  finish FAIL "the netlist copy failed" || exit 1
fi

# JOB
# Functional mode: scan_en and test_mode are held low. scan_in stays a free
# input, so the proof also shows that the chains do not reach the function.
# Both clocks are listed, so the guard on pulses and crossings is off.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libs[@]}" | sed 's/, $//')"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'ring_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "hints: ['$stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# CHECK
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
grep -E 'Verdict|diagnosis' "$work/eqcheck.out" | cut -c1-400 || true

# Only exit 0 with a report that says so is a proof. An instance that the
# checker dropped would leave part of the netlist unchecked.
if [ "$status" -ne 0 ]; then
  finish FAIL "checker exit $status" || exit 1
fi
summary=$(python3 - "$work/report.json" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
dropped = report["counted"]["instances_dropped"]
points = report["comparison"]
if report["verdict"] != "EQUIVALENT":
    print(f"verdict {report['verdict']}")
elif dropped != [0, 0]:
    print(f"instances dropped {dropped}")
elif points["compare_points_compared"] != points["compare_points_comparable"]:
    print(f"{points['compare_points_compared']} of {points['compare_points_comparable']} points compared")
else:
    print(f"ok {points['compare_points_compared']} points")
EOF
) || summary="report.json unreadable"
case $summary in
  ok*) finish PASS "${summary#ok }" ;;
  *) finish FAIL "$summary" || exit 1 ;;
esac
