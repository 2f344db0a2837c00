#!/usr/bin/env python3
"""Flat timing judgement on met, missed and broken reports, and the table of bus slacks"""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "flat_judge"

# Each case: the reports, the exit code they must give, and a line it must print
# Setup at the fast corner is not judged, so the met case passes with it negative,
# and the bus table leaves it out.
CASES = [
    (["met/routed_func_slow.rpt", "met/routed_func_fast.rpt"], 0, "flat timing: 2 reports met"),
    (["met/routed_func_slow.rpt", "missed/routed_shift_fast.rpt"], 1, "failed: shift fast hold WNS -2.4 ps"),
    (["broken/routed_func_slow.rpt"], 1, "no hold summary"),
    (["met/routed_shift_slow.rpt"], 1, "No such file"),
    (["met/routed_func_slow.rpt", "met/routed_func_fast.rpt"], 0, '   "``sched_out_*`` to ``sched_in_*``", 158.0, 390.3, 173.5'),
    (["met/routed_func_slow.rpt", "met/routed_func_fast.rpt"], 0, '   "``slice_id``", none, none, none'),
    (["met/routed_func_slow.rpt", "broken/routed_shift_fast.rpt"], 1,
     "the bus line 'flat bus sched_out_* to sched_in_*: setup 9437.7 hold 173.5' does not parse"),
]


def main():
    failed = 0
    for reports, code, line in CASES:
        print(f"flat_judge_test: running {' '.join(reports)}")
        result = subprocess.run(
            [sys.executable, str(ROOT / "scripts" / "flat_judge.py"), *(str(CASE / name) for name in reports)],
            capture_output=True, text=True)
        if result.returncode == code and line in result.stdout:
            print(f"flat_judge_test: exit {code} with '{line}' as expected")
        else:
            print(result.stdout + result.stderr)
            print(f"flat_judge_test: FAIL, exit {result.returncode}, wanted {code} and '{line}'")
            failed += 1
    print(f"flat_judge_test: {len(CASES) - failed} of {len(CASES)} cases as expected")
    print(f"flat_judge_test: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
