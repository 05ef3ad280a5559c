#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# timer_compare.py  Flow's endpoint slacks against sign-off's
# ------------------------------------------------------------------------------

import argparse
import math
import re
import sys
from pathlib import Path

SIDES = {"max": "setup", "min": "hold"}
REPORTS = {"max": "setup.rpt", "min": "hold.rpt"}
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


class Faults:
    def __init__(self):
        self.messages = []

    def add(self, where, text):
        self.messages.append(f"{where}: {text}")


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def figure(value):
    return "-" if math.isnan(value) else f"{value:.1f}"


def keep_worst(table, side, pin, slack):
    ends = table[side]
    if pin not in ends or slack < ends[pin]:
        ends[pin] = slack


# ------------------------------------------------------------------------------
# Sign-off's tables and reports
# ------------------------------------------------------------------------------
# Only the slack, worst and end rows of sta.tsv are read. Slacks there are in
# ns and are turned into ps.
def read_signoff(folder, faults):
    table = {"max": {}, "min": {}, "worst": {}}
    path = folder / "sta.tsv"
    if not path.is_file():
        faults.add(path, "missing")
        return None
    ended = False
    with open(path) as lines:
        for number_of_line, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            where = f"{path}:{number_of_line}"
            try:
                if kind == "slack":
                    if len(fields) != 7 or fields[1] not in SIDES:
                        raise ValueError
                    keep_worst(table, fields[1], fields[5], number(fields[4]) * 1000)
                elif kind == "worst":
                    if len(fields) != 3 or fields[1] not in SIDES:
                        raise ValueError
                    table["worst"][fields[1]] = number(fields[2]) * 1000
                elif kind == "end":
                    ended = True
            except ValueError:
                faults.add(where, f"unparsed {kind} line: {line.strip()[:100]}")
    if not ended:
        faults.add(path, "no end row, the table is cut short")
    for side in SIDES:
        if side not in table["worst"]:
            faults.add(path, f"no worst {side} row")
        if not table[side]:
            faults.add(path, f"no {side} slack rows")

    # The reports' worst slack must agree with the table to their 4 digits
    for side, name in REPORTS.items():
        report = folder / name
        if not report.is_file():
            faults.add(report, "missing")
            continue
        slacks = []
        with open(report) as lines:
            for number_of_line, line in enumerate(lines, 1):
                if "slack" not in line:
                    continue
                match = SLACK_LINE.match(line)
                if not match:
                    faults.add(f"{report}:{number_of_line}", f"unparsed slack line: {line.strip()[:100]}")
                    continue
                slacks.append(float(match.group(1)) * 1000)
        if not slacks:
            faults.add(report, "no slack line")
        elif side in table["worst"] and abs(min(slacks) - table["worst"][side]) > 0.051:
            faults.add(report, f"worst slack {min(slacks):.1f} ps differs from sta.tsv's "
                       f"{table['worst'][side]:.1f} ps")
    return table


