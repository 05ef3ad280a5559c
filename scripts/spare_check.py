#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_check.py  Spare cells of a final DEF against the spare plan
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")

REGISTER_MASTERS = ("DFF*", "SDF*", "ICG*")
FILL_MASTERS     = ("FILLER*", "DECAP*")
TAP_MASTERS      = ("TAPCELL*",)
HELD_HIGH_MASTER = "DFFASRHQNx1_*"
HELD_HIGH_PINS   = {"SETN", "RESETN"}
REACH_BINS       = [(0.0, 10.0), (10.0, 15.0), (15.0, 20.0), (20.0, 25.0)]

SPARE_NAME = re.compile(r"^spare_(.+)_(\d\d)$")


class InputError(Exception):
    def __init__(self, item, detail):
        super().__init__(detail)
        self.item = item


def any_match(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def glob_regex(patterns):
    return re.compile("|".join(f"(?:{fnmatch.translate(pattern)})" for pattern in patterns))


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def listed(names, limit=6):
    names = list(names)
    text = ", ".join(names[:limit])
    if len(names) > limit:
        text += f" and {len(names) - limit} more"
    return text


# ------------------------------------------------------------------------------
# Spare plan
# ------------------------------------------------------------------------------
def read_plan(path):
    limits = {}
    mix = defaultdict(list)
    clusters = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError("plan", f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        try:
            if words[0] in ("reach_um", "near_um") and len(words) == 2:
                limits[words[0]] = float(words[1])
            elif words[0] == "mix" and len(words) in (4, 5) and int(words[-1]) > 0:
                piece = words[2] if len(words) == 5 else ""
                mix[words[1]].append((piece, words[-2], int(words[-1])))
            elif words[0] == "cluster" and len(words) == 6 and words[3] == "at":
                clusters.append({"name": words[1], "kind": words[2], "anchor": "at",
                                 "point": (float(words[4]), float(words[5]))})
            elif words[0] == "cluster" and len(words) >= 5 and words[3] in ("pins", "cells"):
                clusters.append({"name": words[1], "kind": words[2], "anchor": words[3],
                                 "patterns": words[4:]})
            else:
                raise ValueError
        except ValueError:
            raise InputError("plan", f"{path} line {number} unparsed: {line.strip()}")

    for name in ("reach_um", "near_um"):
        if name not in limits:
            raise InputError("plan", f"{path} gives no {name}")
    if not clusters:
        raise InputError("plan", f"{path} gives no cluster")
    seen = set()
    for cluster in clusters:
        if cluster["name"] in seen:
            raise InputError("plan", f"cluster {cluster['name']} planned twice")
        seen.add(cluster["name"])
        if cluster["kind"] not in mix:
            raise InputError("plan", f"cluster {cluster['name']} is of kind {cluster['kind']}, which has no mix")

    # Instance numbers run through the pieces in their first order, each
    # piece in the order of its mix lines
    for cluster in clusters:
        pieces = defaultdict(list)
        for piece, master, count in mix[cluster["kind"]]:
            pieces[piece] += [master] * count
        cluster["numbered"] = [(master, piece) for piece, masters in pieces.items() for master in masters]
        cluster["plan"] = Counter(master for master, _ in cluster["numbered"])
    return limits, mix, clusters


# ------------------------------------------------------------------------------
# Cell pins
# ------------------------------------------------------------------------------
def cell_lefs():
    script = f"source {os.path.join(ROOT, 'flow', 'settings.tcl')}\nputs [join $cell_lefs \\n]\n"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise InputError("lef", f"cannot read cell_lefs from the flow settings: {error}")
    return result.stdout.split()


def read_pins(paths, masters):
    """{master: {pin: direction}} of the signal pins of the named masters."""
    pins = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise InputError("lef", f"cannot read {path}: {error.strerror}")
        macro = pin = None
        direction = use = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1] if words[1] in masters else None
                if macro:
                    pins[macro] = {}
            elif macro and words[0] == "PIN" and len(words) == 2:
                pin, direction, use = words[1], None, "SIGNAL"
            elif macro and pin and words[0] == "DIRECTION":
                direction = words[1]
            elif macro and pin and words[0] == "USE":
                use = words[1]
            elif macro and pin and words == ["END", pin]:
                if use not in ("POWER", "GROUND"):
                    pins[macro][pin] = direction
                pin = None
            elif macro and words == ["END", macro]:
                macro = None
        handle.close()
    missing = sorted(set(masters) - set(pins))
    if missing:
        raise InputError("lef", f"no LEF macro for {listed(missing)}")
    return pins


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
# Orientation as a map of a pin shape's corner around the pin's placed point
ORIENTS = {
    "N":  lambda x, y: (x, y),    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),   "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),   "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),    "FE": lambda x, y: (-y, -x),
}


