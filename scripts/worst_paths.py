#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# worst_paths.py  Worst path per group of a sign-off run
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import textwrap
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODES = ["func120", "func90", "shift"]
CHECKS = [("setup", "max", "SS", "setup.rpt"), ("hold", "min", "FF", "hold.rpt")]
TOLERANCE_PS = 1.0

# Groups in the order in which a path is assigned to them
GROUPS = [
    ("reset", "Reset bounds (rst_*_n)"),
    ("crossing", "Crossing bounds between clocks"),
    ("gating", "Clock gating checks (ICG enable)"),
    ("axi_in", "AXI inputs"),
    ("axi_out", "AXI outputs"),
    ("pixel_in", "Pixel in"),
    ("pixel_out", "Pixel out"),
    ("ring_sync", "Ring and frame sync ports"),
    ("scan", "Scan ports"),
    ("macro_read", "Macro read (SRAM output)"),
    ("macro_write", "Macro write (SRAM input)"),
    ("reg_core", "Register to register, core"),
    ("reg_pixel", "Register to register, pixel"),
    ("reg_ring", "Register to register, ring"),
]
GROUP_TITLES = dict(GROUPS)

# Groups that the constraints leave without paths, by mode and check
NOT_TIMED = {
    ("crossing", "hold"): "hold is a false path between the functional clocks, and shift has one clock",
    ("reset", "hold"): "hold is a false path from the reset inputs, which shift holds released",
    ("crossing", "setup", "shift"): "shift runs on scan_clk alone",
    ("reset", "setup", "shift"): "the resets are held released by case analysis",
}

# Known risks of the requirements, timed at SS in the refresh modes
RISK_MODES = ["func120", "func90"]
RISKS = [
    ("ar_ready", "ARREADY (AR slice enables)", "port:axi_arready", "-"),
    ("aw_ready", "AWREADY (AW slice enables)", "port:axi_awready", "-"),
    ("w_ready", "WREADY (W slice enables)", "port:axi_wready", "-"),
    ("tables", "Table words into the interpolator", "cells:u_tables.*", "cells:u_interp.*"),
    ("window", "Window reads into the decoder", "cells:u_window.*", "cells:u_decoder.*"),
    ("encoder", "Encoder reconstruct loop", "cells:u_encoder.*", "cells:u_encoder.rebuilt_q*"),
]

DOMAINS = {"core_clk": "core", "pix_120": "pixel", "pix_90": "pixel", "ring_clk": "ring"}
MACRO_MASTERS = ("fakeram_", "fakeregfile_")

# Record kinds of the sign-off's timing table
TSV_KINDS = {
    "call", "cell", "cell_arc", "clock", "derived", "diode", "end", "included", "loaded",
    "macro_pin", "nearest", "no_view", "origin", "pad", "pin_latency", "port", "reference",
    "register", "sdc", "sink", "slack", "unannotated", "warning", "width", "worst",
}


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Sign-off timing table
# ------------------------------------------------------------------------------
def read_table(path):
    if not path.is_file():
        raise Failure(f"missing report {path}")
    table = {"slack": [], "sink": {}, "master": {}, "worst": {}}
    ended = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            where = f"{path}:{number}"
            if ended:
                raise Failure(f"{where}: line after the end record")
            if kind not in TSV_KINDS:
                raise Failure(f"{where}: unparsed line: {line.strip()[:80]}")
            try:
                if kind == "slack":
                    side, role, is_port, slack, end, start = fields[1:]
                    if side not in ("max", "min") or is_port not in ("0", "1"):
                        raise ValueError
                    table["slack"].append((side, role, float(slack) * 1000, end, start))
                elif kind == "sink":
                    clock, pin, latency = fields[1:]
                    float(latency)
                    table["sink"][instance_of(pin)] = clock
                elif kind == "cell":
                    if len(fields) < 4:
                        raise ValueError
                    float(fields[2])
                    for instance in fields[3:]:
                        table["master"][instance] = fields[1]
                elif kind == "worst":
                    side, slack = fields[1:]
                    table["worst"][side] = float(slack) * 1000
                elif kind == "end":
                    if len(fields) != 1:
                        raise ValueError
                    ended = True
            except ValueError:
                raise Failure(f"{where}: unparsed line: {line.strip()[:80]}")
    if not ended:
        raise Failure(f"{path}: no end record, the table is cut short")
    return table


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


