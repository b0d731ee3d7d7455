#!/bin/bash
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: tools/scan_shift.sh LEVEL OUT_DIR NETLIST CHAIN_LIST [PARTITION_NETLIST:CHAIN_LIST ...]" >&2
  exit 2
fi
level=$1
out=$2
netlist=$3
chains=$4
shift 4
root=$(cd "$(dirname "$0")/.." && pwd)
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
rtl=${SCAN_RTL:-$root/rtl}

command -v poppy >/dev/null || { echo "scan_shift: FAIL, poppy is not on PATH"; exit 1; }
partitions=()
for file in "$netlist" "$chains" "$@"; do
  for part in ${file//:/ }; do
    [ -f "$part" ] || { echo "scan_shift: FAIL, no $part (is $level placed?)"; exit 1; }
  done
done
for item in "$@"; do
  partitions+=(--partition "$item")
done

mkdir -p "$out"
python3 "$root/tests/scan/scan_bench.py" --level "$level" --netlist "$netlist" --chains "$chains" \
  "${partitions[@]}" --package "$rtl/oau_pkg.sv" --kit "$kit" \
  --macro "$rtl/models/fakeregfile_128x64.sv" --out "$out" ||
  { echo "scan_shift: FAIL, no bench for $level"; exit 1; }

# The kit's models run in four states without their specify blocks, so a
# broken link shows as an unknown and a swapped one as a wrong length.
log=$out/sim.log
start=$(date +%s)
status=0
timeout "${SCAN_TIMEOUT:-3600}" poppy sim -f "$out/files.f" "$root/tests/scan/scan_shift_tb.sv" \
  --top scan_shift_tb -nospecify +seed="${SCAN_SEED:-1}" >"$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# REPORT
# chains.txt: port, clock, length, name; the bench: CHAIN level port clock length result
awk -v level="$level" '
  FNR == NR { name[$1] = $4 " " $5 " " $6; clock[$1] = $2; length_of[$1] = $3; next }
  $1 == "CHAIN" && $2 == level {
    result = $6; for (i = 7; i <= NF; i++) result = result " " $i
    if ($4 != clock[$3] || $5 != length_of[$3]) result = result " (chain list says " clock[$3] " " length_of[$3] ")"
    printf "%-11s %-20s %-12s %-8s %5d  %s\n", level, name[$3], "scan_in[" $3 "]", $4, $5, result
    seen++
  }
  END { exit seen == 0 }' "$out/chains.txt" "$log" | tee "$out/report.txt" || true

listed=$(wc -l <"$out/chains.txt")
reported=$(grep -c "^CHAIN $level " "$log" || true)
passed=$(grep -c "^CHAIN $level .* pass$" "$log" || true)
if [ "$status" -eq 0 ] && [ "$listed" -gt 0 ] && [ "$reported" -eq "$listed" ] && [ "$passed" -eq "$listed" ] &&
  grep -q "^PASS scan shift $level" "$log"; then
  echo "scan_shift: PASS $level, $passed of $listed chains, in ${seconds} s ($log)"
  exit 0
fi
case $status in
  124) reason="timed out" ;;
  0) reason="$passed of $listed chains pass, $reported reported" ;;
  *) reason="simulator exit $status, $passed of $listed chains pass, $reported reported" ;;
esac
grep -iE 'error|fatal' "$log" | head -5 || true
echo "scan_shift: FAIL $level, $reason, in ${seconds} s ($log)"
exit 1
