#!/bin/sh
# Builds the release-path unit test, runs every scenario and the fault cases; exits nonzero on any miss.
set -eu

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/top/unit
RTL=$ROOT/rtl
HERE=$ROOT/tests/unit/top
SEED=${SEED:-1}

mkdir -p "$BUILD"
rm -rf "$BUILD/release"
verilator --binary --timing --assert --timescale 1ps/1ps -j 4 -Wall -Wno-fatal \
  --Mdir "$BUILD/release" --top-module tb_oau_release \
  "$RTL/oau_pkg.sv" "$RTL/oau_bitmap.sv" "$RTL/oau_find_first.sv" "$RTL/oau_desc_queue.sv" \
  "$RTL/oau_sequencer.sv" "$RTL/oau_l2w_port.sv" "$RTL/oau_release.sv" "$RTL/oau_release_lane.sv" \
  "$HERE/tb_oau_release.sv" >"$BUILD/release.build.log" 2>&1 || {
  cat "$BUILD/release.build.log"
  exit 1
}

misses=0

# SCENARIOS
for scenario in contiguous aligned unshared latency merge starve random reset stall; do
  log=$BUILD/$scenario.log
  "$BUILD/release/Vtb_oau_release" +scenario=$scenario +seed=$SEED >"$log" 2>&1 || true
  grep '^FIGURE' "$log" || true
  if grep -q "^PASS $scenario" "$log" && ! grep -q -i 'assert\|error' "$log"; then
    echo "pass $scenario"
  else
    grep -i 'error\|assert\|FAIL' "$log" | head -5
    echo "MISS $scenario"
    misses=$((misses + 1))
  fi
done

# FAULT CASES
# Each injects one fault on the driver side; the named check must report it.
fault_case() {
  scenario=$1
  fault=$2
  message=$3
  log=$BUILD/fault_$fault.log
  "$BUILD/release/Vtb_oau_release" +scenario=$scenario +fault=$fault +seed=$SEED >"$log" 2>&1 || true
  if grep -q "$message" "$log" && ! grep -q "^PASS" "$log"; then
    echo "pass fault $fault seen: $(grep -m1 "$message" "$log" | cut -c1-150)"
  else
    echo "MISS fault $fault not seen"
    misses=$((misses + 1))
  fi
}

fault_case random data "expected"
fault_case starve credit "credits returned beyond the grant"
fault_case latency late_write "before its record is in the slices"
fault_case latency bound "cycles after its last write"
fault_case latency stray "not in flight"
fault_case latency duplicate "already complete"
fault_case starve descriptor "descriptor without a queue credit"
fault_case stall complete_late "stall flag in cycle"
fault_case stall complete_early "stall flag in cycle"

# MUTANTS
# Each changes one line of a copy of the RTL; the named assertion must fire.
mutant() {
  name=$1
  file=$2
  from=$3
  to=$4
  scenario=$5
  fault=$6
  message=$7
  dir=$BUILD/mutant_$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$RTL"/oau_*.sv "$dir/rtl/"
  sed -i "s/$from/$to/" "$dir/rtl/$file"
  if cmp -s "$RTL/$file" "$dir/rtl/$file"; then
    echo "MISS mutant $name: pattern not found in $file"
    misses=$((misses + 1))
    return
  fi
  verilator --binary --timing --assert --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint \
    --Mdir "$dir/obj" --top-module tb_oau_release \
    "$dir/rtl/oau_pkg.sv" "$dir/rtl/oau_bitmap.sv" "$dir/rtl/oau_find_first.sv" "$dir/rtl/oau_desc_queue.sv" \
    "$dir/rtl/oau_sequencer.sv" "$dir/rtl/oau_l2w_port.sv" "$dir/rtl/oau_release.sv" "$dir/rtl/oau_release_lane.sv" \
    "$HERE/tb_oau_release.sv" >"$dir/build.log" 2>&1 || {
    echo "MISS mutant $name does not build"
    misses=$((misses + 1))
    return
  }
  # Later assertions are seen too: the run does not stop at the first failure.
  "$dir/obj/Vtb_oau_release" +scenario=$scenario +fault=$fault +seed=$SEED +verilator+error+limit+1000 \
    >"$dir/run.log" 2>&1 || true
  if grep -q "$message" "$dir/run.log"; then
    echo "pass mutant $name seen: $(grep -m1 "$message" "$dir/run.log" | cut -c1-150)"
  else
    echo "MISS mutant $name survived"
    misses=$((misses + 1))
  fi
}

mutant late_close oau_sequencer.sv \
  "assign close_open = has_credit \& open_valid \& ~(complete \& joined);" \
  "assign close_open = has_credit \& open_valid \& ~(complete \& joined) \& ~head_valid;" \
  latency none "still open 7 cycles after an uncontended completion"
mutant unbounded oau_find_first.sv \
  "assign blocks_high = from_pointer \& (~complete | ({TICKETS{~wrap}} \& ~below_tail));" \
  "assign blocks_high = from_pointer \& ~complete;" \
  latency stray "find-first passed the tail"
