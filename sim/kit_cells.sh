#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# kit_cells.sh  Run-time copy of the kit's cell models
# ----------------------------------------------------------------------------
# Usage: sim/kit_cells.sh [--timed] OUTPUT SOURCE...

set -euo pipefail

timed=0
if [ "$1" = "--timed" ]; then
  timed=1
  shift
fi
output=$1
shift
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=$(grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_[LRS]*\b' "$@" | sort -u | tr '\n' ' ')

# The kit models the regular-threshold cells alone. Every flavour that the
# sources name takes the model of its RVT twin under its own name.
{
  awk '/^primitive /,/^endprimitive/' "$kit"/asap7sc7p5t_INVBUF_RVT_TT_*.v
  awk -v cells="$cells" '
    BEGIN {
      count = split(cells, list, " ")
      for (entry = 1; entry <= count; entry++) {
        regular = list[entry]
        sub(/_ASAP7_75t_[LRS]*$/, "_ASAP7_75t_R", regular)
        flavours[regular] = flavours[regular] " " list[entry]
      }
    }
    /^module / && ($2 in flavours) && !($2 in found) {
      name = $2
      body = ""
      keep = 1
    }
    keep {
      body = body $0 "\n"
    }
    keep && /^endmodule/ {
      count = split(flavours[name], names, " ")
      for (entry = 1; entry <= count; entry++) {
        text = body
        gsub(name, names[entry], text)
        printf "%s", text
      }
      found[name] = 1
      keep = 0
    }
    END {
      for (regular in flavours) {
        if (!(regular in found)) {
          print "kit_cells: no model for" flavours[regular] > "/dev/stderr"
          missing = 1
        }
      }
      exit missing
    }
  ' "$kit"/asap7sc7p5t_*_RVT_TT_*.v
} > "$output"

# Annotated runs take every delay from the SDF
if [ "$timed" -eq 1 ]; then
  exit 0
fi

# Flop and latch outputs get 20 ps. With every other cell at zero delay, data
# launched at a clock edge would otherwise race that edge through a longer
# branch of the clock network.
sed -i -E 's/\bbuf \((QN?), (int_fwire_IQN?)\);/buf #0.02 (\1, \2);/' "$output"