# ------------------------------------------------------------------------------
# Flow's tables
# ------------------------------------------------------------------------------
# Written by timer_compare.tcl: a table row, then worst, slack and count rows
# per side, then end. Slacks are in ps.
def read_flow(path, mode, corner, faults):
    table = {"max": {}, "min": {}, "worst": {}}
    if not path.is_file():
        faults.add(path, "missing")
        return None
    rows = {"max": 0, "min": 0}
    counts = {}
    ended = False
    with open(path) as lines:
        for number_of_line, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            where = f"{path}:{number_of_line}"
            try:
                if ended:
                    raise ValueError
                if number_of_line == 1:
                    if kind != "table" or len(fields) != 4 or fields[1:3] != [mode, corner]:
                        raise ValueError
                elif kind == "slack":
                    if len(fields) != 5 or fields[1] not in SIDES:
                        raise ValueError
                    keep_worst(table, fields[1], fields[4], number(fields[3]))
                    rows[fields[1]] += 1
                elif kind == "worst":
                    if len(fields) != 3 or fields[1] not in SIDES:
                        raise ValueError
                    table["worst"][fields[1]] = number(fields[2])
                elif kind == "count":
                    if len(fields) != 3 or fields[1] not in SIDES:
                        raise ValueError
                    counts[fields[1]] = int(fields[2])
                elif kind == "end" and len(fields) == 1:
                    ended = True
                else:
                    raise ValueError
            except ValueError:
                faults.add(where, f"unparsed line: {line.strip()[:100]}")
    if not ended:
        faults.add(path, "no end row, the table is cut short")
    for side in SIDES:
        if side not in table["worst"]:
            faults.add(path, f"no worst {side} row")
        if not table[side]:
            faults.add(path, f"no {side} slack rows")
        if counts.get(side) != rows[side]:
            faults.add(path, f"{rows[side]} {side} slack rows where the count row says {counts.get(side)}")
    return table


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def compare(flow, signoff, side, worst_count, margin, window):
    ends = sorted(signoff[side].items(), key=lambda item: item[1])[:worst_count]
    deltas = [flow[side][pin] - slack for pin, slack in ends if pin in flow[side]]
    below_flow = {pin for pin, slack in flow[side].items() if slack < margin}
    below_signoff = {pin for pin, slack in signoff[side].items() if slack < margin}
    failing_signoff = {pin for pin, slack in signoff[side].items() if slack < 0}
    near = [flow[side][pin] - slack for pin, slack in signoff[side].items() if slack < window and pin in flow[side]]
    return {
        "flow_wns": flow["worst"][side],
        "signoff_wns": signoff["worst"][side],
        "unmatched": len(ends) - len(deltas),
        "mean": sum(deltas) / len(deltas) if deltas else float("nan"),
        "pessimism": min(deltas) if deltas else float("nan"),
        "optimism": max(deltas) if deltas else float("nan"),
        "below_flow": len(below_flow),
        "below_signoff": len(below_signoff),
        "not_needed": len(below_flow - failing_signoff),
        "missed": len(below_signoff - below_flow),
        "near": len(near),
        "near_optimism": max(near) if near else float("nan"),
        "beyond_margin": sum(1 for delta in near if delta > margin),
    }


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's endpoint slacks with sign-off's.")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's timing folder")
    parser.add_argument("--flow", required=True, type=Path, help="folder of the flow's tables")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--worst", type=int, default=100)
    parser.add_argument("--window", type=float, default=50.0, help="ps of sign-off slack that count as near")
    parser.add_argument("--setup-margin", type=float, required=True)
    parser.add_argument("--hold-margin", type=float, required=True)
    arguments = parser.parse_args()

    faults = Faults()
    margins = {"max": arguments.setup_margin, "min": arguments.hold_margin}
    header = (f"{'mode':8} {'corner':6} {'check':5} {'setting':9} {'WNS':>7} {'sign-off':>8} "
              f"{'mean':>6} {'pess.':>6} {'opt.':>6} {'near':>6} {'opt.':>6} {'>marg.':>6} "
              f"{'<marg.':>6} {'so':>6} {'extra':>6} {'missed':>6}")
    print(f"Slack differences in ps, flow minus sign-off (negative is pessimistic): mean, worst "
          f"pessimism and worst optimism over sign-off's {arguments.worst} worst endpoints per check; "
          f"endpoints under {arguments.window:g} ps at sign-off, their worst optimism and how many "
          f"read optimistic by more than the margin; endpoints under the margin by the flow, by "
          f"sign-off, by the flow where sign-off meets, by sign-off alone. Margins: setup "
          f"{arguments.setup_margin:g} ps, hold {arguments.hold_margin:g} ps.")
    print(header)
    print("-" * len(header))
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            signoff = read_signoff(arguments.signoff / mode / corner, faults)
            flows = {}
            for setting in arguments.settings.split():
                path = arguments.flow / setting / f"{mode}_{corner}.tsv"
                flows[setting] = read_flow(path, mode, corner, faults)
            for side, check in SIDES.items():
                for setting, flow in flows.items():
                    if flow is None or signoff is None or not flow[side] or not signoff[side] \
                            or side not in flow["worst"] or side not in signoff["worst"]:
                        print(f"{mode:8} {corner:6} {check:5} {setting:9} {'no figures':>7}")
                        continue
                    result = compare(flow, signoff, side, arguments.worst, margins[side], arguments.window)
                    if result["unmatched"]:
                        faults.add(f"{setting}/{mode}_{corner}",
                                   f"{result['unmatched']} of sign-off's worst {check} endpoints not timed")
                    print(f"{mode:8} {corner:6} {check:5} {setting:9} {result['flow_wns']:7.1f} "
                          f"{result['signoff_wns']:8.1f} {result['mean']:6.1f} {result['pessimism']:6.1f} "
                          f"{result['optimism']:6.1f} {result['near']:6d} {figure(result['near_optimism']):>6} "
                          f"{result['beyond_margin']:6d} {result['below_flow']:6d} {result['below_signoff']:6d} "
                          f"{result['not_needed']:6d} {result['missed']:6d}")
    if faults.messages:
        for message in faults.messages:
            print(f"FAIL {message}")
        sys.exit(1)
    print("PASS every table and report read")


if __name__ == "__main__":
    main()