mutant no_credit oau_sequencer.sv \
  "assign has_credit = (credits != 4'd0) | credit_return;" \
  "assign has_credit = 1'b1;" \
  starve none "l2w_valid without a credit"
mutant short_lane oau_release_lane.sv \
  "load_5 <= load_4;" \
  "load_5 <= load;" \
  random none "slice read data out of step"
mutant short_line oau_sequencer.sv \
  "line_valid <= line_valid_4;" \
  "line_valid <= line_valid_3;" \
  random none "line left the sequencer out of step"
mutant two_lines oau_sequencer.sv \
  "commit = complete \& has_credit \& ~head_spans;" \
  "commit = complete \& has_credit;" \
  unshared none "two lines closed in one cycle"
mutant stall_delay oau_sequencer.sv \
  "credit_stall <= ~has_credit \& (open_valid | complete);" \
  "credit_stall <= \$past(~has_credit \& (open_valid | complete));" \
  stall none "stall flag in cycle"

# OTHER TOP BLOCKS
build_other() {
  build_name=$1
  build_dir=$2
  shift 2
  verilator --binary --timing --assert --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint \
    --Mdir "$build_dir" --top-module "tb_$build_name" "$@" >"$build_dir.build.log" 2>&1 || {
    cat "$build_dir.build.log"
    echo "MISS $build_name does not build"
    misses=$((misses + 1))
    return 1
  }
}

run_other() {
  label=$1
  binary=$2
  expect=$3
  shift 3
  log=$BUILD/$label.log
  "$binary" "$@" >"$log" 2>&1 || true
  grep '^FIGURE' "$log" || true
  if grep -q "^PASS" "$log"; then
    result=pass
  else
    result=fail
  fi
  if [ "$result" = "$expect" ]; then
    echo "pass $label: $expect as expected"
  else
    grep -m3 'ERROR\|Error' "$log" || true
    echo "MISS $label: $result"
    misses=$((misses + 1))
  fi
}

# other_mutant NAME FILE FROM TO TB ARGS: a copy of the RTL with one line changed must fail TB.
other_mutant() {
  name=$1
  file=$2
  from=$3
  to=$4
  tb=$5
  shift 5
  dir=$BUILD/mutant_$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$RTL"/oau_*.sv "$dir/rtl/"
  sed -i "s/$from/$to/" "$dir/rtl/$file"
  if cmp -s "$RTL/$file" "$dir/rtl/$file"; then
    echo "MISS mutant $name: pattern not found in $file"
    misses=$((misses + 1))
    return
  fi
  case $tb in
    oau_skid) files="$dir/rtl/oau_skid.sv $HERE/tb_oau_skid.sv" ;;
    oau_bist_seq) files="$dir/rtl/oau_pkg.sv $dir/rtl/oau_bist_seq.sv $dir/rtl/oau_top_regs.sv $HERE/tb_oau_bist_seq.sv" ;;
    oau_top_regs) files="$dir/rtl/oau_pkg.sv $dir/rtl/oau_top_regs.sv $HERE/tb_oau_top_regs.sv" ;;
    oau_reset_tree) files="$dir/rtl/oau_reset_sync.sv $dir/rtl/oau_reset_tree.sv $HERE/tb_oau_reset_tree.sv" ;;
  esac
  build_other "$tb" "$dir/obj" $files || return
  run_other "mutant_$name" "$dir/obj/Vtb_$tb" fail "$@"
}

if build_other oau_skid "$BUILD/skid" "$RTL/oau_skid.sv" "$HERE/tb_oau_skid.sv"; then
  run_other skid_stream "$BUILD/skid/Vtb_oau_skid" pass +mode=stream
  run_other skid_random "$BUILD/skid/Vtb_oau_skid" pass +mode=random
fi
other_mutant skid_drop oau_skid.sv "out_data <= skid_valid ? skid_data : in_data;" "out_data <= in_data;" \
  oau_skid +mode=random

if build_other oau_bist_seq "$BUILD/bist_seq" "$RTL/oau_pkg.sv" "$RTL/oau_bist_seq.sv" "$RTL/oau_top_regs.sv" \
  "$HERE/tb_oau_bist_seq.sv"; then
  run_other bist_seq "$BUILD/bist_seq/Vtb_oau_bist_seq" pass
fi
other_mutant bist_count oau_bist_seq.sv "cycles <= count;" "cycles <= count + 1'b1;" oau_bist_seq
other_mutant bist_start oau_bist_seq.sv "start <= '1;" "start <= 5'b01111;" oau_bist_seq
other_mutant bist_drain oau_bist_seq.sv "if (!tickets_drained) begin" "if (1'b0) begin" oau_bist_seq
other_mutant line_count oau_top_regs.sv "line_count <= line_count + 1'b1;" "line_count <= line_count + 2'd2;" \
  oau_bist_seq

# L2 WRITE STALL COUNT
if build_other oau_top_regs "$BUILD/top_regs" "$RTL/oau_pkg.sv" "$RTL/oau_top_regs.sv" "$HERE/tb_oau_top_regs.sv"; then
  run_other top_regs "$BUILD/top_regs/Vtb_oau_top_regs" pass