def placement(words):
    """(x, y) of a PLACED, FIXED or COVER statement, or None."""
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1:index + 2] == ["("]:
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return None


def pin_centre(words):
    """Centre of the bounding box of every placed shape of one DEF pin."""
    corners = []
    shapes = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "PORT":
            shapes = []
        elif word in ("LAYER", "POLYGON"):
            shapes.append([])
        elif word == "(" and shapes:
            shapes[-1].append((int(words[index + 1]), int(words[index + 2])))
            index += 3
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            turn = ORIENTS[orient]
            points = [point for shape in shapes for point in shape] or [(0, 0)]
            corners += [(x + dx, y + dy) for dx, dy in (turn(px, py) for px, py in points)]
            shapes = []
            index += 5
        index += 1
    if not corners:
        return None
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_def(path, cell_anchors):
    design = {
        "dbu": None, "sections": set(), "placed": 0, "registers": [], "spares": {},
        "unreadable": [], "unplaced_registers": [], "pins": {}, "unplaced_pins": [],
        "anchor_cells": defaultdict(list), "spare_pins": defaultdict(list), "spare_nets": {},
    }
    anchor_regex = {name: glob_regex(patterns) for name, patterns in cell_anchors.items()}
    fill_regex = glob_regex(FILL_MASTERS + TAP_MASTERS)
    register_regex = glob_regex(REGISTER_MASTERS)

    try:
        handle = open(path)
    except OSError as error:
        raise InputError("def", f"cannot read {path}: {error.strerror}")

    section = None
    statement = []
    net = None
    header = False
    for number, line in enumerate(handle, 1):
        if section is None:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                section = words[0]
                statement = []
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["dbu"] = int(words[3])
            continue
        if line.startswith("END "):
            if line.split()[1:2] != [section]:
                raise InputError("def", f"{path} line {number}: {section} ends with {line.strip()}")
            design["sections"].add(section)
            section = None
            continue

        # Connections of each net, up to its first attribute
        if section == "NETS":
            text = line.lstrip()
            if text.startswith("- "):
                words = text.split()
                net = words[1]
                header = True
                words = words[2:]
            elif header:
                words = text.split()
            else:
                continue
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("+", ";"):
                    header = False
                    break
                if word != "(" or ")" not in words[index + 3:]:
                    raise InputError("def", f"{path} line {number} unparsed: {line.strip()}")
                inst, pin = words[index + 1], words[index + 2]
                index = words.index(")", index + 3) + 1
                if inst.startswith("spare_"):
                    design["spare_pins"][(inst, pin)].append(net)
                if net.startswith("spare_"):
                    design["spare_nets"].setdefault(net, []).append((inst, pin))
            continue

        # Components and pins, one statement each
        statement += line.split()
        if not statement or statement[-1] != ";":
            continue
        words, statement = statement, []
        if words[0] != "-" or len(words) < 3:
            raise InputError("def", f"{path} line {number} unparsed: {line.strip()}")
        name = words[1].replace("\\", "")

        if section == "PINS":
            try:
                centre = pin_centre(words)
            except (IndexError, KeyError, ValueError):
                raise InputError("def", f"{path} line {number}: pin {name} unparsed")
            if centre is None:
                design["unplaced_pins"].append(name)
            else:
                design["pins"][name] = centre
            continue

        master = words[2]
        try:
            place = placement(words)
        except (IndexError, ValueError):
            place = None
            if not name.startswith("spare_"):
                raise InputError("def", f"{path} line {number}: placement of {name} unparsed")
        if name.startswith("spare_"):
            if place is None:
                design["unreadable"].append(f"{name} (no placement)")
            design["spares"][name] = (master, place)
        if place is None:
            if register_regex.match(master):
                design["unplaced_registers"].append(name)
            continue
        if fill_regex.match(master):
            continue
        design["placed"] += 1
        if register_regex.match(master) and not name.startswith("spare_"):
            design["registers"].append((name, place[0], place[1]))
        for cluster, regex in anchor_regex.items():
            if regex.match(name):
                design["anchor_cells"][cluster].append(place[:2])
    handle.close()

    if section is not None:
        raise InputError("def", f"{path}: section {section} has no END")
    missing = [name for name in ("COMPONENTS", "PINS", "NETS") if name not in design["sections"]]
    if missing:
        raise InputError("def", f"{path}: no {' or '.join(missing)} section")
    if not design["dbu"]:
        raise InputError("def", f"{path}: no UNITS DISTANCE MICRONS")
    return design


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Spares named in the 'spares_used' section of an ECO's record, one a line
# below the section's header
def read_used(path):
    names = set()
    section = False
    with open(path) as record:
        for line in record:
            if not line.startswith(" "):
                section = line.split()[:1] == ["spares_used"]
                continue
            if section:
                names.add(line.strip())
    if not names:
        raise InputError("used", f"no spares_used section in {path}")
    return names


