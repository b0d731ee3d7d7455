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
eco_checks=${CI_ECO_SIGNOFF_CHECKS:-lock,design,bench}
threads=${CI_THREADS:-4}

# SOURCES AND BENCH, BESIDE THE LAYOUT AT FULL SIZE
# The three levels' sign-off of their sources and bench reads the netlists
# of synthesis but no layout, so it runs while the flow rebuilds what has
# changed. The ECO's top runs its patched sources and bench beside them.
step "synthesis" make -j1 synth
step "ECO 1 sources and synthesis" make -j1 eco-src build/oau_eco/synth/oau.v
for level in $levels; do
  background "signoff $checks $level" \
    signoff run "signoff/$level.toml" --only "$checks" -j "$threads" --out "build/ci/signoff/$level"
done
background "signoff $eco_checks oau_eco" \
  signoff run signoff/oau_eco.toml --only "$eco_checks" -j "$threads" --out build/ci/signoff/oau_eco
step "flow" make -j1 ci-flow
collect

# EQUIVALENCE OF THE LAST LAYOUT NETLIST, EARLY SIGN-OFF ON THE PLACED LAYOUTS
# The ECO's layout stage works on the routed top of record beside them.
for level in $levels; do
  background "equivalence $level" make -j1 "equiv-$level"
  background "signoff early $level" \
    signoff run "signoff/$level.toml" --early "build/$level/layout/4_place.def" --out "build/ci/early/$level"
done
background "ECO 1 layout" make -j1 eco-stage
collect

# ROUTED LEVELS
# Placement, macros, supplies, routing, slack and electrical rules on the
# final layout of every level and of the ECO's top. Misses stand in
# signoff/pending. The ECO's own checks only read its layout and run beside
# them.
for level in $levels oau_eco; do
  background "signoff layout $level" \
    signoff run "signoff/$level.toml" --only placement,macros,grid,routing,slack,electrical -j "$threads" \
    --out "build/ci/layout/$level"
done
background "ECO 1 own checks" make -j1 eco-ci-checks
collect

# FLOORPLAN AND SCAN RULES
step "floorplan check" make -j1 check-floorplan

# OWN CHECKS, EACH ALSO SEEN TO FAIL ON ITS BAD INPUT
step "four-state reset check" make -j1 xcheck
step "scan shift through every chain" make -j1 scan-check
step "test map matches the routed netlists" make -j1 test-map-check
step "BIST against faulty macros" make -j1 bist-fault
step "BIST against faulty macros on the final netlists" make -j1 bist-fault-gates
step "floorplan check fails on its bad cases" make -j1 check-floorplan-cases
step "reset check fails on its fault" make -j1 xcheck-fault
step "scan check fails on a cut chain" make -j1 scan-fault
step "BIST run fails on its bad inputs" make -j1 bist-fault-cases
step "equivalence check fails on a swapped gate" make -j1 equiv-fault
step "timing checks fail on their bad cases" make -j1 timing-cases
step "port budget check fails on its bad cases" make -j1 port-budgets-cases
step "test map check fails on its bad cases" make -j1 test-map-cases
step "hand-off check and keep-out cut fail on their bad cases" make -j1 handoff-cases

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
