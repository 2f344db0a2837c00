#!/usr/bin/env python3
"""Reset check on the RTL top, as written and with a ready held by a register without reset"""

import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "reset_x"
OUT = ROOT / "build" / "signoff_scripts" / "tests" / "reset_x"
MODELS = [ROOT / "models" / "fakeregfile_128x64.v", ROOT / "models" / "ICGx1_ASAP7_75t_R.v"]

# Each case: the module under test, its extra source, the exit code it must give, and a line it must print
CASES = [
    ("grebe_ccu", None, 0, "reset_x: PASS"),
    ("grebe_ccu_unreset", CASE / "grebe_ccu_unreset.sv", 1, "ack_ready x"),
]


def main():
    simulator = os.environ.get("SIM_CMD")
    if not simulator:
        print("reset_x_test: FAIL: SIM_CMD is not set, so nothing can run")
        sys.exit(1)
    failed = 0
    for dut, extra, code, line in CASES:
        print(f"reset_x_test: running {dut}")
        result = subprocess.run(
            [sys.executable, str(ROOT / "scripts" / "reset_x.py"), "--design", str(ROOT / "designs" / "grebe_ccu.json"),
             "--models", *map(str, MODELS), *(["--extra", str(extra)] if extra else []), "--dut", dut,
             "--out", str(OUT / dut), "--sim", simulator],
            capture_output=True, text=True)
        if result.returncode == code and line in result.stdout:
            print(f"reset_x_test: {dut}: exit {code} with '{line}' as expected")
        else:
            print(result.stdout + result.stderr)
            print(f"reset_x_test: {dut}: FAIL, exit {result.returncode}, wanted {code} and '{line}'")
            failed += 1
    print(f"reset_x_test: {len(CASES) - failed} of {len(CASES)} cases as expected")
    print(f"reset_x_test: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
