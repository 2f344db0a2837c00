#!/usr/bin/env python3
"""Floorplan check on a small placed block, as placed and with its SRAM flipped"""

import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "floorplan"
PLATFORM = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
LEFS = [PLATFORM / "lef" / name for name in
        ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "fakeregfile_128x64.lef")]

# Each case: the placed DEF, the exit code it must give, and a line it must print
CASES = [
    ("placed.def", 0, "tiny: 0 failures"),
    ("flipped_sram.def", 1, "FAIL: u_sram has its pins on the east edge"),
]


def main():
    failed = 0
    for def_file, code, line in CASES:
        print(f"floorplan_check_test: running {def_file}")
        result = subprocess.run(
            [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--level", "tiny",
             "--def", str(CASE / def_file), "--settings", str(CASE / "settings.tcl"),
             "--targets", str(CASE / "targets.toml"), "--lef", *map(str, LEFS)],
            capture_output=True, text=True)
        if result.returncode == code and line in result.stdout:
            print(f"floorplan_check_test: {def_file}: exit {code} with '{line}' as expected")
        else:
            print(result.stdout + result.stderr)
            print(f"floorplan_check_test: {def_file}: FAIL, exit {result.returncode}, wanted {code} and '{line}'")
            failed += 1
    print(f"floorplan_check_test: {len(CASES) - failed} of {len(CASES)} cases as expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
