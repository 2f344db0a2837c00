#!/usr/bin/env python3
# Wiring of two layouts compared net by net, for the record of a change

import argparse
import re
import sys
from collections import defaultdict


def log(text):
    print(f"eco_compare: {text}", flush=True)


# Nets and their wiring statements, and each component's line
def read_def(path):
    nets = {}
    components = {}
    section = None
    current = None
    scale = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = float(text.split()[3])
            if re.match(r"^(COMPONENTS|NETS|SPECIALNETS)\b", text):
                section = text.split()[0]
                continue
            if text.startswith("END "):
                section = None
                current = None
                continue
            if section == "COMPONENTS" and text.startswith("- "):
                components[text.split()[1]] = text
            elif section in ("NETS", "SPECIALNETS"):
                if text.startswith("- "):
                    current = (section, text.split()[1])
                    nets[current] = []
                if current is not None:
                    nets[current].append(text)
    if scale is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS line")
    return scale, nets, components


# Wire length by layer and vias by name of one net's routing
def wiring(statements, scale):
    text = " ".join(statements)
    lengths = defaultdict(float)
    vias = defaultdict(int)
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", text)[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                last = points[-1] if points else (0, 0)
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                points.append((x, y))
                index += 3
                while index < len(tokens) and tokens[index] != ")":
                    index += 1
                index += 1
                continue
            if token in (";", "+") or token.startswith("+"):
                break
            if token == "RECT":
                index += 1
                while index < len(tokens) and tokens[index] != ")":
                    index += 1
                index += 1
                continue
            if re.match(r"^[A-Za-z]", token) and not token.startswith(("MASK", "TAPER", "STYLE")):
                vias[token] += 1
            index += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / scale
    return lengths, vias


# Layers on which one net's routing has shapes
def layers_of(statements, via_layers):
    text = " ".join(statements)
    used = set()
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", text)[1:]:
        tokens = part.split()
        if tokens:
            used.add(tokens[0])
        for token in tokens[1:]:
            if token in via_layers:
                used.update(via_layers[token])
    return used


# Cut and metal layers of each via, from the LEF files
def read_vias(paths):
    vias = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"^\s*VIA\s+(\S+)", line)
                if found:
                    name = found.group(1)
                    vias[name] = set()
                    continue
                if name is None:
                    continue
                found = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
                if found:
                    vias[name].add(found.group(1))
                if re.match(rf"^\s*END\s+{re.escape(name)}\s*$", line):
                    name = None
    return vias


def main():
    parser = argparse.ArgumentParser(description="compare the wiring of two layouts of one level")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF and others that define vias")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    log(f"reading {args.before} and {args.after}")
    scale, before, before_components = read_def(args.before)
    _, after, after_components = read_def(args.after)
    via_layers = read_vias(args.lef)

    changed = sorted(net for net in set(before) | set(after) if before.get(net) != after.get(net))
    added = defaultdict(float)
    removed = defaultdict(float)
    via_change = defaultdict(int)
    layers = set()
    for net in changed:
        old_lengths, old_vias = wiring(before.get(net, []), scale)
        new_lengths, new_vias = wiring(after.get(net, []), scale)
        for layer in set(old_lengths) | set(new_lengths):
            delta = new_lengths.get(layer, 0.0) - old_lengths.get(layer, 0.0)
            if delta > 0:
                added[layer] += delta
            elif delta < 0:
                removed[layer] -= delta
        for via in set(old_vias) | set(new_vias):
            via_change[via] += new_vias.get(via, 0) - old_vias.get(via, 0)
        old_layers = layers_of(before.get(net, []), via_layers)
        new_layers = layers_of(after.get(net, []), via_layers)
        if before.get(net) is None or after.get(net) is None:
            layers |= old_layers | new_layers
        else:
            layers |= changed_layers(before[net], after[net], via_layers)

    moved = sorted(name for name in set(before_components) | set(after_components)
                   if before_components.get(name) != after_components.get(name))

    lines = [f"Wiring of {args.after} against {args.before}", ""]
    lines.append(f"Components that differ: {len(moved)}")
    for name in moved[:20]:
        lines.append(f"  {name}")
    lines.append(f"Nets whose wiring differs: {len(changed)}")
    for section, name in changed:
        lines.append(f"  {name}{' (special)' if section == 'SPECIALNETS' else ''}")
    lines.append("")
    lines.append("Wire by layer, um: added, removed")
    for layer in sorted(set(added) | set(removed)):
        lines.append(f"  {layer}: +{added.get(layer, 0.0):.2f} -{removed.get(layer, 0.0):.2f}")
    lines.append("Vias by name: change in count")
    for via in sorted(via_change):
        if via_change[via]:
            lines.append(f"  {via}: {via_change[via]:+d}")
    lines.append("Layers with a changed shape: " + (", ".join(sorted(layers)) or "none"))
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    log(f"report written to {args.report}")
    return 0


# Layers of the shapes that one net gained or lost
def changed_layers(old, new, via_layers):
    old_parts = set(split_parts(old))
    new_parts = set(split_parts(new))
    layers = set()
    for part in old_parts ^ new_parts:
        tokens = part.split()
        if tokens:
            layers.add(tokens[0])
        for token in tokens[1:]:
            if token in via_layers:
                layers.update(via_layers[token])
    return layers


def split_parts(statements):
    text = " ".join(statements)
    return [part.strip(" ;") for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", text)[1:]]


if __name__ == "__main__":
    sys.exit(main())
