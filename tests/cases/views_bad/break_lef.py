#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# break_lef.py  Abstract with moved pins, open M3 and uncut M5
# ------------------------------------------------------------------------------
"""Usage: break_lef.py GOOD_LEF BAD_LEF"""

import re
import sys

good, bad = sys.argv[1:]
lines = open(good).read().splitlines()
size = None
pin = None
layer = None
in_obs = False
out = []
for line in lines:
    words = line.split()
    if words[:1] == ["SIZE"]:
        size = (words[1], words[3])
    elif words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["OBS"]:
        in_obs = True
    elif words[:1] == ["LAYER"]:
        layer = words[1]

    # One signal pin a track to the east
    if pin == "axi_araddr[0]" and words[:1] == ["RECT"]:
        x0, y0, x1, y1 = (float(value) for value in words[1:5])
        line = f"        RECT  {x0 + 0.096:.3f} {y0} {x1 + 0.096:.3f} {y1} ;"

    # The supply on M8 in place of M9
    if pin == "VDD" and words[:1] == ["LAYER"]:
        line = line.replace("M9", "M8")

    # No M3 obstruction, and M5 over the whole die with its pins
    if in_obs and words[:1] == ["RECT"] and layer in ("M3", "M5"):
        continue
    out.append(line)
    if in_obs and words[:1] == ["LAYER"] and layer == "M5":
        out.append(f"     RECT  0 0 {size[0]} {size[1]} ;")
    if words[:1] == ["END"] and pin and words[1:2] == [pin]:
        pin = None

open(bad, "w").write("\n".join(out) + "\n")
