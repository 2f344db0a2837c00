#!/usr/bin/env python3
"""Threshold and utilization check on a small placed block, as placed, with too many SLVT cells and in a core twice as wide"""

import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "layout_counts"
PLATFORM = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
LEFS = [PLATFORM / "lef" / name for name in
        ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
         "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]

# Each case: the placed DEF, the exit code it must give, and a line it must print
CASES = [
    ("placed.def", 0, "layout_counts: tiny: pass: SLVT 1 of 15 cells (6.7%) in the layout"),
    ("placed_slvt.def", 1, "layout_counts: tiny: FAIL: SLVT 6 of 15 cells (40.0%) in the layout"),
    ("placed_wide_core.def", 1, "layout_counts: tiny: FAIL: outline at 25.0% utilization"),
]


def main():
    failed = 0
    for def_file, code, line in CASES:
        print(f"layout_counts_test: running {def_file}")
        result = subprocess.run(
            [sys.executable, str(ROOT / "scripts" / "layout_counts.py"), "--level", "tiny",
             "--def", str(CASE / def_file), "--synth", str(CASE / "synth.v"),
             "--targets", str(CASE / "targets.toml"), "--lef", *map(str, LEFS)],
            capture_output=True, text=True)
        if result.returncode == code and line in result.stdout:
            print(f"layout_counts_test: {def_file}: exit {code} with '{line}' as expected")
        else:
            print(result.stdout + result.stderr)
            print(f"layout_counts_test: {def_file}: FAIL, exit {result.returncode}, wanted {code} and '{line}'")
            failed += 1
    print(f"layout_counts_test: {len(CASES) - failed} of {len(CASES)} cases as expected")
    print(f"layout_counts_test: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
