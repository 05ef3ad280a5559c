#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# break_sdc.py  Hand-off SDC with the top's driver, load and gaps
# ------------------------------------------------------------------------------
"""Usage: break_sdc.py GOOD_SDC BAD_SDC

Adds a port driver and an output load, and drops the first output budget
and the first false path."""

import sys

good, bad = sys.argv[1:]
text = open(good).read().replace("\\\n", "")
out = []
dropped = set()
for line in text.splitlines():
    command = line.split(" ", 1)[0]
    if command in ("set_output_delay", "set_false_path") and command not in dropped:
        dropped.add(command)
        continue
    out.append(line)
out.append("set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} [get_ports {axi_arready}]")
out.append("set_load -pin_load 5.0000 [get_ports {axi_arvalid}]")
open(bad, "w").write("\n".join(out) + "\n")