# ------------------------------------------------------------------------------
# Sign-off path report
# ------------------------------------------------------------------------------
NUMBER = r"-?\d+(?:\.\d+)?"
REPORT_LINES = [
    ("blank", r"\s*"),
    ("warning", r"\[WARNING [A-Z]+-\d+\] .*"),
    ("start", r"Startpoint: (\S+)(?: \(.*\))?"),
    ("end", r"Endpoint: (\S+)(?: \(.*\))?"),
    ("note", r"\s+\(.*\)"),
    ("group", r"Path Group: \S.*"),
    ("type", r"Path Type: (max|min)"),
    ("header", r"Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description"),
    ("rule", r"-+"),
    ("stage", rf"\s*(?:{NUMBER}\s+)+[\^v] \S+ \(\S+\)"),
    ("event", rf"\s*(?:{NUMBER}\s+){{1,2}}(?:[\^v] )?"
              r"(?:data (?:arrival|required) time|clock \S+ \((?:rise|fall) edge\)|clock source latency"
              r"|clock network delay \(\w+\)|clock uncertainty|clock reconvergence pessimism"
              r"|library (?:setup|hold|recovery|removal) time|(?:input|output) external delay"
              r"|max_delay|min_delay|clock gating (?:setup|hold) time|time borrowed from endpoint)"),
    ("slack", rf"\s*({NUMBER})\s+slack \((?:MET|VIOLATED)\)"),
    ("none", r"No paths found\."),
]
REPORT_PATTERNS = [(kind, re.compile(pattern + r"$")) for kind, pattern in REPORT_LINES]


def read_report(path, side):
    if not path.is_file():
        raise Failure(f"missing report {path}")
    paths = []
    current = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            for kind, pattern in REPORT_PATTERNS:
                match = pattern.match(line)
                if match:
                    break
            else:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            if kind == "start":
                current = {"start": match.group(1)}
            elif kind == "end":
                current["end"] = match.group(1)
            elif kind == "type" and match.group(1) != side:
                raise Failure(f"{path}:{number}: path type {match.group(1)} in a {side} report")
            elif kind == "slack":
                if "end" not in current:
                    raise Failure(f"{path}:{number}: slack without a path")
                current["slack"] = float(match.group(1)) * 1000
                paths.append(current)
                current = {}
    if not paths:
        raise Failure(f"{path}: no path in the report")
    return paths


# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
def group_of(end, start, table, domains):
    start_instance = instance_of(start)
    end_instance = instance_of(end)
    start_master = table["master"].get(start_instance, "")
    end_master = table["master"].get(end_instance, "")

    if start_instance is None and start.startswith("rst_"):
        return "reset"
    start_clock = table["sink"].get(start_instance)
    end_clock = table["sink"].get(end_instance)
    if start_clock and end_clock and start_clock != end_clock:
        return "crossing"
    if end_master.startswith("ICG") and end.endswith("/ENA"):
        return "gating"

    port = start if start_instance is None else end if end_instance is None else None
    if port is not None:
        outward = end_instance is None
        if port.startswith("axi_"):
            return "axi_out" if outward else "axi_in"
        if port.startswith("pixin_"):
            return "pixel_in"
        if port.startswith("pixout_"):
            return "pixel_out"
        if port.startswith(("ring_", "fs_")):
            return "ring_sync"
        if port.startswith("scan_"):
            return "scan"
        raise Failure(f"no group for the port {port}")

    if start_master.startswith(MACRO_MASTERS):
        return "macro_read"
    if end_master.startswith(MACRO_MASTERS):
        return "macro_write"
    domain = domains.get(end_instance)
    if domain is None:
        raise Failure(f"no clock domain for the endpoint {end}")
    return "reg_" + domain


def expected(group, check, mode):
    return NOT_TIMED.get((group, check, mode)) or NOT_TIMED.get((group, check))


# ------------------------------------------------------------------------------
# Re-timing
# ------------------------------------------------------------------------------
def through_spec(start):
    instance = instance_of(start)
    if instance is None:
        return f"port:{start}", "-"
    return f"cells:{instance}", f"pin:{start}"


def start_key(start):
    return instance_of(start) or start


def to_spec(end):
    return f"pin:{end}" if instance_of(end) else f"port:{end}"


