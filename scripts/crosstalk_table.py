#!/usr/bin/env python3
"""Tabulate the crosstalk sessions bus by bus.

Each session report holds the worst setup and hold slack of every bit of the
buses between the scheduler and the slices, the stage delays on those paths
and the slew and couplings of the bus nets, for one scope, mode, corner and
coupling setting. The table gives each bus and slice its worst slack by the
tables alone, by the router's sign-off timing without coupling, and with
coupling, the change on the bit that is worst with coupling, the largest
change of one stage, and the worst slew against the edge that the repair
against coupling would keep.
"""

import argparse
import re
import sys
from pathlib import Path

SETTINGS = ("plain", "without", "with")
SCOPES = {
    "top": "the top alone from its netlist",
    "layout": "the top alone from its final database",
    "flat": "the flat design",
}
EDGE = 72.0
HEADER = re.compile(r"^crosstalk: scope (\w+), mode (\w+), corner (\w+), coupling (\w+)$")


def number(text):
    return None if text in ("none", "-") else float(text)


def read_session(path):
    lines = Path(path).read_text().splitlines()
    found = HEADER.match(lines[0]) if lines else None
    if not found:
        raise SystemExit(f"crosstalk_table: {path} has no session header")
    session = {"key": found.groups(), "bits": {}, "stages": {}, "nets": {}, "noise": [], "summary": "", "paths": []}
    section = None
    for line in lines[1:]:
        if line.startswith("== "):
            section = line
            if line.startswith("== Worst"):
                session["paths"].append([line])
            continue
        fields = line.split("|")
        if fields[0] == "summary":
            session["summary"] = ", ".join(fields[1:])
        elif fields[0] == "bit":
            label, slice_, sender, receiver, setup, hold = fields[1:]
            session["bits"][(label, slice_, sender, receiver)] = (number(setup), number(hold))
        elif fields[0] == "stage":
            label, slice_, receiver, kind, driver, delay = fields[1:]
            session["stages"][(label, slice_, receiver, kind, driver)] = float(delay)
        elif fields[0] == "net":
            label, slice_, net, slew, wire, coupled = fields[1:]
            session["nets"][(label, slice_, net)] = (float(slew), number(wire), number(coupled))
        elif line.startswith("noise:"):
            session["noise"].append(line)
        elif section and section.startswith("== Worst") and session["paths"]:
            session["paths"][-1].append(line)
    return session


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def text(value, sign=False):
    if value is None:
        return "none"
    return f"{value:+.1f}" if sign else f"{value:.1f}"


def rows_of(session):
    return sorted({bit[:2] for bit in session["bits"]})


def slack_table(sessions, scope, mode, corner, kind):
    """Rows of worst slack by bus and slice, one column for each setting."""
    index = 0 if kind == "setup" else 1
    stage_kind = "late" if kind == "setup" else "early"
    runs = {setting: sessions.get((scope, mode, corner, setting)) for setting in SETTINGS}
    if not all(runs.values()):
        return None
    lines = []
    for label, slice_ in rows_of(runs["with"]):
        columns = []
        for setting in SETTINGS:
            bits = {bit: slacks[index] for bit, slacks in runs[setting]["bits"].items() if bit[:2] == (label, slice_)}
            columns.append(worst(bits.values()))
        coupled = {bit: slacks[index] for bit, slacks in runs["with"]["bits"].items() if bit[:2] == (label, slice_) and slacks[index] is not None}
        delta = None
        on_nets = None
        worst_bit = "none"
        if coupled:
            bit = min(coupled, key=coupled.get)
            before = runs["without"]["bits"].get(bit, (None, None))[index]
            delta = None if before is None else coupled[bit] - before
            worst_bit = f"{bit[2]} to {bit[3]}"

            # Part of that change on the stages that drive the bus nets
            changes = [after - runs["without"]["stages"][key] for key, after in runs["with"]["stages"].items()
                       if key[:4] == (label, slice_, bit[3], stage_kind) and key in runs["without"]["stages"]]
            on_nets = (-sum(changes) if kind == "setup" else sum(changes)) if changes else None

        # Largest change of one stage, late edges later and early ones sooner
        changes = {}
        for key, after in runs["with"]["stages"].items():
            if key[:2] == (label, slice_) and key[3] == stage_kind and key in runs["without"]["stages"]:
                change = after - runs["without"]["stages"][key]
                if key[4] not in changes or abs(change) > abs(changes[key[4]]):
                    changes[key[4]] = change
        stage = None
        driver = "none"
        if changes:
            driver = (max if kind == "setup" else min)(changes, key=changes.get)
            stage = changes[driver]
        name = " ".join(word if word == "to" else f"``{word}``" for word in label.split())
        lines.append("   " + ", ".join([f'"{name}"', slice_] + [text(value) for value in columns] + [text(delta, True), text(on_nets, True), text(stage, True), driver, worst_bit]))
    return lines


