#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Run one simulation harness and report its items
# ----------------------------------------------------------------------------
# Usage: sim/run.sh HARNESS OUTPUT_FOLDER DESIGN [PLUSARG...]
# DESIGN is an RTL file list (.f) or a gate-level netlist. SIM_RUN, SIM_TOP,
# SIM_DEFINE, SIM_FILELIST and SIM_GATES name the simulator, as sim/sim.mk
# sets them. An annotated run also sets SIM_CHECK_REPORT, SIM_CHECK_ROWS and
# SIM_SDF_COMPLETE. SIM_EXTRA_SOURCES adds files, such as a trace module.

set -uo pipefail

harness=$1
output=$2
design=$3
shift 3

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p "$output"
log=$output/$harness.log

if [ ! -f "$design" ]; then
  echo "FAIL $harness: no design $design"
  echo "$harness: 0 passed, 1 failed"
  exit 1
fi

# Design sources and the kit cells that they name
if [[ $design == *.f ]]; then
  folder=$(dirname "$design")
  sources=$(sed -e 's#//.*##' "$design" | awk 'NF' | sed "s#^#$folder/#")
  design_options=("$SIM_FILELIST" "$design")
  level="RTL $design"
else
  sources=$design
  design_options=($SIM_GATES "${SIM_DEFINE}GATE_LEVEL" "$design")
  level="netlist $design"
fi
# An annotated run keeps the cells' specify blocks and its own check report
report=${SIM_CHECK_REPORT:-}
kit_options=()
if [ -n "$report" ]; then
  kit_options=(--timed)
  rm -f "$report"
fi

# shellcheck disable=SC2086
if ! sim/kit_cells.sh "${kit_options[@]}" "$output/kit_cells.v" $sources; then
  echo "FAIL $harness: the kit's cell models could not be copied"
  echo "$harness: 0 passed, 1 failed"
  exit 1
fi

drivers=(tb/tb_pkg.sv tb/tb_clock.sv tb/tb_ring_master.sv tb/tb_axi_memory.sv tb/tb_video.sv)

# Run
start=$(date +%s.%N)
# shellcheck disable=SC2086
$SIM_RUN "$output/kit_cells.v" "${design_options[@]}" tb/models/*.sv "${drivers[@]}" ${SIM_EXTRA_SOURCES:-} "sim/$harness.sv" \
  $SIM_TOP "$harness" "$@" > "$log" 2>&1
status=$?
end=$(date +%s.%N)

# Items
grep -E '^(PASS|FAIL) ' "$log"
passed=$(grep -c '^PASS ' "$log")
failed=$(grep -c '^FAIL ' "$log")

# Annotation and timing checks
if [ -n "$report" ]; then
  if grep -qE "$SIM_SDF_COMPLETE" "$log"; then
    echo "PASS annotation: every cell of the SDF found and every row applied"
    passed=$((passed + 1))
  else
    echo "FAIL annotation: the SDF did not apply in full, see $log"
    failed=$((failed + 1))
  fi
  if [ ! -f "$report" ]; then
    echo "FAIL timing_checks: no report $report"
    failed=$((failed + 1))
  else
    # shellcheck disable=SC2086
    violations=$($SIM_CHECK_ROWS "$report" | grep -c .)
    if [ "$violations" -eq 0 ]; then
      echo "PASS timing_checks: no violation"
      passed=$((passed + 1))
    else
      echo "FAIL timing_checks: $violations violations, see $report"
      # shellcheck disable=SC2086
      $SIM_CHECK_ROWS "$report" | head -5 | sed 's/^/  /'
      failed=$((failed + 1))
    fi
  fi
fi
if ! grep -q "^END $harness" "$log"; then
  echo "FAIL $harness: the simulation ended early (exit $status), see $log"
  grep -m 5 -iE 'error' "$log"
  failed=$((failed + 1))
elif [ "$status" -ne 0 ]; then
  echo "FAIL $harness: the simulator exited with $status, see $log"
  failed=$((failed + 1))
fi
printf '%s on %s: %.1f s, log %s\n' "$harness" "$level" "$(awk "BEGIN { print $end - $start }")" "$log"
echo "$harness: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
