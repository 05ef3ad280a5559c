#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# sdf_without_checks.sh  SDF copy without the listed instances' checks
# ----------------------------------------------------------------------------
# Usage: sim/sdf_without_checks.sh SDF INSTANCE_LIST OUTPUT [CONSTANT_PORTS]

set -euo pipefail

sdf=$1
list=$2
output=$3
constants=${4:-/dev/null}

# The checks of an instance that the SDF leaves out keep the cell model's
# zero limits, so they never trip
awk -v list="$list" -v constants="$constants" '
  BEGIN {
    while ((getline name < list) > 0) {
      if (name != "") {
        wanted[name] = 1
        count++
      }
    }
    while ((getline name < constants) > 0) {
      if (name != "") {
        constant[name] = 1
      }
    }
  }

  # Wires into outputs that never switch
  /^ *\(INTERCONNECT / {
    port = $3
    gsub(/\\/, "", port)
    if (port in constant) {
      dropped++
      next
    }
  }
  /^  \(INSTANCE / {
    instance = substr($0, 13, length($0) - 13)
    gsub(/\\/, "", instance)
  }
  /^  \(TIMINGCHECK$/ && (instance in wanted) {
    skipping = 1
    removed[instance] = 1
    next
  }
  skipping {
    if ($0 == "  )") skipping = 0
    next
  }
  { print }
  END {
    for (name in wanted) {
      if (!(name in removed)) {
        print "sdf_without_checks: no checks of " name " in the SDF" > "/dev/stderr"
        missing = 1
      }
    }
    if (count == 0) {
      print "sdf_without_checks: the list " list " is empty" > "/dev/stderr"
      missing = 1
    }
    exit missing
  }
' "$sdf" > "$output.partial"
mv "$output.partial" "$output"
echo "$(basename "$output"): checks of $(grep -c . "$list") synchronizer registers left out, list $list"
if [ "$constants" != /dev/null ]; then
  echo "$(basename "$output"): wires into $(grep -c . "$constants") constant outputs left out, list $constants"
fi