def check(arguments, output):
    verdicts = []

    def say(text=""):
        output.append(text)

    def verdict(item, ok, detail):
        verdicts.append(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")

    limits, mix, clusters = read_plan(arguments.plan)
    planned = {cluster["name"]: cluster for cluster in clusters}
    used = read_used(arguments.used) if arguments.used else set()
    cell_anchors = {c["name"]: c["patterns"] for c in clusters if c["anchor"] == "cells"}

    design = read_def(arguments.def_file, cell_anchors)
    dbu = design["dbu"]

    # Spares by cluster
    found = defaultdict(dict)
    for name, (master, place) in design["spares"].items():
        match = SPARE_NAME.match(name)
        if not match:
            design["unreadable"].append(f"{name} (no cluster and number)")
            continue
        found[match.group(1)][int(match.group(2))] = (name, master, place)
    masters = {master for master, _ in design["spares"].values()}
    masters |= {master for entries in mix.values() for _, master, _ in entries}
    pins = read_pins(arguments.lef or cell_lefs(), masters)

    # Anchors, in um
    anchors = {}
    anchor_faults = {}
    for cluster in clusters:
        name = cluster["name"]
        if cluster["anchor"] == "at":
            anchors[name] = cluster["point"]
            continue
        if cluster["anchor"] == "pins":
            points = [point for pin, point in design["pins"].items() if any_match(pin, cluster["patterns"])]
            stray = [pin for pin in design["unplaced_pins"] if any_match(pin, cluster["patterns"])]
            if stray:
                anchor_faults[name] = f"pins {listed(stray)} not placed"
                continue
        else:
            points = design["anchor_cells"].get(name, [])
        if not points:
            anchor_faults[name] = f"{cluster['anchor']} {' '.join(cluster['patterns'])} match nothing"
            continue
        anchors[name] = (sum(x for x, _ in points) / len(points) / dbu,
                         sum(y for _, y in points) / len(points) / dbu)

    # Centroids of the placed spares, in um
    centroids = {}
    for cluster, members in found.items():
        points = [place for _, _, place in members.values() if place]
        if points:
            centroids[cluster] = (sum(p[0] for p in points) / len(points) / dbu,
                                  sum(p[1] for p in points) / len(points) / dbu)

    # --------------------------------------------------------------------------
    # Clusters
    # --------------------------------------------------------------------------
    say(f"spare_check: plan {arguments.plan}, DEF {arguments.def_file}")
    say(f"reach_um {limits['reach_um']:.1f}, near_um {limits['near_um']:.1f}")
    say()
    say("Clusters, centroid of the spares' placed origins against the anchor (um)")
    say(f"{'cluster':<12} {'kind':<8} {'spares':>7} {'centroid_x':>10} {'centroid_y':>10} "
        f"{'anchor_x':>9} {'anchor_y':>9} {'distance':>8}")
    names = [cluster["name"] for cluster in clusters] + sorted(set(found) - set(planned))
    distances = {}
    for name in names:
        cluster = planned.get(name)
        kind = cluster["kind"] if cluster else "none"
        plan_total = sum(cluster["plan"].values()) if cluster else 0
        centroid = centroids.get(name)
        anchor = anchors.get(name)
        cx, cy = (f"{value:10.3f}" for value in centroid) if centroid else ("-".rjust(10),) * 2
        ax, ay = (f"{value:9.3f}" for value in anchor) if anchor else ("-".rjust(9),) * 2
        distance = "-".rjust(8)
        if centroid and anchor:
            distances[name] = math.dist(centroid, anchor)
            distance = f"{distances[name]:8.3f}"
        spares = f"{len(found.get(name, {}))}/{plan_total}"
        say(f"{name:<12} {kind:<8} {spares:>7} {cx} {cy} {ax} {ay} {distance}")

    # Counts by master
    all_masters = []
    for entries in mix.values():
        for _, master, _ in entries:
            if master not in all_masters:
                all_masters.append(master)
    all_masters += sorted(masters - set(all_masters))
    short = {master: master.split("_ASAP7")[0] for master in all_masters}
    if len(set(short.values())) < len(short):
        short = {master: master for master in all_masters}
    counts = {name: Counter(master for _, master, _ in found.get(name, {}).values()) for name in names}
    say()
    say("Spares found against the plan by master")
    widths = {master: max(len(short[master]), 5) for master in all_masters}
    say(f"{'cluster':<12} " + " ".join(f"{short[m]:>{widths[m]}}" for m in all_masters))
    for name in names:
        plan = planned[name]["plan"] if name in planned else Counter()
        cells = []
        for master in all_masters:
            have, want = counts[name][master], plan[master]
            cells.append(f"{have}/{want}" if have or want else "-")
        say(f"{name:<12} " + " ".join(f"{cell:>{widths[m]}}" for cell, m in zip(cells, all_masters)))

    total_found = Counter()
    total_plan = Counter()
    for name in names:
        total_found += counts[name]
        if name in planned:
            total_plan += planned[name]["plan"]
    say()
    say("Totals by master")
    say(f"{'master':<26} {'found':>6} {'plan':>6}")
    for master in all_masters:
        say(f"{master:<26} {total_found[master]:>6} {total_plan[master]:>6}")
    spare_count = sum(total_found.values())
    say(f"{'all':<26} {spare_count:>6} {sum(total_plan.values()):>6}")
    share = 100.0 * spare_count / design["placed"] if design["placed"] else 0.0
    say(f"spares {spare_count} of {design['placed']} placed cells other than fill and taps ({share:.2f} %)")

    # --------------------------------------------------------------------------
    # Register reach
    # --------------------------------------------------------------------------
    say()
    points = list(centroids.items())
    worst = None
    histogram = [0] * (len(REACH_BINS) + 1)
    beyond = 0
    for register, x, y in design["registers"]:
        x, y = x / dbu, y / dbu
        if not points:
            break
        distance, cluster = min((math.hypot(cx - x, cy - y), name) for name, (cx, cy) in points)
        bin_index = next((i for i, (_, high) in enumerate(REACH_BINS)
                          if distance < high or (i == len(REACH_BINS) - 1 and distance <= high)),
                         len(REACH_BINS))
        histogram[bin_index] += 1
        beyond += distance > limits["reach_um"]
        if worst is None or distance > worst[0]:
            worst = (distance, register, cluster)
    say(f"registers {len(design['registers'])} placed, {len(design['unplaced_registers'])} unplaced")
    if worst:
        say(f"largest distance {worst[0]:.3f} um from {worst[1]} to cluster {worst[2]}")
        say()
        say("Registers by distance to the nearest cluster centroid")
        say(f"{'distance_um':<12} {'registers':>9}")
        labels = [f"{low:g}-{high:g}" for low, high in REACH_BINS] + [f"over {REACH_BINS[-1][1]:g}"]
        for label, count in zip(labels, histogram):
            say(f"{label:<12} {count:>9}")
    else:
        say("largest distance not measured, no cluster centroid")

    # --------------------------------------------------------------------------
    # Connections
    # --------------------------------------------------------------------------
    tie_faults = []
    output_faults = []
    inputs_checked = outputs_checked = 0
    tie_members = defaultdict(set)
    pins_on_nets = defaultdict(set)
    for inst, pin in design["spare_pins"]:
        pins_on_nets[inst].add(pin)
    used_faults = []
    for cluster, members in sorted(found.items()):
        numbered = planned[cluster]["numbered"] if cluster in planned else []
        for number, (name, master, _) in sorted(members.items()):
            if number >= len(numbered):
                tie_faults.append(f"{name} has no piece in the plan")
                continue
            # A spare that a later ECO took drives a net and has left its tie net
            if name in used:
                outputs = [pin for pin, direction in pins[master].items() if direction == "OUTPUT"]
                if not any(design["spare_pins"].get((name, pin)) for pin in outputs):
                    used_faults.append(f"{name} is listed as used but drives no net")
                continue
            piece = numbered[number][1]
            stem = f"spare_{cluster}_{piece}" if piece else f"spare_{cluster}"
            tie_lo, tie_hi = f"{stem}_tie_lo", f"{stem}_tie_hi"
            directions = pins[master]
            for pin in sorted(pins_on_nets[name] - set(directions)):
                tie_faults.append(f"{name}/{pin} is no pin of {master}")
            for pin, direction in sorted(directions.items()):
                nets = design["spare_pins"].get((name, pin), [])
                if direction == "OUTPUT" and fnmatch.fnmatchcase(master, "TIELO*"):
                    want = tie_lo
                elif direction == "OUTPUT" and fnmatch.fnmatchcase(master, "TIEHI*"):
                    want = tie_hi
                elif direction == "OUTPUT":
                    outputs_checked += 1
                    if nets:
                        output_faults.append(f"{name}/{pin} on {' '.join(nets)}")
                    continue
                elif fnmatch.fnmatchcase(master, HELD_HIGH_MASTER) and pin in HELD_HIGH_PINS:
                    want = tie_hi
                else:
                    want = tie_lo
                if direction != "OUTPUT":
                    inputs_checked += 1
                tie_members[want].add((name, pin))
                if nets != [want]:
                    tie_faults.append(f"{name}/{pin} on {' '.join(nets) or 'no net'}, not {want}")

    # Each tie net holds its own tie cell and the inputs held by it, and nothing else
    for net, connections in sorted(design["spare_nets"].items()):
        strays = [f"{inst}/{pin}" for inst, pin in connections if (inst, pin) not in tie_members[net]]
        if strays:
            tie_faults.append(f"{net} also reaches {listed(strays, 3)}")
    for net in sorted(tie_members):
        if net not in design["spare_nets"]:
            tie_faults.append(f"{net} missing")

    unknown_used = sorted(used - {name for members in found.values() for name, _, _ in members.values()})
    used_faults += [f"{name} is listed as used but is no placed spare" for name in unknown_used]

    say()
    say(f"spares used by a later ECO {len(used)}: {listed(sorted(used), 12)}")
    say(f"spare inputs {inputs_checked} checked, tie faults {len(tie_faults)}")
    say(f"spare outputs {outputs_checked} checked, {len(output_faults)} on a net")
    for fault in tie_faults[:20]:
        say(f"  tie: {fault}")
    for fault in output_faults[:20]:
        say(f"  output: {fault}")

    # --------------------------------------------------------------------------
    # Verdicts
    # --------------------------------------------------------------------------
    missing = [name for name in planned if name not in found]
    unplanned = sorted(set(found) - set(planned))
    verdict("clusters", not missing and not unplanned,
            f"{len(planned)} planned, {len(planned) - len(missing)} found"
            + (f", missing {listed(missing)}" if missing else "")
            + (f", unplanned {listed(unplanned)}" if unplanned else ""))

    mix_faults = []
    for name, cluster in planned.items():
        deviations = [f"{m} {counts[name][m]}/{cluster['plan'][m]}" for m in all_masters
                      if counts[name][m] != cluster["plan"][m]]
        if name not in found:
            mix_faults.append(f"{name} 0/{len(cluster['numbered'])}")
        elif deviations:
            mix_faults.append(f"{name} {' '.join(deviations)}")
        for number, (instance, master, _) in sorted(found.get(name, {}).items()):
            numbered = cluster["numbered"]
            want = numbered[number][0] if number < len(numbered) else "none"
            if master != want:
                mix_faults.append(f"{instance} is {master}, the plan numbers {want}")
    verdict("mix", not mix_faults,
            f"{len(planned)} clusters as planned" if not mix_faults
            else f"{counted(len(mix_faults), 'fault')}: {listed(mix_faults, 4)}")

    near_faults = [f"{name} {distances[name]:.3f} um" for name in planned
                   if name in distances and distances[name] > limits["near_um"]]
    near_faults += [f"{name} {fault}" for name, fault in anchor_faults.items()]
    near_faults += [f"{name} has no placed spare" for name in planned
                    if name not in centroids and name not in anchor_faults]
    worst_near = max(distances.values(), default=None)
    verdict("near", not near_faults,
            (f"every centroid within {limits['near_um']:g} um, largest {worst_near:.3f} um"
             if not near_faults else f"{counted(len(near_faults), 'cluster')}: {listed(near_faults, 4)}"))

    if not design["registers"]:
        verdict("reach", False, "no placed register found")
    elif not points:
        verdict("reach", False, f"{len(design['registers'])} registers and no cluster centroid")
    else:
        ok = beyond == 0 and not design["unplaced_registers"]
        verdict("reach", ok, f"{beyond} of {len(design['registers'])} registers beyond "
                f"{limits['reach_um']:g} um, largest {worst[0]:.3f} um ({worst[1]})"
                + (f", {len(design['unplaced_registers'])} unplaced" if design["unplaced_registers"] else ""))

    if not found:
        verdict("ties", False, "no spare cell to check")
        verdict("outputs", False, "no spare cell to check")
    else:
        verdict("ties", not tie_faults, f"{inputs_checked} inputs checked"
                + (f", {counted(len(tie_faults), 'fault')}: {listed(tie_faults, 3)}" if tie_faults else ", all on their tie net"))
        verdict("outputs", not output_faults, f"{outputs_checked} outputs checked"
                + (f", {len(output_faults)} on a net: {listed(output_faults, 3)}" if output_faults else ", none on a net"))
    if arguments.used:
        verdict("used", not used_faults and bool(used),
                f"{len(used)} spares taken by the ECO ({listed(sorted(used), 4)})"
                + (f", {counted(len(used_faults), 'fault')}: {listed(used_faults, 3)}" if used_faults else "")
                if used else "the ECO record names no used spare")
    if design["unreadable"]:
        verdicts.append(f"FAIL def: spares unreadable: {listed(design['unreadable'])}")

    say()
    output.extend(verdicts)
    return not any(line.startswith("FAIL") for line in verdicts)


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a final DEF against the spare plan")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", nargs="+", help="cell LEFs, by default those of the flow settings")
    parser.add_argument("--used", help="record of a metal-only ECO whose 'spares_used' section names the spares it took")
    arguments = parser.parse_args()

    output = []
    try:
        ok = check(arguments, output)
    except InputError as error:
        output.append(f"FAIL {error.item}: {error}")
        ok = False
    text = "\n".join(output) + "\n"
    print(text, end="")
    try:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as report:
            report.write(text)
    except OSError as error:
        print(f"FAIL report: cannot write {arguments.report}: {error.strerror}")
        ok = False
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