def run_timer(timer, signoff, mode, corner, requests, work):
    label = f"{mode}_{corner}"
    request_file = work / f"{label}.requests"
    result_file = work / f"{label}.paths"
    log_file = work / f"{label}.log"
    request_file.write_text("".join("\t".join(request) + "\n" for request in requests))
    result_file.unlink(missing_ok=True)
    environment = dict(os.environ, PATHS_SIGNOFF=str(signoff), PATHS_MODE=mode,
                       PATHS_CORNER=corner, PATHS_REQUESTS=str(request_file),
                       PATHS_RESULT=str(result_file))
    print(f"timing {mode} at {corner}: {len(requests)} paths", flush=True)
    with open(log_file, "w") as log:
        status = subprocess.run(timer.split() + ["scripts/worst_paths.tcl"], env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not result_file.is_file():
        raise Failure(f"timer session {label} failed (exit {status}), see {log_file}")
    return read_result(result_file)


def read_result(path):
    paths = {}
    ended = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if ended:
                raise Failure(f"{where}: line after the end record")
            try:
                if fields[0] == "path" and len(fields) == 7:
                    label, slack, start, end, start_clock, end_clock = fields[1:]
                    paths[label] = {"slack": float(slack), "start": start, "end": end,
                                    "clocks": (start_clock, end_clock), "points": []}
                elif fields[0] == "point" and len(fields) == 4:
                    paths[fields[1]]["points"].append((fields[2], float(fields[3])))
                elif fields[0] == "none" and len(fields) == 2:
                    paths[fields[1]] = None
                elif fields == ["end"]:
                    ended = True
                else:
                    raise ValueError
            except (ValueError, KeyError):
                raise Failure(f"{where}: unparsed line: {line.strip()[:80]}")
    if not ended:
        raise Failure(f"{path}: no end record, the session stopped early")
    return paths


def stages(points, masters):
    """Cells along the path, each with the delay from the stage before, wire included."""
    runs = []
    for pin, arrival in points:
        owner = instance_of(pin) or pin
        if runs and runs[-1][0] == owner:
            runs[-1][1] = arrival
        else:
            runs.append([owner, arrival])
    listed = []
    previous = None
    for owner, arrival in runs[:-1]:
        master = masters.get(owner, "port")
        name = re.sub(r"_ASAP7_75t_", "_", master)
        if previous is None:
            listed.append(f"{name} @{arrival:.0f}")
        else:
            listed.append(f"{name} {arrival - previous:.0f}")
        previous = arrival
    return ", ".join(listed)


# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------
def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", f"   :widths: {' '.join(str(width) for width in widths)}",
             "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (cell or " "))
    return lines + [""]


def paragraph(text):
    return textwrap.wrap(text, width=88) + [""]


def heading(title, rule):
    return [title, rule * len(title), ""]


def literal(name):
    return f"``{name}``"


def write_document(output, run, verdict, target, timer, chosen, risks, tables):
    title = f"Worst paths of run {run}"
    lines = [
        ".. " + "-" * 75,
        f".. {output.name}  Worst path per group of a sign-off run",
        ".. " + "-" * 75,
        "",
        f".. Generated by make {target} from the sign-off run {run}. Do not edit.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
    ]
    lines += paragraph(
        f"This record gives the worst setup path at SS and the worst hold path at FF of every "
        f"path group of whewellite_rtc in the modes func120, func90 and shift, as the whole "
        f"sign-off run {run} timed them. The run's verdict was SIGNOFF {verdict}. The record "
        f"is generated by ``make {target}``.")

    lines += heading("1 Summary", "=")
    lines += paragraph(
        "The table below gives the worst slack of each group in ps. A dash marks a group that "
        "the constraints leave without paths in that mode (section 4.2).")
    header = ["Group"] + [f"{mode} {check}" for check, _, _, _ in CHECKS for mode in MODES]
    rows = []
    for group, group_title in GROUPS:
        row = [group_title]
        for check, _, _, _ in CHECKS:
            for mode in MODES:
                found = chosen.get((mode, check, group))
                row.append(f"{found['slack']:.1f}" if found else "--")
        rows.append(row)
    lines += list_table("Worst slack by group (ps)", [28] + [12] * 6, header, rows)

    lines += heading("2 Paths by mode", "=")
    lines += paragraph(
        "Each table names the worst endpoint of every group with its startpoint and stages. A "
        "stage is a cell with its delay in ps from the output of the stage before, wire "
        "included. The first stage gives its output's arrival (@), which holds the launch "
        "clock's latency or the input delay. The wire into the endpoint is left out.")
    section = 1
    for mode in MODES:
        for check, _, corner, _ in CHECKS:
            lines += heading(f"2.{section} {mode}, {check} at {corner}", "-")
            lines += paragraph(f"The table below lists the worst {check} path of each group in "
                               f"{mode} at {corner}.")
            rows = []
            for group, group_title in GROUPS:
                found = chosen.get((mode, check, group))
                if found:
                    rows.append([group_title, f"{found['slack']:.1f}", literal(found["start"]),
                                 literal(found["end"]), found["stages"]])
            lines += list_table(f"Worst {check} paths, {mode}, {corner}", [16, 8, 22, 22, 32],
                                ["Group", "Slack (ps)", "Startpoint", "Endpoint", "Stages (ps)"], rows)
            section += 1

    lines += heading("3 Known risks", "=")
    lines += paragraph(
        "The requirements name the paths below as risks. Each row gives the worst setup path "
        "at SS from the named input or unit to the named unit, wherever it ends, in the two "
        "refresh modes. The sign-off column gives the sign-off's slack at the same endpoint, "
        "which is lower where another path to that endpoint is worse.")
    rows = []
    for mode in RISK_MODES:
        for key, risk_title, _, _ in RISKS:
            found = risks[(mode, key)]
            rows.append([risk_title, mode, f"{found['slack']:.1f}", f"{found['signoff']:.1f}",
                         literal(found["start"]), literal(found["end"]), found["stages"]])
    lines += list_table("Slack of the known risks", [16, 8, 7, 7, 18, 18, 26],
                        ["Risk", "Mode", "Slack (ps)", "Sign-off (ps)", "Startpoint", "Endpoint",
                         "Stages (ps)"], rows)

    lines += heading("4 Method", "=")
    lines += heading("4.1 Groups and re-timing", "-")
    lines += paragraph(
        "The groups are formed from the sign-off's slack table, which holds the worst path of "
        "every endpoint, so an endpoint counts in one group only. An endpoint is put in the "
        "first group of the summary's order whose rule it meets: a startpoint on a reset "
        "input, registers on two different clocks, an ICG enable pin, a port by its name, an "
        "SRAM output or input, and otherwise the register domain of the endpoint in func120.")
    lines += paragraph(
        f"The worst endpoint of each group, and each risk, was timed again in {timer}, with the "
        f"DEF, Liberty files, SPEF of the corner and mode constraints that the sign-off's "
        f"timing reads. The Liberty files include the sign-off's own copies of the register "
        f"libraries. Every re-timed slack equals the sign-off's within {TOLERANCE_PS:.0f} ps, "
        f"and the worst slack of each sign-off path report equals that of its table.")
    lines += heading("4.2 Groups without paths", "-")
    lines += paragraph(
        "The table below gives the groups that the constraints leave without paths. Any other "
        "group without an endpoint stops the generator.")
    rows = []
    for key, reason in NOT_TIMED.items():
        group, check = key[:2]
        rows.append([GROUP_TITLES[group], check, key[2] if len(key) == 3 else "every mode", reason])
    lines += list_table("Groups without paths", [30, 10, 15, 45],
                        ["Group", "Check", "Mode", "Reason"], rows)
    lines += heading("4.3 Tables read", "-")
    lines += paragraph("The table below gives the sign-off tables read and their endpoints.")
    rows = [[mode, check, corner, str(count)] for (mode, check, corner), count in tables]
    lines += list_table("Sign-off tables read", [25, 25, 25, 25],
                        ["Mode", "Check", "Corner", "Endpoints"], rows)
    output.write_text("\n".join(lines).rstrip("\n") + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--target", default="worst-paths")
    options = parser.parse_args()

    timing = options.signoff / "timing"
    summary = options.signoff / "report.json"
    if not summary.is_file():
        raise Failure(f"missing report {summary}")
    try:
        verdict = json.loads(summary.read_text())["verdict"]
    except (ValueError, KeyError):
        raise Failure(f"{summary}: no verdict")

    # Worst endpoint of each group, from the sign-off's tables
    main_table = read_table(timing / MODES[0] / "SS" / "sta.tsv")
    domains = {instance: DOMAINS[clock] for instance, clock in main_table["sink"].items()}
    sessions = []
    for mode in MODES:
        for check, side, corner, report_name in CHECKS:
            if (mode, corner) == (MODES[0], "SS"):
                table = main_table
            else:
                table = read_table(timing / mode / corner / "sta.tsv")
            report = read_report(timing / mode / corner / report_name, side)
            worst_reported = min(path["slack"] for path in report)
            if abs(worst_reported - table["worst"][side]) > 0.05:
                raise Failure(f"{mode} {corner}: {report_name} gives {worst_reported:.1f} ps, "
                              f"the table {table['worst'][side]:.1f} ps")

            worst = {}
            count = 0
            for row_side, _, slack, end, start in table["slack"]:
                if row_side != side:
                    continue
                count += 1
                group = group_of(end, start, table, domains)
                if group not in worst or slack < worst[group]["slack"]:
                    worst[group] = {"slack": slack, "end": end, "start": start}

            requests = []
            for group, _ in GROUPS:
                reason = expected(group, check, mode)
                if group not in worst and not reason:
                    raise Failure(f"{mode} {check}: no endpoint in group {group}")
                if group in worst and reason:
                    raise Failure(f"{mode} {check}: group {group} has endpoints, but {reason}")
                if group in worst:
                    from_spec, through = through_spec(worst[group]["start"])
                    requests.append((group, side, from_spec, through, to_spec(worst[group]["end"])))
            if check == "setup" and mode in RISK_MODES:
                for key, _, from_spec, to in RISKS:
                    requests.append(("risk_" + key, side, from_spec, "-", to))
            sessions.append({"mode": mode, "check": check, "side": side, "corner": corner,
                             "table": table, "worst": worst, "count": count, "requests": requests})

    # One timer session for each mode and corner
    options.work.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        futures = [pool.submit(run_timer, options.timer, options.signoff, session["mode"],
                               session["corner"], session["requests"], options.work)
                   for session in sessions]
        for session, future in zip(sessions, futures):
            session["results"] = future.result()

    # Re-timed slack against the sign-off's
    chosen = {}
    risks = {}
    for session in sessions:
        mode, check, side, table = session["mode"], session["check"], session["side"], session["table"]
        results = session["results"]
        for group, found in session["worst"].items():
            timed = results.get(group)
            if timed is None:
                raise Failure(f"{mode} {check} {group}: the timer found no path "
                              f"from {found['start']} to {found['end']}")
            if abs(timed["slack"] - found["slack"]) > TOLERANCE_PS:
                raise Failure(f"{mode} {check} {group}: re-timed slack {timed['slack']:.2f} ps, "
                              f"sign-off {found['slack']:.2f} ps, at {found['end']}")
            found["stages"] = stages(timed["points"], table["master"])
            chosen[(mode, check, group)] = found

        if check != "setup" or mode not in RISK_MODES:
            continue
        by_end = {end: (slack, start) for row_side, _, slack, end, start in table["slack"]
                  if row_side == side}
        for key, title, _, _ in RISKS:
            timed = results.get("risk_" + key)
            if timed is None:
                raise Failure(f"{mode}: the timer found no path for the risk {title}")
            if timed["end"] not in by_end:
                raise Failure(f"{mode}: no sign-off slack at {timed['end']}")
            signoff_slack, signoff_start = by_end[timed["end"]]
            same_path = start_key(signoff_start) == start_key(timed["start"])
            if signoff_slack > timed["slack"] + TOLERANCE_PS or \
                    (same_path and abs(signoff_slack - timed["slack"]) > TOLERANCE_PS):
                raise Failure(f"{mode} {title}: re-timed slack {timed['slack']:.2f} ps, "
                              f"sign-off {signoff_slack:.2f} ps at {timed['end']}")
            risks[(mode, key)] = {"slack": timed["slack"], "signoff": signoff_slack,
                                  "start": timed["start"], "end": timed["end"],
                                  "stages": stages(timed["points"], table["master"])}

    tables = [((session["mode"], session["check"], session["corner"]), session["count"])
              for session in sessions]
    timer = Path(options.timer.split()[0]).name
    timer = {"openroad": "OpenROAD"}.get(timer, timer)
    write_document(options.output, options.run, verdict, options.target, timer, chosen, risks, tables)
    print(f"wrote {options.output}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"worst_paths: {failure}", file=sys.stderr)
        sys.exit(1)
