#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Build the testbench with Verilator and run it
# ----------------------------------------------------------------------------
# Usage: tb/run.sh [test]     (all runs when no test is named)
# BUILD sets the build folder; DESIGN_FILES names another design file list.

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${BUILD:-$ROOT/build/tb}
DESIGN_FILES=${DESIGN_FILES:-$ROOT/rtl/files.f}
JOBS=4

RUNS=(
  "+test=workload"
  "+test=switch"
  "+test=resets"
  "+test=reset_sweep +seed=1"
  "+test=ring"
  "+test=axi_ready"
  "+test=axi_latency"
  "+test=warp"
  "+test=fifo"
  "+test=throughput"
  "+test=write_stall"
  "+test=disabled"
)

# Kit cells that the design instantiates, taken at run time from the platform's regular-threshold models and renamed
mkdir -p "$BUILD"
cd "$ROOT"
kit="$FLOW_HOME/platforms/asap7/verilog/stdcell"
sources=$(sed -e 's#//.*##' "$DESIGN_FILES" | awk 'NF' | sed "s#^#$(dirname "$DESIGN_FILES")/#")
{
  awk '/^primitive /,/^endprimitive/' "$kit"/asap7sc7p5t_SEQ_RVT_TT_*.v
  for cell in $(grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_[LRS]*\b' $sources | sort -u); do
    regular=${cell%_ASAP7_75t_*}_ASAP7_75t_R
    sed -n "/^module $regular\b/,/^endmodule/p" "$kit"/asap7sc7p5t_*_RVT_TT_*.v | sed "s/\b$regular\b/$cell/"
  done
} > "$BUILD/kit_cells.v"

# Build
verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --x-initial unique --x-assign unique \
  --top-module tb_whewellite --Mdir "$BUILD/obj" -o bench \
  --build-jobs "$JOBS" -O1 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "$BUILD/kit_cells.v" -F "$DESIGN_FILES" tb/models/*.sv -F tb/files.f \
  > "$BUILD/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 5 '%Error' "$BUILD/build.log"
  echo "build failed, see $BUILD/build.log"
  exit 1
fi

# Runs
status=0
for run in "${RUNS[@]}"; do
  name=${run#+test=}
  name=${name%% *}
  if [ $# -gt 0 ] && [ "$1" != "$name" ]; then
    continue
  fi
  log="$BUILD/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$BUILD/obj/bench" $run +period_ns=1 > "$log" 2>&1
  end=$(date +%s.%N)
  last=$(grep -v -e '^FIGURE ' -e '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  printf '%-12s %6.1f s  %s\n' "$name" "$(awk "BEGIN { print $end - $start }")" "$last"
  grep '^FIGURE ' "$log"
  if [ "$last" != "BENCH PASS" ]; then
    status=1
  fi
done
exit $status
