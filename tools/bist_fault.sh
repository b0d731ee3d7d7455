#!/bin/bash
set -euo pipefail

if [ $# -lt 3 ] || { [ "$1" != rtl ] && [ "$1" != gates ]; }; then
  echo "usage: tools/bist_fault.sh rtl|gates OUT_DIR RUN [PLUSARG ...]" >&2
  exit 2
fi
mode=$1
out=$2
run=$3
shift 3
root=$(cd "$(dirname "$0")/.." && pwd)
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
rtl=${BIST_RTL:-$root/rtl}
bench_dir=${BIST_BENCH:-$root/tb}
bench=("$bench_dir/oau_tb_pkg.sv" "$bench_dir/oau_tb.sv")
model=$rtl/models/fakeregfile_128x64.sv

command -v poppy >/dev/null || { echo "bist_fault: FAIL, poppy is not on PATH"; exit 1; }
for file in "${bench[@]}" "$model" "$rtl/oau_pkg.sv" "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
  [ -f "$file" ] || { echo "bist_fault: FAIL, no $file"; exit 1; }
done
mkdir -p "$out"

# SOURCES
# RTL: the package first, every other RTL file, the macro model and the
# kit's ICG model. Gates: the final netlists of the top and both partitions,
# which replace every RTL module, with the kit's cell models.
files=$out/files_$mode.f
if [ "$mode" = rtl ]; then
  {
    echo "$rtl/oau_pkg.sv"
    for file in "$rtl"/*.sv; do
      [ "$file" = "$rtl/oau_pkg.sv" ] || echo "$file"
    done
    echo "$model"
    printf '%s\n' "${bench[@]}"
    echo "-v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  } >"$files"
else
  top=${BIST_NETLIST_OAU:-$root/build/oau/layout/6_final.v}
  intake=${BIST_NETLIST_INTAKE:-$root/build/oau_intake/layout/6_final.v}
  slice=${BIST_NETLIST_SLICE:-$root/build/oau_slice/layout/6_final.v}
  python3 "$root/tests/bist/gate_files.py" --top "$top" --intake "$intake" --slice "$slice" --kit "$kit" \
    --before "$rtl/oau_pkg.sv" --after "$model" --after "${bench[0]}" --after "${bench[1]}" --out "$out/gates" ||
    { echo "bist_fault: FAIL, no file list for the netlists"; exit 1; }
  cp "$out/gates/files.f" "$files"
fi

# RUN
# Four states, so that an unknown read from a macro or left by a reset fails
# the bench's checks. The bench states its delays in ps without a timescale
# of its own, so one is given here as sign-off gives it.
log=$out/$mode.$run.log
start=$(date +%s)
status=0
timeout "${BIST_TIMEOUT:-1800}" poppy sim -f "$files" --top oau_tb -nospecify --timescale 1ns/1ps \
  --threads "${BIST_THREADS:-2}" --build-threads "${BIST_THREADS:-2}" --cache "$out/cache_$mode" \
  +test=bist_fault +seed="${BIST_SEED:-1}" "$@" >"$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# REPORT
grep -E '^(rf_fault[0-9]+|bist_fault): ' "$log" || true
reason=""
for arg in "$@"; do
  case $arg in
    +rf_fault[0-9]=*)
      slot=${arg#+rf_fault}
      slot=${slot%%=*}
      [ "$(grep -c "^rf_fault$slot: " "$log")" -eq 1 ] || reason="rf_fault$slot did not land on exactly one macro"
      ;;
  esac
done
last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
if [ -z "$reason" ]; then
  case $status in
    0) [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log" || reason="no BENCH PASS" ;;
    124) reason="timed out" ;;
    *) reason="simulator exit $status" ;;
  esac
fi
grep -q '^bist_fault: BIST_CYCLES ' "$log" || reason=${reason:-"no BIST_CYCLES line"}
if [ -z "$reason" ]; then
  echo "bist_fault: PASS $mode $run in ${seconds} s ($log)"
  exit 0
fi
grep -E '^BENCH FAIL|Fatal|[Ee]rror' "$log" | head -5 || true
echo "bist_fault: FAIL $mode $run, $reason, in ${seconds} s ($log)"
exit 1
