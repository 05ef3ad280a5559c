#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  Checks run on every landing
# ----------------------------------------------------------------------------
# Each step prints PASS, FAIL or OPEN. A failing step whose name stands as a
# key in signoff/pending is a listed miss (OPEN); any other failure fails CI.

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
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
                  -j "$THREADS" --out build/signoff/ci-function

# Function of the RTL with the first two ECO patches applied
step function-eco2 bash -c "make build/whewellite_rtc_eco2/rtl/files.f && \
                  signoff run signoff/whewellite_rtc_eco2.toml --only lock,design,bench,coverage,mutants \
                  -j $THREADS --out build/signoff/ci-function-eco2"

# Function of the RTL with the macro clock gates of the third ECO
step function-eco3 bash -c "make build/whewellite_rtc_eco3/rtl/files.f && \
                  signoff run signoff/whewellite_rtc_eco3.toml --only lock,design,bench,coverage,mutants \
                  -j $THREADS --out build/signoff/ci-function-eco3"

# Flow through placement with its checks, the early sign-off, equivalence
step flow       make THREADS="$THREADS" ci-flow
step early      signoff run signoff/whewellite_rtc.toml --early build/whewellite_rtc/placed.def \
                  -j "$THREADS" --out build/signoff/ci-early
step equivalence make THREADS="$THREADS" equiv

# Own simulations: refresh switch, four-state reset, scan shift, and their
# deliberately broken cases
step simulations make THREADS="$THREADS" sim-checks

echo "ci: $passed passed, $failed failed, $open open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
