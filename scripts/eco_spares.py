#!/usr/bin/env python3
# Functional change onto spare cells

import argparse
import gzip
import math
import random
import re
import subprocess
import sys
from pathlib import Path

RANDOM = 4096
PATTERNS = 2 * RANDOM
MASK = (1 << PATTERNS) - 1
RANDOM_MASK = (1 << RANDOM) - 1


def log(text):
    print(f"eco_spares: {text}", flush=True)


def fail(text):
    print(f"eco_spares: FAIL: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


# Liberty: output functions and input pins of every cell

def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def liberty_cells(paths):
    cells = {}
    cell_re = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
    pin_re = re.compile(r'^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                found = cell_re.match(line)
                if found:
                    cell = cells.setdefault(found.group(1), {"inputs": [], "outputs": [], "functions": {},
                                                             "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r'^\s*(ff|latch|statetable)\s*\(', line):
                    cell["sequential"] = True
                found = pin_re.match(line)
                if found:
                    pin = found.group(1)
                    continue
                if pin is None:
                    continue
                found = re.match(r'^\s*direction\s*:\s*(\w+)', line)
                if found and found.group(1) == "input" and pin not in cell["inputs"]:
                    cell["inputs"].append(pin)
                if found and found.group(1) == "output" and pin not in cell["outputs"]:
                    cell["outputs"].append(pin)
                found = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
                if found:
                    cell["functions"][pin] = found.group(1)
    for cell in cells.values():
        if any(pin not in cell["functions"] for pin in cell["outputs"]):
            cell["sequential"] = True
    return cells


# Liberty function to a Python expression over big integers
def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()'&|]|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(MASK ^ {parse_not()})"
        value = parse_atom()
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        if token not in inputs:
            raise ValueError(f"function {text} names {token}")
        return f"v[{inputs.index(token)}]"

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"could not read function {text}")
    return eval(f"lambda v, MASK=MASK: {expression}")


# Structural Verilog netlist of one flat module

def read_netlist(path, assigns=False):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    statements = text.split(";")
    ports = {"input": [], "output": []}
    instances = []
    for statement in statements:
        body = " ".join(statement.split())
        if not body:
            continue
        found = re.match(r"^(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", body)
        if found:
            kind = "input" if found.group(1) == "input" else "output"
            for name in found.group(5).split(","):
                name = name.strip()
                if not name:
                    continue
                if found.group(2):
                    high, low = int(found.group(3)), int(found.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[kind].append(f"{name}[{bit}]")
                else:
                    ports[kind].append(name)
            continue
        if body.startswith(("module", "wire", "endmodule", "reg ")) or body == "endmodule":
            continue
        if body.startswith("assign"):
            if assigns:
                continue
            raise ValueError(f"{path}: assign statements are not read: {body[:80]}")
        found = re.match(r"^([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_.$\[\]]+)\s*\((.*)\)$", body)
        if not found:
            if body.startswith("endmodule"):
                body = body[len("endmodule"):].strip()
                if not body:
                    continue
                found = re.match(r"^module.*", body)
                if found:
                    continue
            raise ValueError(f"{path}: could not read: {body[:120]}")
        cell, name, connections = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s?|[^()\s]*)\s*\)", connections):
            net = net.strip()
            if net:
                pins[pin] = unescape(net)
        instances.append((cell, unescape(name), pins))
    return ports, instances


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


# Random simulation of a netlist from its registers and ports

class Simulation:
    def __init__(self, ports, instances, cells, constants):
        self.instances = instances
        self.driver = {}
        self.sources = {}
        self.constants = {port: (MASK if value else 0) for port, value in constants.items()}
        compiled = {}
        combinational = []
        for index, (cell, name, pins) in enumerate(instances):
            info = cells.get(cell)
            if info is None:
                raise ValueError(f"no library cell {cell} for {name}")
            outputs = [pin for pin in pins if pin not in info["inputs"]]
            for pin in outputs:
                self.driver[pins[pin]] = (index, pin)
            if info["sequential"]:
                for pin in outputs:
                    function = info["functions"].get(pin, "")
                    if "IQN" in function:
                        self.sources[pins[pin]] = (name, True)
                    elif "IQ" in function:
                        self.sources[pins[pin]] = (name, False)
                    else:
                        self.sources[pins[pin]] = (f"{name}/{pin}", False)
                continue
            if cell not in compiled:
                compiled[cell] = {pin: compile_function(function, info["inputs"])
                                  for pin, function in info["functions"].items()}
            combinational.append((index, compiled[cell], [pins.get(pin) for pin in info["inputs"]],
                                  {pin: pins[pin] for pin in outputs if pin in compiled[cell]}))
        for port in ports["input"]:
            if port not in self.constants:
                self.sources[port] = (port, False)
        self.order = self.topological(combinational)

    # Evaluate every net from a word for each source key
    def run(self, words):
        self.values = dict(self.constants)
        for net, (key, invert) in self.sources.items():
            value = words(key)
            self.values[net] = (MASK ^ value) if invert else value
        for index, functions, inputs, outputs in self.order:
            vector = [self.values.get(net, 0) if net is not None else 0 for net in inputs]
            for pin, net in outputs.items():
                self.values[net] = functions[pin](vector)

    def topological(self, combinational):
        by_output = {}
        for entry in combinational:
            for net in entry[3].values():
                by_output[net] = entry
        order = []
        state = {}
        for entry in combinational:
            stack = [(entry, 0)]
            while stack:
                current, stage = stack.pop()
                key = current[0]
                if stage == 0:
                    if state.get(key) == 2:
                        continue
                    if state.get(key) == 1:
                        raise ValueError("combinational loop")
                    state[key] = 1
                    stack.append((current, 1))
                    for net in current[2]:
                        before = by_output.get(net)
                        if before is not None and state.get(before[0]) != 2:
                            stack.append((before, 0))
                else:
                    if state.get(key) != 2:
                        state[key] = 2
                        order.append(current)
        return order


# Random words in blocks of different bias, so that wide decodes also switch
BLOCKS = 8
BLOCK = RANDOM // BLOCKS
BLOCK_MASK = (1 << BLOCK) - 1
BIASES = [(1, "and"), (1, "and"), (2, "and"), (2, "or"), (3, "and"), (3, "or"), (5, "and"), (5, "or")]


def biased_random(key):
    generator = random.Random(key)
    value = 0
    for block, (depth, kind) in enumerate(BIASES):
        word = generator.getrandbits(BLOCK)
        for _ in range(depth - 1):
            other = generator.getrandbits(BLOCK)
            word = (word & other) if kind == "and" else (word | other)
        value |= (word & BLOCK_MASK) << (block * BLOCK)
    return value


# A net whose value switches often enough to stand for a match
def switches(value, least=8):
    ones = bin(value).count("1")
    return least <= ones <= PATTERNS - least


# Endpoints: data pins of registers and clock gates, macro inputs, outputs
def endpoints(ports, instances, cells):
    points = {}
    for cell, name, pins in instances:
        info = cells.get(cell)
        if not info["sequential"]:
            continue
        if "ff" in info.get("kind", "") or "D" in info["inputs"] or "ENA" in info["inputs"]:
            chosen = [pin for pin in ("D", "ENA") if pin in pins]
        else:
            chosen = [pin for pin in info["inputs"] if pin in pins]
        for pin in chosen:
            points[f"{name}/{pin}"] = pins[pin]
    for port in ports["output"]:
        points[port] = port
    return points


def main():
    parser = argparse.ArgumentParser(description="derive a change of a routed netlist and map it onto its spare cells")
    parser.add_argument("--routed", required=True, help="routed netlist of the release")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout of the release")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spares", required=True, help="settings that give a spare cluster's masters")
    parser.add_argument("--constants", nargs="*", default=["scan_en=0", "test_mode=0"])
    parser.add_argument("--work", required=True, help="folder for the patch's own synthesis")
    parser.add_argument("--out", required=True, help="plan for the layout step (Tcl)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--points", help="points where a comparison of the two netlists differs")
    parser.add_argument("--patched", required=True, help="copy of the routed netlist with the change, for its proof")
    parser.add_argument("--ignore", nargs="*", default=["scan_out*"], help="endpoints left out, such as scan outputs")
    parser.add_argument("--kept-layers", nargs="*", default=["M5"], help="routing layers that the change keeps as they are")
    parser.add_argument("--most-inputs", type=int, default=6, help="most release nets besides the old data in one correction")
    args = parser.parse_args()

    masters = spare_masters(args.spares)
    args.spare_flop = next((master for master in masters if master.startswith("SDF")), None)
    args.spare_masters = [master for master in masters if not master.startswith("SDF")]
    if args.spare_flop is None or not args.spare_masters:
        fail(f"{args.spares} gives no spare flop or no spare gate")
    constants = {}
    for entry in args.constants:
        name, value = entry.split("=")
        constants[name] = int(value)

    log(f"reading liberty ({len(args.liberty)} files)")
    cells = liberty_cells(args.liberty)
    log(f"reading {args.routed} and {args.new}")
    routed_ports, routed = read_netlist(args.routed)
    new_ports, new = read_netlist(args.new)
    old_sim = Simulation(routed_ports, routed, cells, constants)
    new_sim = Simulation(new_ports, new, cells, constants)
    old_points = endpoints(routed_ports, routed, cells)
    new_points = endpoints(new_ports, new, cells)

    # Added registers become spare flops; their state is a new source
    ignored = lambda point: any(re.fullmatch(pattern.replace("*", ".*"), point) for pattern in args.ignore)
    added = [point for point in sorted(new_points) if point not in old_points and not ignored(point)]
    removed = sorted(point for point in old_points if point not in new_points and not ignored(point)
                     and not point.split("/")[0].startswith("spare_"))
    if removed:
        for point in removed[:20]:
            log(f"  only in the release {point}")
        fail("the release has endpoints that the new netlist lacks")
    new_flops = {}
    for point in added:
        name, pin = point.rsplit("/", 1)
        if pin != "D":
            fail(f"added endpoint {point} is not a register's data pin")
        new_flops[name] = point
        log(f"  added register {name}")

    # First run: random states in blocks of different bias
    base_words = {}

    def random_word(key):
        if key not in base_words:
            base_words[key] = biased_random(f"{args.seed}:{key}")
        return base_words[key]

    log(f"simulating both netlists on {RANDOM} random states")
    old_sim.run(random_word)
    new_sim.run(random_word)
    changed = [point for point in sorted(new_points) if point in old_points and not ignored(point)
               and new_sim.values.get(new_points[point], 0) != old_sim.values.get(old_points[point], 0)]
    if args.points:
        for line in Path(args.points).read_text().splitlines():
            point = re.sub(r":data$", "/D", line.strip())
            if not point:
                continue
            if point not in new_points or point not in old_points:
                fail(f"point {point} of the comparison is not an endpoint of both netlists")
            if point not in changed:
                log(f"  {point} differs in the comparison but not on the random states")
                changed.append(point)
    for point in changed:
        log(f"  changed {point}")
    if not changed and not added:
        fail("the new netlist equals the release at every endpoint")

    # Witnesses: states where a changed point differs or feels an added register
    witnesses = 0
    for point in changed:
        witnesses |= new_sim.values[new_points[point]] ^ old_sim.values[old_points[point]]
    for flop in new_flops:
        before = {point: new_sim.values[new_points[point]] for point in changed}
        flipped = lambda key, flop=flop: (RANDOM_MASK ^ random_word(key)) if key == flop else random_word(key)
        new_sim.run(flipped)
        for point in changed:
            witnesses |= before[point] ^ new_sim.values[new_points[point]]
        new_sim.run(random_word)
    witnesses &= RANDOM_MASK
    bases = [bit for bit in range(RANDOM) if (witnesses >> bit) & 1][:32]
    if changed and not bases:
        fail("no random state tells the changed points apart; the derivation needs a witness")
    log(f"{len(bases)} witness states; second run on {RANDOM} states near them")

    # Second run: the first states and, after them, states near the witnesses
    generator = random.Random(f"{args.seed}:near")
    picks = {base: 0 for base in bases}
    for index in range(RANDOM):
        if bases:
            picks[bases[index % len(bases)]] |= 1 << index
    words = {}

    def full_word(key):
        if key not in words:
            first = random_word(key)
            near = 0
            for base, positions in picks.items():
                if (first >> base) & 1:
                    near |= positions
            flips = generator.getrandbits(RANDOM)
            for _ in range(4):
                flips &= generator.getrandbits(RANDOM)
            words[key] = first | ((near ^ flips) << RANDOM)
        return words[key]

    for key in sorted({key for key, _ in old_sim.sources.values()} | {key for key, _ in new_sim.sources.values()}):
        full_word(key)
    old_sim.run(full_word)
    new_sim.run(full_word)
    flop_states = {flop: full_word(flop) for flop in new_flops}

    # Signatures of the release's nets
    by_signature = {}
    for net, value in old_sim.values.items():
        if net.startswith("spare_"):
            continue
        by_signature.setdefault(value, []).append(net)
    places = read_places(args.def_file)
    old_driver = {}
    old_loads = {}
    for cell, name, pins in routed:
        info = cells[cell]
        for pin, net in pins.items():
            if pin in info["inputs"]:
                old_loads.setdefault(net, []).append(name)
            else:
                old_driver[net] = name

    # Patch logic as a Verilog module over release nets
    inputs = {}
    assigns = []
    targets = {}

    def input_port(kind, detail):
        key = (kind, detail)
        if key not in inputs:
            inputs[key] = f"in_{len(inputs)}"
        return inputs[key]

    # Changed points: the old data corrected by the fewest release nets
    literal_nets = [net for net, value in old_sim.values.items() if not net.startswith("spare_") and switches(value)]
    for number, point in enumerate(changed):
        target = new_sim.values[new_points[point]]
        old_net = old_points[point]
        old_value = old_sim.values[old_net]
        difference = target ^ old_value
        fixed = [("net", old_net, old_value)] + [("flop", flop, MASK ^ state) for flop, state in flop_states.items()]
        # Cover the differing states with literals, fewest false states first
        def literal(value):
            if (difference & ~value & MASK) == 0:
                return value
            if (difference & value) == 0:
                return MASK ^ value
            return None

        cover = MASK
        for _, _, value in fixed:
            implied_value = literal(value)
            if implied_value is not None:
                cover &= implied_value
        chosen = []
        found = None
        while True:
            table = consistent(fixed + [("net", net, old_sim.values[net]) for net in chosen], target)
            if table is not None:
                found = (fixed + [("net", net, old_sim.values[net]) for net in chosen], table)
                break
            if len(chosen) == args.most_inputs:
                break
            best = None
            for net in literal_nets:
                if net == old_net or net in chosen:
                    continue
                implied_value = literal(old_sim.values[net])
                if implied_value is None:
                    continue
                false = bin(cover & implied_value & ~difference & MASK).count("1")
                if best is None or false < best[0]:
                    best = (false, net, implied_value)
            if best is None:
                break
            chosen.append(best[1])
            cover &= best[2]
            log(f"    takes {best[1]}: {best[0]} states left outside the difference")
        if not found:
            fail(f"no correction of {point} with up to {args.most_inputs} release nets")
        columns, table = found
        names = []
        for position, (kind, detail, value) in enumerate(columns):
            if kind == "net" and position > 0:
                names.append(input_port("candidates", tuple(sorted(by_signature.get(value, [detail])))))
            else:
                names.append(input_port(kind, detail))

        # The old data, often the latest input, enters at the last gate where
        # the states seen allow: an OR with it, or an AND, the states never
        # seen taken as free
        def product(row, skip=None):
            return "(" + " & ".join(name if (row >> k) & 1 else f"~{name}"
                                    for k, name in enumerate(names) if k != skip) + ")"

        if all(value for row, value in table.items() if row & 1):
            rest = [product(row, 0) for row, value in sorted(table.items()) if value and not row & 1]
            expression = f"{names[0]} | {' | '.join(rest) if rest else chr(48)}"
            form = "the old data or a correction"
        elif not any(value for row, value in table.items() if not row & 1):
            rest = [product(row, 0) for row, value in sorted(table.items()) if value and row & 1]
            expression = f"{names[0]} & ({' | '.join(rest) if rest else chr(48)})"
            form = "the old data and a correction"
        else:
            terms = [product(row) for row, value in sorted(table.items()) if value]
            expression = " | ".join(terms) if terms else "0"
            form = "a table of the inputs"
        output = f"out_{len(targets)}"
        assigns.append(f"  assign {output} = {expression};")
        targets[point] = output
        log(f"  {point} = f({', '.join(detail for _, detail, _ in columns)}), {form}")

    # Added registers: the new netlist's cone down to nets that the release has
    for flop, point in new_flops.items():
        region = []
        frontier = {}
        seen = set()
        stack = [new_points[point]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            value = new_sim.values.get(net)
            if net in new_sim.sources:
                key, invert = new_sim.sources[net]
                if key in new_flops:
                    frontier[net] = ("flop", key, invert)
                    continue
            if value is not None and switches(value) and value in by_signature:
                frontier[net] = ("net", by_signature[value], False)
                continue
            if value is not None and switches(value) and (MASK ^ value) in by_signature:
                frontier[net] = ("net", by_signature[MASK ^ value], True)
                continue
            if net not in new_sim.driver:
                if value in (0, MASK):
                    frontier[net] = ("constant", value == MASK, False)
                    continue
                fail(f"net {net} of the new netlist has no driver and no match")
            index, _ = new_sim.driver[net]
            cell, name, pins = new[index]
            info = cells[cell]
            if info["sequential"]:
                fail(f"the cone of {point} reaches {name} ({cell}), which the release lacks")
            region.append(index)
            for pin in info["inputs"]:
                if pin in pins:
                    stack.append(pins[pin])
        log(f"  {point}: {len(set(region))} gates down to {len(frontier)} release nets")
        local = {}

        def ref(net):
            if net in frontier:
                kind, detail, invert = frontier[net]
                if kind == "constant":
                    return "1'b1" if detail else "1'b0"
                if kind == "flop":
                    port = input_port("flop", detail)
                    return port if invert else f"~{port}"
                port = input_port("candidates", tuple(sorted(detail)))
                return f"~{port}" if invert else port
            if net not in local:
                local[net] = f"w_{len(targets)}_{len(local)}"
            return local[net]

        for index in sorted(set(region)):
            cell, name, pins = new[index]
            info = cells[cell]
            for pin, function in info["functions"].items():
                expression = function
                for position, input_pin in enumerate(info["inputs"]):
                    expression = re.sub(rf"\b{input_pin}\b", f"@{position}@", expression)
                for position, input_pin in enumerate(info["inputs"]):
                    expression = expression.replace(f"@{position}@", f"({ref(pins[input_pin])})")
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                assigns.append(f"  assign {ref(pins[pin])} = {expression};")
        output = f"out_{len(targets)}"
        assigns.append(f"  assign {output} = {ref(new_points[point])};")
        for wire in local.values():
            assigns.insert(0, f"  wire {wire};")
        targets[point] = output

    # Anchor: the changed registers and the release nets that the patch reads
    anchor_points = [places[point.split("/")[0]] for point in changed if point.split("/")[0] in places]
    for (kind, detail) in inputs:
        if kind == "net" and old_driver.get(detail) in places:
            anchor_points.append(places[old_driver[detail]])
        if kind == "candidates":
            best = detail[0]
            if old_driver.get(best) in places:
                anchor_points.append(places[old_driver[best]])
    if not anchor_points:
        fail("no placed cell anchors the change")
    anchor = (sum(p[0] for p in anchor_points) / len(anchor_points),
              sum(p[1] for p in anchor_points) / len(anchor_points))

    # Spare clusters by distance from the anchor
    clusters = {}
    for cell, name, pins in routed:
        found = re.match(r"^(spare_\d+)_(\w+)$", name)
        if not found or found.group(2) == "tie":
            continue
        tie = f"{found.group(1)}_low"
        if any(net != tie for pin, net in pins.items() if pin in cells[cell]["inputs"] and pin != "CLK"):
            continue
        clusters.setdefault(found.group(1), []).append((cell, name))
    cluster_place = {}
    for cluster, members in clusters.items():
        points = [places[name] for _, name in members if name in places]
        cluster_place[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    order = sorted(clusters, key=lambda c: abs(cluster_place[c][0] - anchor[0]) + abs(cluster_place[c][1] - anchor[1]))
    home = cluster_place[order[0]]
    log(f"anchor at ({anchor[0]:.1f}, {anchor[1]:.1f}) um; nearest spare cluster {order[0]} "
        f"at ({home[0]:.1f}, {home[1]:.1f}) um")

    # Of equal release nets, one without wire on a kept layer, then the
    # deepest in its buffer tree, then the nearest
    upper = nets_on_layers(args.def_file, set(args.kept_layers))

    def distance(net):
        names = [old_driver.get(net)] + old_loads.get(net, [])
        return (net in upper, min((abs(places[n][0] - home[0]) + abs(places[n][1] - home[1])
                                   for n in names if n in places), default=math.inf))

    # A net's root through buffers, so that a choice stays within one buffer tree
    old_cells = {name: (cell, pins) for cell, name, pins in routed}

    def buffer_root(net):
        return buffer_chain(net)[-1]

    def buffer_chain(net):
        chain = [net]
        for _ in range(64):
            driver = old_driver.get(net)
            if driver is None or not old_cells[driver][0].startswith("BUF"):
                break
            net = old_cells[driver][1]["A"]
            chain.append(net)
        return chain

    port_nets = {}
    buffered = {}
    for (kind, detail), port in inputs.items():
        if kind == "candidates":
            nearest = min(detail, key=lambda net: distance(net)[1])
            same_tree = [net for net in detail if buffer_root(net) == buffer_root(nearest)]
            # A copy without wire on a kept layer, nearest first. Where it lies
            # higher in the buffer tree than the deepest copy, a spare buffer
            # makes up the stages left out, to keep hold on short paths.
            chosen = min(same_tree, key=distance)
            deepest = max(len(buffer_chain(net)) for net in same_tree)
            port_nets[port] = ("net", chosen)
            if len(buffer_chain(chosen)) < deepest:
                buffered[port] = deepest - len(buffer_chain(chosen))
        else:
            port_nets[port] = (kind, detail)

    # Synthesize the patch onto the spare masters
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    module_ports = list(inputs.values()) + list(targets.values())
    verilog = [f"module eco_patch({', '.join(module_ports)});"]
    verilog += [f"  input {port};" for port in inputs.values()]
    verilog += [f"  output {port};" for port in targets.values()]
    verilog += assigns + ["endmodule", ""]
    (work / "patch.v").write_text("\n".join(verilog))
    spare_liberty = work / "spares.lib"
    write_spare_liberty(args.liberty, args.spare_masters, spare_liberty)
    script = (f"read_verilog {work / 'patch.v'}\n"
              f"synth -top eco_patch -flatten\n"
              f"abc -liberty {spare_liberty}\n"
              f"opt_clean -purge\n"
              f"stat -liberty {spare_liberty}\n"
              f"write_verilog -noattr {work / 'patch_mapped.v'}\n")
    (work / "patch.ys").write_text(script)
    log("mapping the patch onto the spare masters")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "patch_yosys.log"), "-s", str(work / "patch.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"patch synthesis failed: {result.stderr[-500:]}")
    mapped_ports, mapped = read_netlist(work / "patch_mapped.v", assigns=True)
    mapped_assigns = read_assigns(work / "patch_mapped.v")

    # Spares by master, nearest cluster first
    available = {}
    for cluster in order:
        for cell, name in sorted(clusters[cluster]):
            available.setdefault(cell, []).append(name)
    flops = {}
    for flop in sorted(new_flops):
        if not available.get(args.spare_flop):
            fail("no spare flop is left")
        flops[flop] = available[args.spare_flop].pop(0)
    plan_cells = []
    for cell, name, pins in mapped:
        if not available.get(cell):
            fail(f"no spare {cell} is left for the patch")
        plan_cells.append((cell, available[cell].pop(0), pins))

    # Spare buffers ahead of the inputs that take a copy high in its tree
    buffer_master = next((master for master in args.spare_masters if master.startswith("BUF")), None)
    for port, stages in sorted(buffered.items()):
        source = port_nets[port][1]
        for stage in range(stages):
            if buffer_master is None or not available.get(buffer_master):
                fail(f"no spare buffer is left for {source}")
            output = f"eco_{port}_delay{stage}"
            plan_cells.append((buffer_master, available[buffer_master].pop(0), {"A": f"@{source}", "Y": f"@{output}"}))
            source = output
        port_nets[port] = ("net", source)

    def release_net(net):
        if net.startswith("@"):
            return net[1:]
        net = resolve(net, mapped_assigns)
        if net in port_nets:
            kind, detail = port_nets[net]
            return f"eco_{flops[detail]}_qn" if kind == "flop" else detail
        if net in ("1'b0", "1'b1"):
            fail("the patch drives a constant")
        return "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", net)

    # Edits of the routed netlist
    edits = {}
    for cell, spare, pins in plan_cells:
        edits[spare] = {pin: release_net(net) for pin, net in pins.items()}
    for flop, spare in flops.items():
        edits.setdefault(spare, {})["D"] = release_net(targets[new_flops[flop]])
        edits[spare]["QN"] = f"eco_{spare}_qn"
    for point in changed:
        name, pin = point.rsplit("/", 1)
        edits.setdefault(name, {})[pin] = release_net(targets[point])
    write_patched(args.routed, args.patched, edits, {spare: flop for flop, spare in flops.items()})
    log(f"patched copy of the routed netlist written to {args.patched}")

    # Plan for the layout step and the report
    plan = ["# Plan of the functional change onto spare cells, written by eco_spares.py"]
    plan.append("set eco_cells {")
    report = [f"Functional change of {args.top} onto spare cells", ""]
    report.append(f"Changed endpoints: {', '.join(changed) or 'none'}")
    report.append(f"Added registers: {', '.join(new_flops) or 'none'}")
    report.append("")
    report.append("Spare cells used:")
    for cell, spare, pins in plan_cells:
        connections = " ".join(f"{pin}={release_net(net)}" for pin, net in sorted(pins.items()))
        plan.append(f"  {{{spare} {cell} {{{connections}}}}}")
        report.append(f"  {spare} ({cell}): {connections}")
    plan.append("}")
    plan.append("set eco_flops {")
    for flop, spare in flops.items():
        plan.append(f"  {{{spare} {{{flop}}} {edits[spare]['D']} {edits[spare]['QN']}}}")
        report.append(f"  {spare} ({args.spare_flop}) as {flop}: D={edits[spare]['D']} QN={edits[spare]['QN']}")
    plan.append("}")
    plan.append("set eco_points {")
    for point in changed:
        name, pin = point.rsplit("/", 1)
        plan.append(f"  {{{{{name}}} {pin} {edits[name][pin]}}}")
        report.append(f"  {point} now takes {edits[name][pin]}")
    plan.append("}")
    counts = {}
    for cell, spare, pins in plan_cells:
        counts[cell] = counts.get(cell, 0) + 1
    for flop in flops:
        counts[args.spare_flop] = counts.get(args.spare_flop, 0) + 1
    used_clusters = sorted({spare.rsplit("_", 2)[0] for _, spare, _ in plan_cells}
                           | {spare.rsplit("_", 2)[0] for spare in flops.values()})
    report.append("")
    report.append("Spares used by master: " + ", ".join(f"{cell} {count}" for cell, count in sorted(counts.items())))
    report.append("Clusters used: " + ", ".join(used_clusters))
    # Nets of the change that have wire on a kept layer keep their wires
    kept = sorted({net for pins in edits.values() for net in pins.values()} & upper)
    plan.append("set eco_kept_wires {")
    for net in kept:
        plan.append(f"  {{{net}}}")
    plan.append("}")
    report.append("Nets with wire on " + "/".join(args.kept_layers) + " that keep it: " + (", ".join(kept) or "none"))
    Path(args.out).write_text("\n".join(plan) + "\n")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    log(f"plan written to {args.out}")


# Masters of a spare cluster, from the settings' list of masters and counts
def spare_masters(path):
    found = re.search(r"set\s+spare_mix\s*\{(.*?)\}", Path(path).read_text(), flags=re.S)
    if not found:
        fail(f"no spare_mix in {path}")
    words = [line.split("#")[0].split() for line in found.group(1).splitlines()]
    return [entry[0] for entry in words if len(entry) == 2]


# Subsets of a list, at most a number of them
def combinations_limited(items, size, limit):
    from itertools import combinations, islice
    return islice(combinations(items, size), limit)


# Table of a target over some columns, or None where two states clash
def consistent(columns, target):
    table = {}
    rows = [(0, MASK)]
    for position, (_, _, value) in enumerate(columns):
        next_rows = []
        for row, mask in rows:
            for bit, part in ((1, mask & value), (0, mask & ~value & MASK)):
                if part:
                    next_rows.append((row | (bit << position), part))
        rows = next_rows
    for row, mask in rows:
        ones = target & mask
        if ones and ones != mask:
            return None
        table[row] = 1 if ones else 0
    return table


# Copy of a netlist with some instances connected anew and renamed
def write_patched(path, out, edits, renames):
    text = Path(path).read_text()
    nets = set()
    for instance, pins in edits.items():
        escaped = re.escape(instance if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", instance) else "\\" + instance + " ")
        found = re.search(rf"(\n\s*[A-Za-z0-9_]+\s+){escaped}\s*\((.*?)\);", text, flags=re.S)
        if not found:
            fail(f"instance {instance} is not in {path}")
        connections = dict(re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s?|[^()\s]*)\s*\)", found.group(2)))
        for pin, net in pins.items():
            connections[pin] = net
            if net.startswith("eco_"):
                nets.add(net)
        name = renames.get(instance, instance)
        shown = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "
        body = ",\n    ".join(f".{pin}({net.strip()})" for pin, net in connections.items())
        text = text[:found.start()] + f"{found.group(1)}{shown} ({body});" + text[found.end():]
    declarations = "".join(f" wire {net};\n" for net in sorted(nets))
    head, rest = text.split(");", 1)
    Path(out).write_text(head + ");\n" + declarations + rest.lstrip("\n"))


# Library of the spare masters alone, for the patch's synthesis
def write_spare_liberty(paths, masters, out):
    header = None
    blocks = {}
    for path in paths:
        with open_text(path) as handle:
            lines = handle.readlines()
        depth = 0
        start = None
        name = None
        for number, line in enumerate(lines):
            found = re.match(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
            if found and depth == 1:
                if header is None:
                    header = lines[:number]
                start, name = number, found.group(1)
            depth += line.count("{") - line.count("}")
            if start is not None and depth == 1:
                if name in masters and name not in blocks:
                    blocks[name] = lines[start:number + 1]
                start = None
    missing = [master for master in masters if master not in blocks]
    if missing or header is None:
        fail(f"no library cell for spare masters {missing}")
    with open(out, "w") as handle:
        handle.writelines(header)
        for master in masters:
            handle.writelines(blocks[master])
        handle.write("}\n")


def resolve(net, assigns):
    while net in assigns:
        net = assigns[net]
    return net


def read_assigns(path):
    assigns = {}
    for left, right in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", Path(path).read_text()):
        assigns[unescape(left)] = unescape(right)
    return assigns


# Nets whose routing has a segment on one of some layers
def nets_on_layers(path, layers):
    found = set()
    inside = False
    net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("NETS"):
                inside = True
                continue
            if text.startswith("END NETS"):
                break
            if not inside:
                continue
            if text.startswith("- "):
                net = unescape(text.split()[1].replace("\\", ""))
            for layer in re.findall(r"(?:ROUTED|FIXED|NEW)\s+(\S+)", text):
                if layer in layers:
                    found.add(net)
    return found


def read_places(path):
    places = {}
    scale = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            found = re.match(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                places[unescape(found.group(1).replace("\\", ""))] = (int(found.group(2)) / scale, int(found.group(3)) / scale)
    return places


if __name__ == "__main__":
    main()
