#!/usr/bin/env python3
"""Judge the crosstalk table of the buses.

Every bus and slice must keep a setup and hold slack of at least 0 ps with
coupling, in every setup and hold section of the table. The table must hold
its sessions, setup at the slow corner, hold at the fast corner, the slew of
the bus nets and what was found of noise, each with rows, and every scope
and mode that has a setup section must have the other two as well.
"""

import csv
import re
import sys
from pathlib import Path

SECTION = re.compile(r"^== (Setup|Hold|Slew)(?:, (\w+) corner)?: (\w+), (\w+) mode")


def sections_of(text):
    sections = []
    for line in text.splitlines():
        if line.startswith("== "):
            sections.append({"title": line, "columns": [], "rows": []})
        elif not sections:
            continue
        elif line.startswith("columns: "):
            sections[-1]["columns"] = [name.strip() for name in line[len("columns: "):].split(",")]
        elif line.startswith("   "):
            sections[-1]["rows"].append(line.strip())
    return sections


def judge(text):
    misses = []
    found = set()
    sections = sections_of(text)
    for section in sections:
        title = section["title"]
        if title.startswith("== Sessions"):
            found.add("sessions")
        elif title.startswith("== Noise"):
            found.add("noise")
        match = SECTION.match(title)
        if not match:
            if title.startswith(("== Sessions", "== Noise")) and not section["rows"]:
                misses.append(f"'{title}' has no rows")
            continue
        kind, corner, scope, mode = match.groups()
        found.add((kind, corner, scope, mode))
        if not section["rows"]:
            misses.append(f"'{title}' has no rows")
            continue
        if kind == "Slew":
            continue
        if "with" not in section["columns"]:
            misses.append(f"'{title}' has no column with coupling")
            continue
        column = section["columns"].index("with")
        for row in csv.reader(section["rows"], skipinitialspace=True):
            if len(row) <= column:
                misses.append(f"'{title}': the row '{', '.join(row)}' is short")
                continue
            if row[column] == "none":
                continue
            try:
                slack = float(row[column])
            except ValueError:
                misses.append(f"'{title}': the row '{', '.join(row)}' does not parse")
                continue
            if slack < 0:
                bus = row[0].replace("``", "")
                misses.append(f"{kind.lower()} {corner} {scope} {mode}: {bus} at {row[1]} {slack:.1f} ps with coupling")
    for name in ("sessions", "noise"):
        if name not in found:
            misses.append(f"no {name} section")
    setups = {(scope, mode) for kind, corner, scope, mode in (key for key in found if isinstance(key, tuple)) if kind == "Setup"}
    if not setups:
        misses.append("no setup section")
    for scope, mode in sorted(setups):
        if ("Setup", "slow", scope, mode) not in found:
            misses.append(f"no setup section at the slow corner for {scope} {mode}")
        if ("Hold", "fast", scope, mode) not in found:
            misses.append(f"no hold section at the fast corner for {scope} {mode}")
        if ("Slew", None, scope, mode) not in found:
            misses.append(f"no slew section for {scope} {mode}")
    return misses, len(sections)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: crosstalk_judge.py TABLE")
    try:
        text = Path(sys.argv[1]).read_text()
    except OSError as error:
        print(f"crosstalk: FAIL: {error}")
        return 1
    misses, count = judge(text)
    for miss in misses:
        print(f"crosstalk: {miss}")
    if misses:
        print(f"crosstalk: FAIL: {len(misses)} findings in {sys.argv[1]}")
        return 1
    print(f"crosstalk: PASS: every bus meets setup and hold with coupling, {count} sections read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
