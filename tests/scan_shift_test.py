#!/usr/bin/env python3
"""Scan shift check on a small two-level netlist, as built and with a scan enable tied low"""

import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "scan_shift"
OUT = ROOT / "build" / "signoff_scripts" / "tests" / "scan_shift"
PLATFORM = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
LEFS = [PLATFORM / "lef" / name for name in
        ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
         "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]

# Each case: the partition netlist under the top, the exit code it must give, and a line it must print
CASES = [
    ("tiny_part.v", 0, "scan_shift: tiny_top: PASS: 2 chains of up to 7 flops shift"),
    ("tiny_part_enable_tied.v", 1, "scan_shift: chain 0 on core_clk:"),
]


def main():
    simulator = os.environ.get("SIM_GATE_CMD")
    if not simulator:
        print("scan_shift_test: FAIL: SIM_GATE_CMD is not set, so nothing can run")
        sys.exit(1)
    failed = 0
    for netlist, code, line in CASES:
        print(f"scan_shift_test: running {netlist}")
        result = subprocess.run(
            [sys.executable, str(ROOT / "scripts" / "scan_shift.py"), "--level", "tiny_top", "--chains", "2",
             "--netlist", str(CASE / "tiny_top.v"), "--partition-netlists", str(CASE / netlist),
             "--lef", *map(str, LEFS), "--cell-models", str(PLATFORM / "verilog" / "stdcell"),
             "--sram-model", str(ROOT / "models" / "fakeregfile_128x64.v"),
             "--out", str(OUT / pathlib.Path(netlist).stem), "--sim", simulator],
            capture_output=True, text=True)
        failing_chain = code == 0 or any(l.startswith(line) and l.endswith("FAIL") for l in result.stdout.splitlines())
        if result.returncode == code and line in result.stdout and failing_chain:
            print(f"scan_shift_test: {netlist}: exit {code} with '{line}' as expected")
        else:
            print(result.stdout + result.stderr)
            print(f"scan_shift_test: {netlist}: FAIL, exit {result.returncode}, wanted {code} and '{line}'")
            failed += 1
    print(f"scan_shift_test: {len(CASES) - failed} of {len(CASES)} cases as expected")
    print(f"scan_shift_test: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
