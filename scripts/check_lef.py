#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_lef.py  Block abstract held to the final DEF
# ------------------------------------------------------------------------------
"""Usage: check_lef.py LEF DEF

Prints one PASS or FAIL line per item and exits 1 if any item fails."""

import os
import re
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
COVERED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

failures = 0


def verdict(ok, item, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item} {detail}")
    if not ok:
        failures += 1


def settings(*names):
    script = f"source {os.path.join(ROOT, 'flow', 'settings.tcl')}\n" + "".join(f"puts [set {name}]\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return result.stdout.splitlines()


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_spacing(path):
    """{layer: (plain spacing, parallel run lengths, [(width, spacings)])} in um."""
    rules = {}
    layer = None
    table = None
    for line in open(path):
        words = line.split("#")[0].split()
        if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
            layer = words[1]
            rules[layer] = [0.0, [], []]
        elif layer and words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
        elif layer and len(words) == 3 and words[0] == "SPACING" and words[2] == ";":
            rules[layer][0] = max(rules[layer][0], float(words[1]))
        elif layer and words[:1] == ["PARALLELRUNLENGTH"]:
            rules[layer][1] = [float(value) for value in words[1:]]
            table = rules[layer][2]
        elif layer and table is not None and words[:1] == ["WIDTH"]:
            values = [float(value) for value in words[1:] if value != ";"]
            table.append((values[0], values[1:]))
            if ";" in words:
                table = None
    return rules


def spacing_for(rule, width, length):
    """Spacing for a wire of this width running this length alongside, as the LEF's table gives it."""
    plain, lengths, table = rule
    space = plain
    for row_width, spacings in table:
        if width > row_width:
            column = max([index for index, value in enumerate(lengths) if length > value] or [0])
            space = max(plain, spacings[column])
    return space


def read_lef(path, dbu):
    """Size, pins {name: {dir, use, shapes}} and obstructions {layer: [rect]}, in DEF units."""
    def units(value):
        return round(float(value) * dbu)

    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            size = (units(words[1]), units(words[3]))
        elif words[0] == "PIN":
            pin = {"dir": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) == 1:
            in_obs = False
            layer = None
        elif words[0] == "END" and pin is not None and words[1:2] and words[1] in pins:
            pin = None
            layer = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["dir"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obs:
                obstructions.setdefault(layer, [])
        elif words[0] == "RECT":
            if layer is None:
                sys.exit(f"{path}:{number}: RECT without a layer")
            rect = tuple(units(value) for value in words[1:5])
            if in_obs:
                obstructions[layer].append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
            else:
                sys.exit(f"{path}:{number}: RECT outside a pin or the obstructions")
        elif words[0] in ("POLYGON", "VIA"):
            sys.exit(f"{path}:{number}: {words[0]} is not read by this check")
    return size, pins, obstructions


ORIENT = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


def read_def(path):
    """DEF units, die origin and size, and pins, from the header and PINS section."""
    dbu = die = None
    pins = {}
    text = ""
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("PINS"):
                for line in source:
                    if line.startswith("END PINS"):
                        break
                    text += line
                break
    if dbu is None or die is None or not text:
        sys.exit(f"{path}: no units, die area or PINS section")
    for entry in text.split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit(f"{path}: unparsed pin entry '{' '.join(words[:6])}'")
        pin = {"dir": None, "use": "SIGNAL", "shapes": []}
        pins[words[1]] = pin
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["dir"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                start = words.index("(", index)
                numbers = [int(value) for value in words[start:start + 8] if value not in "()"]
                pending.append((words[index + 1], tuple(numbers)))
                index = start + 8
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if orient not in ORIENT:
                    sys.exit(f"{path}: pin {words[1]} has orientation {orient}")
                for layer, (x0, y0, x1, y1) in pending:
                    corners = [ORIENT[orient](px, py) for px, py in ((x0, y0), (x1, y1))]
                    xs = sorted(cx + x - die[0] for cx, _ in corners)
                    ys = sorted(cy + y - die[1] for _, cy in corners)
                    pin["shapes"].append((layer, (xs[0], ys[0], xs[1], ys[1])))
                pending = []
                index += 6
                continue
            elif word in ("POLYGON", "VIA"):
                sys.exit(f"{path}: pin {words[1]} has a {word}, which this check does not read")
            index += 1
        if pending:
            sys.exit(f"{path}: pin {words[1]} has shapes without a placement")
    return dbu, (die[2] - die[0], die[3] - die[1]), pins


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def grow(rect, by):
    return (rect[0] - by, rect[1] - by, rect[2] + by, rect[3] + by)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def uncovered(area, rects):
    """Area of the box not covered by the rectangles, and one spot in it."""
    x0, y0, x1, y1 = area
    edges = sorted({y0, y1} | {value for rect in rects for value in (rect[1], rect[3]) if y0 < value < y1})
    total = 0
    spot = None
    for low, high in zip(edges, edges[1:]):
        spans = sorted((max(rect[0], x0), min(rect[2], x1)) for rect in rects
                       if rect[1] <= low and rect[3] >= high and rect[2] > x0 and rect[0] < x1)
        x = x0
        for start, end in spans + [(x1, x1)]:
            if start > x:
                total += (start - x) * (high - low)
                spot = spot or (x, low)
            x = max(x, end)
    return total, spot


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lef_path, def_path = sys.argv[1:]
    tech_lef, supply_layers = settings("tech_lef", "grid_pin_layers")
    supply_layers = supply_layers.split()
    spacing = read_spacing(tech_lef)
    dbu, die, def_pins = read_def(def_path)
    size, lef_pins, obstructions = read_lef(lef_path, dbu)

    def um(value):
        return f"{value / dbu:.3f}"

    verdict(size == die, "size", f"LEF {um(size[0])} x {um(size[1])}, DEF {um(die[0])} x {um(die[1])} um"
            if size else "LEF has no SIZE")

    # Pin names, direction and use
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    verdict(not missing and not extra, "pins", f"{len(def_pins)} in the DEF, {len(missing)} missing from the LEF "
            f"{missing[:3]}, {len(extra)} only in the LEF {extra[:3]}")
    common = sorted(set(def_pins) & set(lef_pins))
    kinds = [name for name in common
             if (def_pins[name]["dir"], def_pins[name]["use"]) != (lef_pins[name]["dir"], lef_pins[name]["use"])]
    verdict(not kinds, "direction", f"{len(kinds)} pins differ in direction or use {kinds[:3]}")

    # Shapes: layer and rectangle of every port
    moved = [name for name in common if sorted(def_pins[name]["shapes"]) != sorted(lef_pins[name]["shapes"])]
    detail = ""
    if moved:
        name = moved[0]
        detail = f", first {name}: DEF {sorted(def_pins[name]['shapes'])[:2]}, LEF {sorted(lef_pins[name]['shapes'])[:2]}"
    verdict(not moved, "shapes", f"{len(common) - len(moved)} of {len(common)} pins match in layer and position{detail}")

    # Supply pins on the layer that the top connects
    supplies = [name for name in common if lef_pins[name]["use"] in ("POWER", "GROUND")]
    wrong = [name for name in supplies
             if not lef_pins[name]["shapes"] or {layer for layer, _ in lef_pins[name]["shapes"]} - set(supply_layers)]
    verdict(supplies and not wrong, "supply", f"{len(supplies)} supply pins {supplies}, "
            f"{len(wrong)} with shapes off {'/'.join(supply_layers)} {wrong}")

    # Obstructions: pins cut out at the layer's spacing, the rest covered
    pin_shapes = {}
    for name in lef_pins:
        for layer, rect in lef_pins[name]["shapes"]:
            pin_shapes.setdefault(layer, []).append((name, rect))
    die_box = (0, 0) + die
    def cutout(layer, shape):
        width = min(shape[2] - shape[0], shape[3] - shape[1]) / dbu
        length = max(shape[2] - shape[0], shape[3] - shape[1]) / dbu
        return grow(shape, round(spacing_for(spacing[layer], width, length) * dbu))

    for layer in sorted(set(obstructions) | set(pin_shapes) | set(COVERED_LAYERS)):
        rects = obstructions.get(layer, [])
        cutouts = [(name, cutout(layer, shape)) for name, shape in pin_shapes.get(layer, [])]
        if layer in pin_shapes:
            touched = sorted({name for name, box in cutouts for rect in rects if overlaps(rect, box)})
            verdict(not touched, f"cutout/{layer}", f"{len(touched)} of {len(cutouts)} pin shapes within "
                    f"their spacing of an obstruction {touched[:3]}")
        if layer in COVERED_LAYERS:
            cutouts = [box for _, box in cutouts]
            area, spot = uncovered(die_box, rects + cutouts)
            where = f" (first at {um(spot[0])}, {um(spot[1])})" if spot else ""
            verdict(area == 0, f"cover/{layer}", f"{len(rects)} obstructions, {area / dbu / dbu:.4f} um2 "
                    f"open outside the pin cut-outs{where}")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
