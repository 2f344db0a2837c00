#!/usr/bin/env python3
"""Crosstalk judgement on met, missed and incomplete tables, and a table made from short session reports"""

import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "crosstalk_judge"
TABLE = ROOT / "scripts" / "crosstalk_table.py"
JUDGE = ROOT / "scripts" / "crosstalk_judge.py"

# Each case: the table, the exit code it must give, and a line it must print
CASES = [
    ("met.rpt", 0, "crosstalk: PASS: every bus meets setup and hold with coupling, 5 sections read"),
    ("missed_setup.rpt", 1, "crosstalk: setup slow flat func: time_out to time_in at u_slice0 -237.1 ps with coupling"),
    ("missed_hold.rpt", 1, "crosstalk: hold fast flat func: time_out to time_in at u_slice1 -3.5 ps with coupling"),
    ("no_hold.rpt", 1, "crosstalk: no hold section at the fast corner for flat func"),
    ("no_noise.rpt", 1, "crosstalk: no noise section"),
    ("absent.rpt", 1, "crosstalk: FAIL: [Errno 2]"),
]

# Two bits of the slot count to slice 0 in one scope: setup and hold slack
# by setting and corner, and the delay of the one stage they share
BITS = ("u_sched/time_out[11]", "u_slice0/time_in[11]"), ("u_sched/time_out[13]", "u_slice0/time_in[13]")
SLACKS = {
    ("slow", "plain"): ((131.2, 319.0), (130.8, 320.4)),
    ("slow", "without"): ((90.1, 319.0), (88.8, 320.4)),
    ("slow", "with"): ((-98.3, 261.2), (-120.8, 270.7)),
    ("fast", "plain"): ((233.0, 155.3), (236.1, 158.2)),
    ("fast", "without"): ((222.6, 155.3), (224.9, 158.2)),
    ("fast", "with"): ((190.4, 122.9), (201.5, 127.4)),
}
STAGES = {"plain": (69.9, 30.2), "without": (72.7, 30.2), "with": (121.1, 21.3)}


def session(corner, setting):
    lines = [
        f"crosstalk: scope top, mode func, corner {corner}, coupling {setting}",
        "summary|setup WNS -120.8 TNS -219.1|hold WNS 122.9 TNS 0.0",
        "",
        "== Bits: bus, slice, sender, receiver, setup slack, hold slack",
    ]
    for (sender, receiver), (setup, hold) in zip(BITS, SLACKS[(corner, setting)]):
        lines.append(f"bit|time_out to time_in|u_slice0|{sender}|{receiver}|{setup}|{hold}")
    lines.append("== Stages on each bit's worst paths")
    late, early = STAGES[setting]
    for _, receiver in BITS:
        lines.append(f"stage|time_out to time_in|u_slice0|{receiver}|late|rebuffer1014/Y|{late}")
        lines.append(f"stage|time_out to time_in|u_slice0|{receiver}|early|rebuffer1014/Y|{early}")
    lines.append("== Nets: bus, slice, net, worst slew, wire and coupled capacitance of the top's wire (top alone only)")
    lines.append("net|time_out to time_in|u_slice0|net1014|84.5|14.520|8.920")
    lines.append("net|time_out to time_in|u_slice0|net4710|65.1|10.000|3.000")
    lines.append("== Noise")
    lines.append("noise: router commands that name noise or glitches: none")
    return "\n".join(lines) + "\n"


# Lines that the table of those sessions must hold, and the judge's verdict on it
TABLE_LINES = [
    '   "``time_out`` to ``time_in``", u_slice0, 130.8, 88.8, -120.8, -209.6, -48.4, +48.4, rebuffer1014/Y, u_sched/time_out[13] to u_slice0/time_in[13]',
    '   "``time_out`` to ``time_in``", u_slice0, 155.3, 155.3, 122.9, -32.4, -8.9, -8.9, rebuffer1014/Y, u_sched/time_out[11] to u_slice0/time_in[11]',
    '   "``time_out`` to ``time_in``", u_slice0, 84.5, 84.5, 1 of 2, 61%',
    "   noise: router commands that name noise or glitches: none",
]
TABLE_VERDICT = "crosstalk: setup slow top func: time_out to time_in at u_slice0 -120.8 ps with coupling"


def run(command):
    return subprocess.run([sys.executable, *map(str, command)], capture_output=True, text=True)


def main():
    failed = 0
    for name, code, line in CASES:
        print(f"crosstalk_judge_test: running {name}")
        result = run([JUDGE, CASE / name])
        if result.returncode == code and line in result.stdout:
            print(f"crosstalk_judge_test: exit {code} with '{line}' as expected")
        else:
            print(result.stdout + result.stderr)
            print(f"crosstalk_judge_test: FAIL, exit {result.returncode}, wanted {code} and '{line}'")
            failed += 1

    print("crosstalk_judge_test: running the table of six short sessions")
    with tempfile.TemporaryDirectory() as folder:
        reports = []
        for corner, setting in SLACKS:
            path = pathlib.Path(folder) / f"top_func_{corner}_{setting}.rpt"
            path.write_text(session(corner, setting))
            reports.append(path)
        table = pathlib.Path(folder) / "crosstalk.rpt"
        made = run([TABLE, "--out", table, *reports])
        text = table.read_text() if table.exists() else ""
        missing = [line for line in TABLE_LINES if line not in text.splitlines()]
        judged = run([JUDGE, table])
        if made.returncode == 0 and not missing and judged.returncode == 1 and TABLE_VERDICT in judged.stdout:
            print(f"crosstalk_judge_test: table as expected, judged with '{TABLE_VERDICT}'")
        else:
            print(made.stdout + made.stderr + text + judged.stdout)
            print(f"crosstalk_judge_test: FAIL, table lines missing: {missing}, judge exit {judged.returncode}")
            failed += 1

    total = len(CASES) + 1
    print(f"crosstalk_judge_test: {total - failed} of {total} cases as expected")
    print(f"crosstalk_judge_test: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
