#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  Checks run on every landing
# ----------------------------------------------------------------------------
# Each step prints PASS, FAIL or OPEN. A failing step whose name stands as a
# key in signoff/pending is a listed miss (OPEN); any other failure fails CI.

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
# The sign-off command's own runs (bench, mutants, early checks) may take
# every core but one; the flow keeps its pinned count so that its results
# repeat.
cores=$(nproc)
CHECK_THREADS=${CHECK_THREADS:-$(( cores > 1 ? cores - 1 : 1 ))}
mkdir -p build/ci
passed=0
failed=0
open=0

listed() {
  [ -f signoff/pending ] && grep -qE "^$1([[:space:]]|$)" signoff/pending
}

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS  $name  $((SECONDS - start)) s"
    passed=$((passed + 1))
  elif listed "$name"; then
    echo "OPEN  $name  $((SECONDS - start)) s  (listed in signoff/pending)"
    tail -5 "$log" | sed 's/^/      /'
    open=$((open + 1))
  else
    echo "FAIL  $name  $((SECONDS - start)) s"
    tail -20 "$log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

units() {
  local module
  for module in $(ls tests/unit | grep '^rtc_'); do
    tests/unit/run.sh "$module" || return 1
  done
}

# Reference model and unit benches
step model      python3 model/test_model.py
step fifo       bash -c 'tests/fifo/run.sh && tests/fifo/run_mutant.sh'
step units      units

# Function of the hand-off RTL, release 1.0's RTL with every patch of eco/:
# lock, design, bench, coverage and mutants
step function   bash -c "make build/whewellite_rtc_full/rtl/files.f && \
                  signoff run signoff/whewellite_rtc_full.toml --only lock,design,bench,coverage,mutants \
                  -j $CHECK_THREADS --out build/signoff/ci-function"

# The full-size layouts through placement with their checks, at 1.0 GHz and
# at 1.05 GHz, each with its pins from release 1.0's floorplan
step flow       bash -c "make THREADS=$THREADS floorplan && make build/whewellite_rtc_full/rtl/files.f \
                  && make DERIVATIVE=full THREADS=$THREADS ci-flow"
step flow-1050  bash -c "make THREADS=$THREADS floorplan && make build/whewellite_rtc_full1050/rtl/files.f \
                  && make DERIVATIVE=full1050 THREADS=$THREADS ci-flow"

# The compact derivative through placement, with its floorplan check and the
# stop on a core written as a utilization
step flow-compact bash -c "make build/whewellite_rtc_compact/rtl/files.f && make DERIVATIVE=compact THREADS=$THREADS ci-flow \
                  && make DERIVATIVE=compact check-floorplan-die-bad"

# Early sign-off of the three placed databases, each with its lock check,
# side by side with a third of the threads each
early_checks() {
  local third=$(( CHECK_THREADS > 2 ? CHECK_THREADS / 3 : 1 )) status=0
  signoff run signoff/whewellite_rtc_full1050.toml --early build/whewellite_rtc_full1050/placed.def \
    -j "$third" --out build/signoff/ci-early-1050 > build/ci/early-1050.log 2>&1 &
  local second=$!
  signoff run signoff/whewellite_rtc_compact.toml --early build/whewellite_rtc_compact/placed.def \
    -j "$third" --out build/signoff/ci-early-compact > build/ci/early-compact.log 2>&1 &
  local third_job=$!
  signoff run signoff/whewellite_rtc_full.toml --early build/whewellite_rtc_full/placed.def \
    -j "$third" --out build/signoff/ci-early > build/ci/early-full.log 2>&1 || { status=1; tail -20 build/ci/early-full.log; }
  wait "$second" || { status=1; tail -20 build/ci/early-1050.log; }
  wait "$third_job" || { status=1; tail -20 build/ci/early-compact.log; }
  for level in full 1050 compact; do
    tail -1 "build/ci/early-$level.log"
  done
  return $status
}
step early      early_checks
step equivalence make DERIVATIVE=full THREADS="$THREADS" equiv

# Own simulations of the hand-off RTL and the full-size placed netlist:
# refresh switch, four-state reset, scan shift, the pixel set replaced in
# resets, and their deliberately broken cases. The broken switch and reset
# cases patch release 1.0's RTL, and the hand-over item is seen to fail on it.
placed=build/whewellite_rtc_full/6_placed.v
step switch      bash -c "make DERIVATIVE=full switch-sim NETLIST= && make DERIVATIVE=full switch-sim NETLIST=$placed"
step simulations bash -c "make DERIVATIVE=full reset-sim NETLIST= && make DERIVATIVE=full reset-sim NETLIST=$placed \
                   && make DERIVATIVE=full scan-sim NETLIST=$placed && make switch-sim-bad && make reset-sim-bad \
                   && make DERIVATIVE=full scan-sim-bad NETLIST=$placed && make DERIVATIVE=full switch-sim-inject \
                   && make DERIVATIVE=full switch-sim-inject-bad && make switch-sim-handover-bad"

echo "ci: $passed passed, $failed failed, $open open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
