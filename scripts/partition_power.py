#!/usr/bin/env python3
"""Print each partition's power from its own sign-off report, as NAME=MW.

usage: partition_power.py REPORT_DIR NAME...

The figure is the workload power of the partition's last whole sign-off run
(report.json, figure power_mw). A missing report or figure stops with an
error, so the drop analysis never runs on a partition drawn at zero.
"""

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    root = Path(sys.argv[1])
    pairs = []
    for name in sys.argv[2:]:
        path = root / name / "report.json"
        try:
            figures = json.loads(path.read_text())["figures"]
            milliwatts = float(figures["power_mw"]["value"] if isinstance(figures["power_mw"], dict) else figures["power_mw"])
        except (OSError, KeyError, ValueError, TypeError) as error:
            raise SystemExit(f"partition_power: no power figure for {name} in {path}: {error}")
        if milliwatts <= 0:
            raise SystemExit(f"partition_power: {name} has a power of {milliwatts} mW in {path}")
        pairs.append(f"{name}={milliwatts:.3f}")
    print(" ".join(pairs))


if __name__ == "__main__":
    main()
