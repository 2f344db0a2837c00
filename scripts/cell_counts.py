#!/usr/bin/env python3
"""Cell counts of a synthesized netlist"""

import argparse
import collections
import re
import sys

SLVT_LIMIT = 0.28
CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def count(netlist, top):
    text = open(netlist).read()
    match = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"cell_counts: no module {top} in {netlist}")
    masters = collections.Counter(m.group(1) for m in CELL.finditer(match.group(1)) if m.group(1) not in KEYWORDS)
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"cell_counts: reading {args.netlist}")
    masters = count(args.netlist, args.top)
    cells = {name: n for name, n in masters.items() if THRESHOLD.search(name)}
    blocks = {name: n for name, n in masters.items() if not THRESHOLD.search(name)}
    total = sum(cells.values())
    if not total:
        sys.exit("cell_counts: the netlist holds no standard cells")
    by_vt = collections.Counter()
    for name, n in cells.items():
        by_vt[THRESHOLD.search(name).group(1)] += n
    flops = sum(n for name, n in cells.items() if name.startswith(("DFF", "SDF")))
    gates = sum(n for name, n in cells.items() if name.startswith("ICG"))

    rows = [("standard cells", total), ("flops", flops), ("clock gates", gates)]
    rows += [(f"{vt}VT cells", by_vt[vt]) for vt in ("R", "L", "SL")]
    rows += [(f"{name} instances", n) for name, n in sorted(blocks.items())]
    slvt = by_vt["SL"] / total
    rows.append(("SLVT share", f"{100 * slvt:.1f}%"))
    with open(args.out, "w") as out:
        for label, value in rows:
            out.write(f"{label:32s} {value}\n")
    for label, value in rows:
        print(f"cell_counts: {label:28s} {value}")
    if slvt > SLVT_LIMIT:
        sys.exit(f"cell_counts: SLVT share {100 * slvt:.1f}% is over {100 * SLVT_LIMIT:.0f}%")


if __name__ == "__main__":
    main()
