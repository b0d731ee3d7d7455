#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Steps that run side by side, each with its output in a log of its own,
# printed in order once every one has ended. A step is started by
# background NAME COMMAND... and the group closed by collect.
pending_names=()
pending_pids=()
mkdir -p build/ci/logs

background() {
  local name=$1
  shift
  local log="build/ci/logs/${name// /_}.log"
  (
    start=$SECONDS
    "$@"
    status=$?
    echo "step time: $((SECONDS - start)) s"
    exit $status
  ) > "$log" 2>&1 &
  pending_names+=("$name")
  pending_pids+=($!)
}

collect() {
  local index
  for index in "${!pending_names[@]}"; do
    local name=${pending_names[$index]}
    local log="build/ci/logs/${name// /_}.log"
    echo "=== $name"
    if wait "${pending_pids[$index]}"; then
      cat "$log"
      passed=$((passed + 1))
      echo "--- $name: pass"
    else
      cat "$log"
      failed=$((failed + 1))
      failures+=("$name")
      echo "--- $name: FAIL"
    fi
  done
  pending_names=()
  pending_pids=()
}

levels="oau_slice oau_intake oau"
checks=${CI_SIGNOFF_CHECKS:-lock,design,bench,mutants,coverage}
threads=${CI_THREADS:-4}

# SOURCES AND BENCH, BESIDE THE LAYOUT AT FULL SIZE
# The three levels' sign-off of their sources and bench reads the netlists
# of synthesis but no layout, so it runs while the flow rebuilds what has
# changed.
step "synthesis" make -j1 synth
for level in $levels; do
  background "signoff $checks $level" \
    signoff run "signoff/$level.toml" --only "$checks" -j "$threads" --out "build/ci/signoff/$level"
done
step "flow" make -j1 ci-flow
collect

# EQUIVALENCE OF THE LAST LAYOUT NETLIST, EARLY SIGN-OFF ON THE PLACED LAYOUTS
for level in $levels; do
  background "equivalence $level" make -j1 "equiv-$level"
  background "signoff early $level" \
    signoff run "signoff/$level.toml" --early "build/$level/layout/4_place.def" --out "build/ci/early/$level"
done
collect

# OWN CHECKS, EACH ALSO SEEN TO FAIL ON ITS BAD INPUT
# They only read the layouts, so they run one after another beside the
# layout checks below, and each is printed and counted as a step of its
# own once those end.
own_checks=(
  "check-floorplan:floorplan check"
  "xcheck:four-state reset check"
  "scan-check:scan shift through every chain"
  "test-map-check:test map matches the routed netlists"
  "first-flops:register file outputs go straight to their first flops"
  "timing-macro:register file paths and their derated setup and hold"
  "bist-fault:BIST against faulty macros"
  "bist-fault-gates:BIST against faulty macros on the final netlists"
  "check-floorplan-cases:floorplan check fails on its bad cases"
  "xcheck-fault:reset check fails on its fault"
  "scan-fault:scan check fails on a cut chain"
  "bist-fault-cases:BIST run fails on its bad inputs"
  "equiv-fault:equivalence check fails on a swapped gate"
  "timing-cases:timing checks fail on their bad cases"
  "port-budgets-cases:port budget check fails on its bad cases"
  "test-map-cases:test map check fails on its bad cases"
  "first-flops-cases:first-flop check fails on its bad netlists"
  "handoff-cases:hand-off check and keep-out cut fail on their bad cases"
)

run_own_checks() {
  local entry target start
  for entry in "${own_checks[@]}"; do
    target=${entry%%:*}
    start=$SECONDS
    make -j1 "$target" > "build/ci/logs/own_$target.log" 2>&1
    echo "$? $((SECONDS - start))" > "build/ci/logs/own_$target.status"
  done
}

report_own_checks() {
  local entry target name status seconds
  for entry in "${own_checks[@]}"; do
    target=${entry%%:*}
    name=${entry#*:}
    echo "=== $name"
    cat "build/ci/logs/own_$target.log" 2>/dev/null
    read -r status seconds < "build/ci/logs/own_$target.status" 2>/dev/null || status=missing
    if [ "$status" = 0 ]; then
      passed=$((passed + 1))
      echo "--- $name: pass ($seconds s)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "--- $name: FAIL"
    fi
  done
}

# ROUTED LEVELS
# Placement, macros, supplies, routing, slack and electrical rules on the
# final layout of every level. Misses stand in
# signoff/pending. The own checks of every level run beside them.
rm -f build/ci/logs/own_*
run_own_checks &
own_pid=$!
for level in $levels; do
  background "signoff layout $level" \
    signoff run "signoff/$level.toml" --only placement,macros,grid,routing,slack,electrical -j "$threads" \
    --out "build/ci/layout/$level"
done
# The unit tests of every level's blocks, each with its fault and mutant cases.
background "unit tests" make -j1 unit-tests
collect
wait "$own_pid"
report_own_checks

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
