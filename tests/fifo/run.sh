#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Build and run the FIFO testbench
# ----------------------------------------------------------------------------
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=${RTL_ROOT:-$(cd "$here/../.." && pwd)}
build=${BUILD_DIR:-$root/build/fifo}
mkdir -p "$build"

# Clock gate cell, taken from the kit at run time and renamed to its LVT twin
kit=$(ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)
{
  awk '/^primitive altos_latch \(/ { keep = 1 } keep { print } /^endprimitive/ && keep { exit }' "$kit"
  sed -n '/^module ICGx1_ASAP7_75t_R\b/,/^endmodule/p' "$kit" | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/'
} > "$build/kit_cells.v"

# Registers and memories start from random values, as in silicon
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN \
  --x-assign unique --x-initial unique -j 4 --build-jobs 4 \
  -Mdir "$build/obj" --top-module fifo_tb -o fifo_tb \
  "$build/kit_cells.v" \
  "$root/tb/models/fakeregfile_64x64.sv" \
  "$root/rtl/rtc_clock_gate.sv" \
  "$root/rtl/rtc_sync.sv" \
  "$root/rtl/rtc_sram_64x64.sv" \
  "$root/rtl/rtc_async_fifo.sv" \
  "$here/fifo_tb.sv" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

# Pixel against core, in both directions, at both refresh rates
runs=(
  "+write_ps=3367 +read_ps=1000 +seed=1 +verilator+seed+1"
  "+write_ps=4489 +read_ps=1000 +seed=2 +verilator+seed+2"
  "+write_ps=1000 +read_ps=3367 +seed=3 +verilator+seed+3"
  "+write_ps=1000 +read_ps=4489 +seed=4 +verilator+seed+4"
)

passed=0
failed=0
for args in "${runs[@]}"; do
  log="$build/run_${args%% +verilator*}.log"
  log=${log// /_}
  # shellcheck disable=SC2086
  "$build/obj/fifo_tb" $args +verilator+rand+reset+2 > "$log" 2>&1 || true
  if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "PASS $args"
  else
    failed=$((failed + 1))
    echo "FAIL $args"
    grep -m 5 "BENCH FAIL" "$log" || tail -n 5 "$log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
