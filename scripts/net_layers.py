#!/usr/bin/env python3
"""Wire length by layer of the nets on given pins of a routed DEF"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
RECT = re.compile(r"RECT\s*\([^)]*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(text):
    print(f"net_layers: FAIL: {text}")
    sys.exit(1)


def read_nets(path):
    """Each net's connections and its routed statements, from the NETS section."""
    nets = {}
    with open(path) as def_file:
        text = def_file.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"{path} has no UNITS DISTANCE")
    units = int(match.group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no NETS section")
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head, _, routing = statement.partition("+ ROUTED")
        name = head.split()[1]
        pins = set()
        for inst, pin in CONNECTION.findall(head):
            pins.add(pin if inst == "PIN" else f"{inst}/{pin}")
        nets[name] = (pins, routing)
    return nets, units


def layer_lengths(routing, units):
    """Length of the wire paths on each layer in um; vias and patches count nothing."""
    lengths = {}
    for segment in re.split(r"\bNEW\b", routing):
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        points = []
        for x_text, y_text in POINT.findall(RECT.sub("", segment)):
            x = points[-1][0] if x_text == "*" else int(x_text)
            y = points[-1][1] if y_text == "*" else int(y_text)
            points.append((x, y))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            lengths[layer] = lengths.get(layer, 0.0) + (abs(x2 - x1) + abs(y2 - y1)) / units
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", nargs="+", required=True, help="INST/PIN, or a port name")
    args = parser.parse_args()

    nets, units = read_nets(args.def_file)
    by_pin = {}
    for name, (pins, _) in nets.items():
        for pin in pins:
            by_pin[pin] = name
    print(f"net_layers: {len(nets)} nets in {args.def_file}")
    for pin in args.pins:
        name = by_pin.get(pin)
        if name is None:
            fail(f"no net reaches {pin}")
        lengths = layer_lengths(nets[name][1], units)
        total = sum(lengths.values())
        layers = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items()) if length >= 0.05)
        print(f"{pin}\t{name}\t{total:.1f} um\t{layers}")


if __name__ == "__main__":
    main()
