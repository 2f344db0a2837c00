#!/usr/bin/env python3
"""Spare check on a small layout with two clusters, as planned, with one spare used, and with one fault each"""

import os
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
LEFS = [PLATFORM / "lef" / name for name in
        ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef")]

TARGETS = """
[spares]
tie = "TIELOx1_ASAP7_75t_R"
flop_prefix = "SDF"
clock_pin = "CLK"
clock = "clk"
halo_um = 1.0

[spares.mix]
"INVx2_ASAP7_75t_R" = 1
"SDFHx1_ASAP7_75t_R" = 1

[tiny.spares]
clusters = 2
reach_um = 12.0
"""


def layout(fault=None):
    """DEF text of a 20 x 5.4 um block: one design flop and two clusters at 5 and 15 um."""
    components = [("u_reg", "SDFHx1_ASAP7_75t_R", 9000, 2700)]
    nets = {"clk": [("PIN", "clk"), ("u_reg", "CLK")], "d": [("PIN", "d"), ("u_reg", "D")],
            "q": [("u_reg", "QN"), ("PIN", "q")]}
    for index, x in ((0, 4000), (1, 14000)):
        name = f"spare_{index:03d}"
        tie = f"{name}_tie"
        cells = [(tie, "TIELOx1_ASAP7_75t_R"), (f"{name}_invx2_0", "INVx2_ASAP7_75t_R"),
                 (f"{name}_sdfhx1_0", "SDFHx1_ASAP7_75t_R")]
        if fault == "missing" and index == 1:
            cells = cells[:2]
        for offset, (cell, master) in enumerate(cells):
            components.append((cell, master, x + 600 * offset, 1080))
        loads = [(tie, "L"), (f"{name}_invx2_0", "A")]
        if not (fault == "missing" and index == 1):
            loads += [(f"{name}_sdfhx1_0", "D"), (f"{name}_sdfhx1_0", "SE"), (f"{name}_sdfhx1_0", "SI")]
            if fault == "clock" and index == 0:
                loads.append((f"{name}_sdfhx1_0", "CLK"))
            else:
                nets["clk"].append((f"{name}_sdfhx1_0", "CLK"))
        nets[f"{name}_low"] = loads
    if fault == "untied":
        nets["spare_000_low"].remove(("spare_000_invx2_0", "A"))
        nets["d"].append(("spare_000_invx2_0", "A"))
    if fault == "output":
        nets["q"].append(("spare_001_invx2_0", "Y"))
    if fault in ("used", "open_input"):
        nets["spare_000_low"].remove(("spare_000_invx2_0", "A"))
        nets["spare_out"] = [("spare_000_invx2_0", "Y"), ("PIN", "r")]
        if fault == "used":
            nets["d"].append(("spare_000_invx2_0", "A"))
    if fault == "shared":
        nets["spare_001_low"].append(("u_reg", "SE"))
    width = 60000 if fault == "far" else 20000
    rows = "\n".join(f"ROW ROW_{r} asap7sc7p5t 0 {1080 + 270 * r} {'N' if r % 2 == 0 else 'FS'} "
                     f"DO {width // 54} BY 1 STEP 54 0 ;" for r in range(16))
    text = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN tiny ;",
            "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} 6480 ) ;", rows,
            f"COMPONENTS {len(components)} ;"]
    for name, master, x, y in components:
        text.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
    text += ["END COMPONENTS", "PINS 4 ;",
             "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;",
             "    - d + NET d + DIRECTION INPUT + USE SIGNAL ;",
             "    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;",
             "    - r + NET spare_out + DIRECTION OUTPUT + USE SIGNAL ;", "END PINS", f"NETS {len(nets)} ;"]
    for net, connections in nets.items():
        text.append(f"    - {net} " + " ".join(f"( {c} {p} )" for c, p in connections) + " ;")
    text += ["END NETS", "END DESIGN", ""]
    return "\n".join(text)


# Each case: the fault, the exit code it must give, and a line it must print
CASES = [
    (None, 0, "spare_check: tiny: PASS"),
    ("missing", 1, "spare_check: tiny: FAIL: 1 of 2 clusters hold the plan's mix"),
    ("untied", 1, "spare_check: tiny: FAIL: every unused spare input tied through its cluster's tie cell"),
    ("used", 0, "spare_check: tiny: 1 spares used, 3 left; 1 INVx2_ASAP7_75t_R"),
    ("open_input", 1, "spare_check: tiny: FAIL: every used spare (1) takes its inputs from the design; spare_000_invx2_0/A is open"),
    ("shared", 1, "spare_check: tiny: FAIL: every tie net reaches its own cluster alone"),
    ("output", 1, "spare_check: tiny: FAIL: every used spare (1) takes its inputs from the design; spare_001_invx2_0 drives q with every input tied"),
    ("clock", 1, "spare_check: tiny: FAIL: every spare flop's clock pin"),
    ("far", 1, "spare_check: tiny: FAIL: farthest of"),
]


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        targets = pathlib.Path(folder) / "targets.toml"
        targets.write_text(TARGETS)
        for fault, code, line in CASES:
            name = fault or "planned"
            print(f"spare_check_test: running the {name} layout")
            def_file = pathlib.Path(folder) / f"{name}.def"
            def_file.write_text(layout(fault))
            result = subprocess.run(
                [sys.executable, str(ROOT / "scripts" / "spare_check.py"), "--level", "tiny",
                 "--def", str(def_file), "--targets", str(targets), "--lef", *map(str, LEFS)],
                capture_output=True, text=True)
            if result.returncode == code and line in result.stdout:
                print(f"spare_check_test: {name}: exit {code} with '{line}' as expected")
            else:
                print(result.stdout + result.stderr)
                print(f"spare_check_test: {name}: FAIL, exit {result.returncode}, wanted {code} and '{line}'")
                failed += 1
    print(f"spare_check_test: {len(CASES) - failed} of {len(CASES)} cases as expected")
    print(f"spare_check_test: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
