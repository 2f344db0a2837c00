#!/usr/bin/env python3
"""Pin placement from short DEFs: two signal pins and a supply, and DEFs without a place, with a turned pin or with a pin count that does not match"""

import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent


def design(pins, declared=None):
    """A DEF with the given PINS entries."""
    count = len(pins) if declared is None else declared
    return "\n".join(["VERSION 5.8 ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 96768 116370 ) ;",
                      f"PINS {count} ;", *pins, "END PINS", "END DESIGN", ""])


SUPPLY = ("    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n      + PORT\n"
          "        + LAYER M6 ( -16 -144 ) ( 16 144 )\n        + FIXED ( 96752 1404 ) N ;")
RESET = ("    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
         "        + LAYER M5 ( -12 -42 ) ( 12 42 )\n        + PLACED ( 19308 42 ) N ;")
CREDIT = ("    - credit_return[0] + NET credit_return[0] + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
          "        + LAYER M4 ( -42 -12 ) ( 42 12 )\n        + PLACED ( 96726 29532 ) N ;")

# Each case: the DEF, the exit code it must give, and a line the output must hold
CASES = [
    ("good", design([SUPPLY, RESET, CREDIT]), 0,
     "place_pin -pin_name {credit_return[0]} -layer M4 -location {96.7260 29.5320} -pin_size {0.0840 0.0240}"),
    ("unplaced", design([SUPPLY, RESET.replace("        + PLACED ( 19308 42 ) N ;", "        ;")]), 1,
     "pin core_rst_n has no shape or no place"),
    ("turned", design([RESET.replace(") N ;", ") FS ;")]), 1, "pin core_rst_n has orientation FS"),
    ("short", design([SUPPLY, RESET], declared=3), 1, "declares 3 pins and lists 2"),
]


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        for name, text, expected, line in CASES:
            def_path = pathlib.Path(work) / f"{name}.def"
            out_path = pathlib.Path(work) / f"{name}.tcl"
            def_path.write_text(text)
            result = subprocess.run([sys.executable, str(ROOT / "scripts" / "def_pins.py"), str(def_path),
                                     "--out", str(out_path)], capture_output=True, text=True)
            shown = result.stdout + result.stderr + (out_path.read_text() if out_path.exists() else "")
            if result.returncode == expected and line in shown:
                print(f"def_pins_test: {name}: pass")
            else:
                print(f"def_pins_test: {name}: FAIL: exit {result.returncode}, expected {expected}")
                print(shown)
                failures += 1
    print(f"def_pins_test: {'FAIL' if failures else 'PASS'}: {len(CASES) - failures} of {len(CASES)} cases")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
