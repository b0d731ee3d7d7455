#!/bin/bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: tools/xcheck.sh RTL_DIR OUT_DIR" >&2
  exit 2
fi
rtl=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
bench=${XCHECK_BENCH:-$root/tests/xcheck/oau_xcheck_tb.sv}
icg_model=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

command -v poppy >/dev/null || { echo "xcheck: FAIL, poppy is not on PATH"; exit 1; }
for file in "$icg_model" "$bench" "$rtl/oau_pkg.sv" "$rtl/oau.sv" "$rtl/models/fakeregfile_128x64.sv"; do
  [ -f "$file" ] || { echo "xcheck: FAIL, no $file"; exit 1; }
done

# The package comes first; every other RTL file follows.
sources=("$rtl/oau_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/oau_pkg.sv" ] || sources+=("$file")
done
sources+=("$rtl/models/fakeregfile_128x64.sv")

mkdir -p "$out"
log=$out/xcheck.log
start=$(date +%s)
status=0
timeout "${XCHECK_TIMEOUT:-1800}" poppy sim "${sources[@]}" -v "$icg_model" "$bench" \
  --top oau_xcheck_tb --seed "${XCHECK_SEED:-1}" >"$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# SUMMARY
grep -E '^(samples:|ports open|unknown:)' "$log" || true
grep -E '^ERROR [0-9]' "$log" | head -20 || true
# Assertions of the design itself, by message
grep -A1 -E '^ERROR: ' "$log" | grep -E '^ERROR: ' | sort | uniq -c | sort -rn | head -10 || true

if [ "$status" -eq 0 ] && grep -q '^PASS oau_xcheck_tb' "$log"; then
  echo "xcheck: PASS in ${seconds} s ($log)"
  exit 0
fi
case $status in
  124) reason="timed out" ;;
  0) reason="no PASS line" ;;
  *) reason="simulator exit $status" ;;
esac
grep -E '^FAIL|error' "$log" | grep -v '^ERROR: ' | head -5 || true
echo "xcheck: FAIL, $reason, in ${seconds} s ($log)"
exit 1
