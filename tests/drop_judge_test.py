#!/usr/bin/env python3
"""Top drop judgement on met, exceeded and incomplete reports"""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "drop_judge"

# Each case: the report, the exit code it must give, and a line it must print
CASES = [
    ("met.rpt", 0, "drop: pass: VDD 0.69% (at most 2.0%)"),
    ("over.rpt", 1, "drop: FAIL: VDD 2.35% (at most 2.0%)"),
    ("no_vss.rpt", 1, "drop: FAIL: no drop figure for VSS"),
    ("missing.rpt", 1, "No such file"),
]


def main():
    failed = 0
    for report, code, line in CASES:
        print(f"drop_judge_test: running {report}")
        result = subprocess.run([sys.executable, str(ROOT / "scripts" / "drop_judge.py"), str(CASE / report), "2.0"],
                                capture_output=True, text=True)
        if result.returncode == code and line in result.stdout:
            print(f"drop_judge_test: exit {code} with '{line}' as expected")
        else:
            print(result.stdout + result.stderr)
            print(f"drop_judge_test: FAIL, exit {result.returncode}, wanted {code} and '{line}'")
            failed += 1
    print(f"drop_judge_test: {len(CASES) - failed} of {len(CASES)} cases as expected")
    print(f"drop_judge_test: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
