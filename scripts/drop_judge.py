#!/usr/bin/env python3
"""Judge the top's static drop report against its share of the limit.

usage: drop_judge.py REPORT LIMIT_PCT

The report holds one IR report for each of VDD and VSS. Each must give its
percentage drop, and each must be at most LIMIT_PCT. A missing report, net
or figure fails.
"""

import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    path, limit = sys.argv[1], float(sys.argv[2])
    try:
        text = Path(path).read_text()
    except OSError as error:
        print(f"drop: FAIL: {error}")
        return 1
    found = {}
    for net, percent in re.findall(r"^Net\s*:\s*(\S+).*?^Percentage drop\s*:\s*([0-9.eE+-]+)\s*%", text, re.M | re.S):
        found[net] = float(percent)
    failures = 0
    for net in NETS:
        if net not in found:
            print(f"drop: FAIL: no drop figure for {net} in {path}")
            failures += 1
            continue
        state = "pass" if found[net] <= limit else "FAIL"
        print(f"drop: {state}: {net} {found[net]:.2f}% (at most {limit}%)")
        failures += found[net] > limit
    print(f"drop: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
