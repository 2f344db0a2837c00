#!/usr/bin/env python3
"""Judge the flat timing reports of the routed levels.

Each report is named routed_MODE_CORNER.rpt and opens with its setup and
hold summary lines. Setup counts at the slow corner, hold at every corner,
and each must be at least 0 ps. A report that is missing or has no summary
fails. The worst slack through each bus of the bus plan, which each report
lists, is printed for all reports together as rows of a table.
"""

import re
import sys
from pathlib import Path

BUS_LINE = re.compile(r"^flat bus (.+?): setup (\S+) over (\d+) ends, hold (\S+) over (\d+) ends$")


def slack(text):
    return text if text == "none" else f"{float(text):.1f}"


def judge(path, buses):
    name = Path(path).stem
    match = re.fullmatch(r"routed_(\w+)_(slow|fast)", name)
    if not match:
        return [f"{path}: the name gives no mode and corner"]
    mode, corner = match.groups()
    try:
        text = Path(path).read_text()
    except OSError as error:
        return [f"{path}: {error}"]
    figures = {}
    for kind in ("setup", "hold"):
        found = re.search(rf"^flat {kind} WNS (\S+) TNS (\S+)$", text, re.M)
        if not found:
            return [f"{path}: no {kind} summary"]
        try:
            figures[kind] = (float(found.group(1)), float(found.group(2)))
        except ValueError:
            return [f"{path}: the {kind} summary does not parse"]
    misses = []
    judged = ["hold"] + (["setup"] if corner == "slow" else [])
    for kind in judged:
        wns, tns = figures[kind]
        state = "met" if wns >= 0 else "MISSED"
        print(f"flat timing: {mode} {corner} {kind} WNS {wns:.1f} ps, TNS {tns:.1f} ps: {state}")
        if wns < 0:
            misses.append(f"{mode} {corner} {kind} WNS {wns:.1f} ps")

    # Gather the bus lines, setup only where it is judged
    for line in re.findall(r"^flat bus .*$", text, re.M):
        found = BUS_LINE.match(line)
        try:
            setup, hold = slack(found.group(2)), slack(found.group(4))
        except (AttributeError, ValueError):
            misses.append(f"{path}: the bus line '{line}' does not parse")
            continue
        columns = buses.setdefault(found.group(1), {})
        if corner == "slow":
            columns[f"{mode} {corner} setup"] = setup
        columns[f"{mode} {corner} hold"] = hold
    return misses


def bus_rows(buses):
    """Rows of the bus table, one column for each judged figure of the reports."""
    columns = []
    for figures in buses.values():
        columns += [column for column in figures if column not in columns]
    print(f"flat timing: worst slack through each bus in ps ({', '.join(columns)}), as rows of a csv-table")
    for label, figures in buses.items():
        name = " ".join(word if word in ("to", "top") else f"``{word}``" for word in label.split())
        print("   " + ", ".join([f'"{name}"'] + [figures.get(column, "missing") for column in columns]))


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: flat_judge.py REPORT...")
    misses = []
    buses = {}
    for path in sys.argv[1:]:
        misses += judge(path, buses)
    if buses:
        bus_rows(buses)
    if misses:
        print("flat timing: failed: " + "; ".join(misses))
        return 1
    print(f"flat timing: {len(sys.argv) - 1} reports met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
