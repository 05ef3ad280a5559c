#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_mutant.sh  Expect the FIFO testbench to catch the early pointer
# ----------------------------------------------------------------------------
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/fifo}/mutant

# Patched copy of the sources
rm -rf "$build"
mkdir -p "$build/src"
cp -r "$root/rtl" "$root/tb" "$build/src/"
patch -s -d "$build/src" -p1 < "$here/dr3_pointer_at_request.patch"

if RTL_ROOT="$build/src" BUILD_DIR="$build" "$here/run.sh"; then
  echo "FAIL the testbench passed with the Gray pointers advanced at the request"
  exit 1
fi
echo "PASS the testbench caught the Gray pointers advanced at the request"
