#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Build and run one unit testbench
# ----------------------------------------------------------------------------
set -euo pipefail

module=${1:?usage: run.sh MODULE}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
bench="$here/$module"
build=${BUILD_DIR:-$root/build/unit}/$module
jobs=${JOBS:-4}
mkdir -p "$build"

# Sources and runs of each bench
common=("$build/kit_cells.v" "$root/rtl/rtc_pkg.sv" "$root/rtl/rtc_clock_gate.sv" "$root/rtl/rtc_sync.sv")
case "$module" in
  rtc_clocks)
    sources=("$root/rtl/rtc_clock_mux.sv" "$root/rtl/rtc_glitchfree_mux.sv" "$root/rtl/rtc_clocks.sv")
    builds=("")
    runs=("+seed=1" "+seed=2")
    ;;
  rtc_sampler)
    sources=("$root/rtl/rtc_sampler.sv")
    builds=("-GBLOCK_PIXELS=8" "-GBLOCK_PIXELS=16" "-GBLOCK_PIXELS=32")
    runs=("+seed=1" "+seed=2")
    ;;
  rtc_state_window)
    sources=("$root/tb/models/fakeram_256x128.sv" "$root/rtl/rtc_sram_256x128.sv" "$root/rtl/rtc_state_window.sv")
    builds=("-GBLOCK_PIXELS=8" "-GBLOCK_PIXELS=16" "-GBLOCK_PIXELS=32")
    runs=("+seed=1" "+seed=2")
    ;;
  rtc_state_fetcher)
    sources=("$root/rtl/rtc_state_fetcher.sv")
    builds=("")
    runs=("+seed=1" "+seed=2" "+seed=3")
    ;;
  rtc_axi_master)
    sources=("$root/rtl/rtc_axi_master.sv")
    builds=("")
    runs=("+seed=1" "+seed=2" "+seed=3")
    ;;
  rtc_frame_control)
    sources=("$root/tb/models/fakeregfile_64x64.sv" "$root/rtl/rtc_sram_64x64.sv" "$root/rtl/rtc_async_fifo.sv"
             "$root/rtl/rtc_frame_control.sv")
    builds=("")
    runs=("+seed=1" "+seed=2")
    ;;
  rtc_ring_node)
    sources=("$root/rtl/rtc_ring_node.sv")
    builds=("")
    runs=("+seed=1" "+seed=2")
    ;;
  rtc_pixel_in)
    sources=("$root/rtl/rtc_pixel_in.sv")
    builds=("")
    runs=("+seed=1" "+seed=2")
    ;;
  rtc_pixel_out)
    sources=("$root/tb/models/fakeregfile_64x64.sv" "$root/rtl/rtc_sram_64x64.sv" "$root/rtl/rtc_async_fifo.sv"
             "$root/rtl/rtc_pixel_out.sv")
    builds=("")
    runs=("+seed=1 +delay=32" "+seed=2 +delay=33" "+seed=3 +delay=64" "+seed=4 +delay=127")
    ;;
  rtc_state_decoder)
    sources=("$root/rtl/rtc_state_decoder.sv")
    builds=("-GBLOCK_PIXELS=8" "-GBLOCK_PIXELS=16" "-GBLOCK_PIXELS=32")
    runs=("+seed=1" "+seed=2")
    ;;
  rtc_encoder)
    sources=("$root/rtl/rtc_encoder.sv" "$root/rtl/rtc_state_decoder.sv")
    builds=("-GBLOCK_PIXELS=8" "-GBLOCK_PIXELS=16" "-GBLOCK_PIXELS=32")
    runs=("+seed=1" "+seed=2")
    ;;
  rtc_state_blend)
    sources=("$root/rtl/rtc_state_blend.sv")
    builds=("")
    runs=("+seed=1" "+seed=2")
    ;;
  rtc_interpolator)
    sources=("$root/rtl/rtc_interpolator.sv")
    builds=("")
    runs=("+seed=1" "+seed=2")
    ;;
  rtc_tables)
    sources=("$root/tb/models/fakeram_256x128.sv" "$root/rtl/rtc_sram_256x128.sv" "$root/rtl/rtc_tables.sv")
    builds=("")
    runs=("+seed=1" "+seed=2")
    ;;
  *)
    echo "no bench for $module" >&2
    exit 2
    ;;
esac

# Kit cells that the sources name, taken at run time from the regular-threshold
# models and renamed to the threshold that the RTL asks for
kit="$FLOW_HOME/platforms/asap7/verilog/stdcell"
{
  awk '/^primitive / { keep = !($2 in seen); seen[$2] = 1 } keep { print } /^endprimitive/ { keep = 0 }' \
    "$kit"/asap7sc7p5t_SEQ_RVT_TT_*.v
  for cell in $(grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_[LRS]*\b' "${common[@]:1}" "${sources[@]}" | sort -u); do
    regular=${cell%_ASAP7_75t_*}_ASAP7_75t_R
    sed -n "/^module $regular\b/,/^endmodule/p" "$kit"/asap7sc7p5t_*_RVT_TT_*.v | sed "s/\b$regular\b/$cell/"
  done
} > "$build/kit_cells.v"

passed=0
failed=0
for parameter in "${builds[@]}"; do
  name=${parameter:-default}
  name=${name//[^0-9A-Za-z_]/_}
  obj="$build/obj_$name"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN \
      -j "$jobs" --build-jobs "$jobs" -Mdir "$obj" --top-module tb -o tb $parameter \
      "${common[@]}" "${sources[@]}" "$bench"/*.sv > "$build/build_$name.log" 2>&1; then
    tail -n 20 "$build/build_$name.log"
    failed=$((failed + 1))
    echo "FAIL build $module $parameter"
    continue
  fi
  for args in "${runs[@]}"; do
    log="$build/run_${name}_${args//[^0-9a-z_]/_}.log"
    # shellcheck disable=SC2086
    timeout 300 "$obj/tb" $args > "$log" 2>&1 || true
    if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      passed=$((passed + 1))
      echo "PASS $module $parameter $args"
    else
      failed=$((failed + 1))
      echo "FAIL $module $parameter $args"
      grep -m 5 "BENCH FAIL" "$log" || tail -n 5 "$log"
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