def slew_table(sessions, scope, mode):
    runs = [sessions.get((scope, mode, corner, setting)) for corner in ("slow", "fast") for setting in SETTINGS]
    if not all(runs):
        return None
    lines = []
    for label, slice_ in rows_of(runs[0]):
        figures = []
        for corner_runs in (runs[:3], runs[3:]):
            slews = [slew for run in corner_runs for key, (slew, _, _) in run["nets"].items() if key[:2] == (label, slice_)]
            figures.append(max(slews))
        nets = {key: value for key, value in runs[0]["nets"].items() if key[:2] == (label, slice_)}
        over = sum(1 for slew, _, _ in nets.values() if slew > EDGE)
        shares = [coupled / wire for _, wire, coupled in nets.values() if wire and coupled is not None]
        share = f"{100 * max(shares):.0f}%" if shares else "n/a"
        name = " ".join(word if word == "to" else f"``{word}``" for word in label.split())
        lines.append("   " + ", ".join([f'"{name}"', slice_, text(figures[0]), text(figures[1]), f"{over} of {len(nets)}", share]))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()

    sessions = {}
    for path in arguments.reports:
        session = read_session(path)
        sessions[session["key"]] = session
    modes = sorted({key[1] for key in sessions})
    out = []
    out.append("Crosstalk on the buses between the scheduler and the slices")
    out.append("")
    out.append("Settings: plain is the router's timing by the tables alone, as the flow times, without is its")
    out.append("sign-off timing with the coupling terms off, and with is its sign-off timing at the coupling")
    out.append("factor of sign-off (2).")
    out.append("Delta is with less without. On the bit worst with coupling it is given for the slack, and for")
    out.append("the part of the slack that the stages driving its bus nets take (from the sending partition's")
    out.append("output cell to the receiving pin); the rest lies in the partitions and the clock trees. The")
    out.append("largest stage delta is the change of one such stage's delay anywhere on the bus, later at setup")
    out.append("and sooner at hold.")
    out.append("")
    out.append("== Sessions: scope, mode, corner, setting, worst and total slack of the whole design")
    for key in sorted(sessions):
        out.append("   " + ", ".join(key) + ": " + sessions[key]["summary"])
    out.append("")

    columns = "bus, slice, plain, without, with, delta on the worst bit, of it on the bus stages, largest stage delta, driver of that stage, worst bit with coupling"
    for scope in SCOPES:
        for mode in modes:
            for kind, corner in (("setup", "slow"), ("hold", "fast"), ("hold", "slow")):
                lines = slack_table(sessions, scope, mode, corner, kind)
                if lines is None:
                    continue
                out.append(f"== {kind.capitalize()}, {corner} corner: {scope}, {mode} mode ({SCOPES[scope]}), slack in ps")
                out.append(f"columns: {columns}")
                out += lines
                out.append("")
            lines = slew_table(sessions, scope, mode)
            if lines is not None:
                out.append(f"== Slew: {scope}, {mode} mode ({SCOPES[scope]}), in ps against {EDGE:.0f} ps")
                out.append("columns: bus, slice, worst slew slow, worst slew fast, nets over the edge at the slow corner, most coupled share of a net's wire")
                out += lines
                out.append("")

    noise = sorted({line for session in sessions.values() for line in session["noise"]})
    out.append("== Noise: what the sessions found of noise and glitch reports")
    out += ["   " + line for line in noise]
    out.append("")
    for key in sorted(sessions):
        if key[3] != "with":
            continue
        for path in sessions[key]["paths"]:
            out.append(f"{path[0]}: {', '.join(key)}")
            out += path[1:]
    Path(arguments.out).write_text("\n".join(out) + "\n")
    print(f"crosstalk_table: {len(sessions)} sessions tabulated in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