fi
other_mutant stall_increment oau_top_regs.sv "stall_count <= stall_count + 1'b1;" \
  "stall_count <= stall_count + 2'd2;" oau_top_regs
other_mutant stall_saturate oau_top_regs.sv "end else if (credit_stall \&\& stall_count != '1) begin" \
  "end else if (credit_stall) begin" oau_top_regs
other_mutant stall_clear_priority oau_top_regs.sv \
  "end else if (reg_req \&\& reg_write \&\& reg_addr == L2W_STALL_COUNT) begin" \
  "end else if (reg_req \&\& reg_write \&\& reg_addr == L2W_STALL_COUNT \&\& !credit_stall) begin" oau_top_regs
other_mutant stall_no_clear oau_top_regs.sv \
  "end else if (reg_req \&\& reg_write \&\& reg_addr == L2W_STALL_COUNT) begin" "end else if (1'b0) begin" \
  oau_top_regs
other_mutant stall_read oau_top_regs.sv "read_value = stall_count;" "read_value = line_count;" oau_top_regs
other_mutant stall_address oau_top_regs.sv "      L2W_STALL_COUNT: begin" "      8'h07: begin" oau_top_regs

if build_other oau_reset_tree "$BUILD/reset_tree" "$RTL/oau_reset_sync.sv" "$RTL/oau_reset_tree.sv" \
  "$HERE/tb_oau_reset_tree.sv"; then
  run_other reset_tree "$BUILD/reset_tree/Vtb_oau_reset_tree" pass
fi
other_mutant reset_skew oau_reset_tree.sv "core_reset_n <= {DESTINATIONS{core_pipe\[STAGES-2\]}};" \
  "core_reset_n <= {core_pipe[STAGES-2], {(DESTINATIONS-1){core_sync_n}}};" oau_reset_tree
other_mutant gate_early oau_reset_tree.sv "core_gate_n <= {GATES{core_pipe\[STAGES-2\]}};" \
  "core_gate_n <= {GATES{core_sync_n}};" oau_reset_tree

# WHOLE UNIT
# A smoke run through the real intake and slices.
KIT=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if build_other oau_smoke "$BUILD/smoke" -Wno-SPECIFYIGN "$ROOT/tests/unit/common/kit_cells.vlt" "$RTL"/*.sv \
  "$RTL/models/fakeregfile_128x64.sv" -v "$KIT" "$HERE/tb_oau_smoke.sv"; then
  run_other smoke_contiguous "$BUILD/smoke/Vtb_oau_smoke" pass +mode=contiguous
  run_other smoke_unshared "$BUILD/smoke/Vtb_oau_smoke" pass +mode=unshared
  run_other smoke_bist "$BUILD/smoke/Vtb_oau_smoke" pass +mode=bist
fi

# STALL FLAG
# The flag's terms are judged by the top bench's exact stall count, as only
# the ports define the count.
top_mutant() {
  name=$1
  file=$2
  from=$3
  to=$4
  dir=$BUILD/mutant_$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$RTL"/*.sv "$dir/rtl/"
  sed -i "s/$from/$to/" "$dir/rtl/$file"
  if cmp -s "$RTL/$file" "$dir/rtl/$file"; then
    echo "MISS mutant $name: pattern not found in $file"
    misses=$((misses + 1))
    return
  fi
  verilator --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir "$dir/obj" \
    --top-module oau_tb "$ROOT/tb/oau_tb_pkg.sv" "$dir"/rtl/*.sv "$RTL/models/fakeregfile_128x64.sv" \
    "$ROOT/tb/oau_tb.sv" -v "$KIT" >"$dir/build.log" 2>&1 || {
    echo "MISS mutant $name does not build"
    misses=$((misses + 1))
    return
  }
  log=$BUILD/mutant_$name.log
  (cd "$ROOT" && "$dir/obj/Voau_tb" +test=l2w_stall >"$log" 2>&1) || true
  if grep -q "^BENCH PASS" "$log"; then
    echo "MISS mutant $name survived"
    misses=$((misses + 1))
  else
    echo "pass mutant $name seen: $(grep -m1 "BENCH FAIL" "$log" | cut -c1-150)"
  fi
}

top_mutant flag_credit oau_sequencer.sv "credit_stall <= ~has_credit \& (open_valid | complete);" \
  "credit_stall <= open_valid | complete;"
top_mutant flag_open oau_sequencer.sv "credit_stall <= ~has_credit \& (open_valid | complete);" \
  "credit_stall <= ~has_credit \& complete;"
top_mutant flag_complete oau_sequencer.sv "credit_stall <= ~has_credit \& (open_valid | complete);" \
  "credit_stall <= ~has_credit \& open_valid;"
top_mutant flag_reset oau_sequencer.sv "credit_stall <= 1'b0;" "credit_stall <= 1'b1;"

if [ "$misses" -ne 0 ]; then
  echo "$misses misses"
  exit 1
fi
echo "all top unit checks passed"
