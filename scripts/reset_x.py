#!/usr/bin/env python3
"""Four-state reset simulation of the RTL top"""

import argparse
import json
import pathlib
import shlex
import sys

from bench_run import run_bench

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "reset_x_tb.sv"


def fail(text):
    """Stop with a failure: the check cannot run or its input is wrong."""
    print(f"reset_x: FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description with the RTL files in order")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--extra", nargs="*", default=[], help="more sources, such as a wrapper of the top")
    parser.add_argument("--dut", default="grebe_ccu")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, given a file list and the top")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    # Collect the sources in the design's order
    design = json.load(open(args.design))
    sources = [ROOT / name for name in design["files"]]
    sources = [pathlib.Path(m).resolve() for m in args.models] + sources + [pathlib.Path(e).resolve() for e in args.extra]
    missing = [str(s) for s in sources if not s.is_file()]
    if missing:
        fail(f"{missing[0]} is missing")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = out / "files.f"
    files.write_text("\n".join([f"+define+RESET_X_DUT={args.dut}"] + [str(s) for s in sources] + [str(BENCH)]) + "\n")
    print(f"reset_x: {design['top']} from {len(design['files'])} RTL files of {args.design}, checking {args.dut}")

    # Simulate
    command = shlex.split(args.sim) + ["-f", str(files), "--top", "reset_x_tb"]
    print(f"reset_x: running {' '.join(command)}")
    log = out / "reset_x.log"
    code, lines, seconds = run_bench(command, log, "reset_x:", args.timeout)
    for line in lines:
        print(line)
    print(f"reset_x: simulation took {seconds:.0f} s, log {log}")
    passed = "reset_x: PASS" in lines
    if code is None:
        print(f"reset_x: FAIL: the simulation passed {args.timeout} s")
    elif code != 0 or not passed:
        if not any(line.startswith("reset_x: FAIL") for line in lines):
            print("".join(open(log).readlines()[-20:]), end="")
        print(f"reset_x: FAIL: exit {code}, {'a PASS' if passed else 'no PASS'} line from the bench")
    else:
        print("reset_x: PASS")
        return
    sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"{type(error).__name__}: {error}")
