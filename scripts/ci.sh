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

# Function: lock, design, bench, coverage and mutants
step function   signoff run signoff/whewellite_rtc.toml --only lock,design,bench,coverage,mutants \
                  -j "$CHECK_THREADS" --out build/signoff/ci-function

# Function of the RTL copies of ECO 4 and ECO 6, side by side with half the
# threads each. ECO 6 holds every patch; ECO 5 has ECO 4's RTL.
eco_function() {
  make "build/whewellite_rtc_$1/rtl/files.f" &&
    signoff run "signoff/whewellite_rtc_$1.toml" --only lock,design,bench,coverage,mutants \
      -j "$(( CHECK_THREADS > 1 ? CHECK_THREADS / 2 : 1 ))" --out "build/signoff/ci-function-$1"
}

eco_functions() {
  local status=0 eco
  eco_function eco6 > build/ci/function-eco6.log 2>&1 &
  local second=$!
  eco_function eco4 > build/ci/function-eco4.log 2>&1 || { status=1; tail -20 build/ci/function-eco4.log; }
  wait "$second" || { status=1; tail -20 build/ci/function-eco6.log; }
  for eco in eco4 eco6; do
    tail -1 "build/ci/function-$eco.log"
  done
  return $status
}
step function-ecos eco_functions

# Flow through placement with its checks, for the release and the 1.05 GHz
# speed grade
step flow       make THREADS="$THREADS" ci-flow
step flow-1050  bash -c "make build/whewellite_rtc_1050/rtl/files.f && make GRADE=1050 THREADS=$THREADS ci-flow"

# The compact derivative through placement, with its floorplan check and the
# stop on a core written as a utilization
step flow-compact bash -c "make build/whewellite_rtc_compact/rtl/files.f && make DERIVATIVE=compact THREADS=$THREADS ci-flow \
                  && make DERIVATIVE=compact check-floorplan-die-bad"

# Early sign-off of the three placed databases, each with its lock check,
# side by side with a third of the threads each
early_checks() {
  local third=$(( CHECK_THREADS > 2 ? CHECK_THREADS / 3 : 1 )) status=0
  signoff run signoff/whewellite_rtc_1050.toml --early build/whewellite_rtc_1050/placed.def \
    -j "$third" --out build/signoff/ci-early-1050 > build/ci/early-1050.log 2>&1 &
  local second=$!
  signoff run signoff/whewellite_rtc_compact.toml --early build/whewellite_rtc_compact/placed.def \
    -j "$third" --out build/signoff/ci-early-compact > build/ci/early-compact.log 2>&1 &
  local third_job=$!
  signoff run signoff/whewellite_rtc.toml --early build/whewellite_rtc/placed.def \
    -j "$third" --out build/signoff/ci-early > build/ci/early-release.log 2>&1 || { status=1; tail -20 build/ci/early-release.log; }
  wait "$second" || { status=1; tail -20 build/ci/early-1050.log; }
  wait "$third_job" || { status=1; tail -20 build/ci/early-compact.log; }
  for level in release 1050 compact; do
    tail -1 "build/ci/early-$level.log"
  done
  return $status
}
step early      early_checks
step equivalence make THREADS="$THREADS" equiv

# Own simulations of the release: refresh switch, four-state reset, scan
# shift, and their deliberately broken cases. The release's pixel mux lacks
# the fourth ECO's coupling, so its switch runs stand apart.
placed=build/whewellite_rtc/6_placed.v
step switch      bash -c "make switch-sim NETLIST= && make switch-sim NETLIST=$placed"
step simulations bash -c "make reset-sim NETLIST= && make reset-sim NETLIST=$placed && make scan-sim NETLIST=$placed \
                   && make switch-sim-bad && make reset-sim-bad && make scan-sim-bad NETLIST=$placed"

# The same runs on the RTL of ECO 4, with the pixel set replaced in resets,
# and the hand-over item seen to fail on the release RTL
step switch-eco4      bash -c "make build/whewellite_rtc_eco4/rtl/files.f && make ECO=eco4 switch-sim NETLIST="
step simulations-eco4 bash -c "make build/whewellite_rtc_eco4/rtl/files.f && make ECO=eco4 reset-sim NETLIST= \
                   && make ECO=eco4 switch-sim-inject && make ECO=eco4 switch-sim-inject-bad && make switch-sim-handover-bad"

echo "ci: $passed passed, $failed failed, $open open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
