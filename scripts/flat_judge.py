#!/usr/bin/env python3
"""Judge the flat timing reports of the routed levels.

Each report is named routed_MODE_CORNER.rpt and opens with its setup and
hold summary lines. Setup counts at the slow corner, hold at every corner,
and each must be at least 0 ps. A report that is missing or has no summary
fails.
"""

import re
import sys
from pathlib import Path


def judge(path):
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
    return misses


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: flat_judge.py REPORT...")
    misses = []
    for path in sys.argv[1:]:
        misses += judge(path)
    if misses:
        print("flat timing: failed: " + "; ".join(misses))
        return 1
    print(f"flat timing: {len(sys.argv) - 1} reports met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
