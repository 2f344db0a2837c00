"""Fan-in cones that a functional ECO brings from a new netlist into a routed one

Both netlists are flat. Every register, clock gate, SRAM, port and constant
is a leaf, named alike in both. A net's form is its gate's function over the
forms of its inputs, with buffers seen through and sizes and thresholds
ignored. An endpoint (an input pin of a register, clock gate or SRAM, or an
output port) whose form differs between the netlists has changed, and its
new cone is written out as cells to add, reusing every net of the routed
netlist that already has the form that the cone needs.
"""

import argparse
import collections
import re
import sys

import design_files

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeregfile)")
BUFFER = re.compile(r"^(BUF|HB\d)")
TIE = re.compile(r"^TIE(HI|LO)")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d")


# Forms of both netlists share one table, so that a form is a small number
# and equal forms are equal numbers
FORMS = {}
KEYS = []


def intern(key):
    number = FORMS.get(key)
    if number is None:
        number = FORMS[key] = len(KEYS)
        KEYS.append(key)
    return number


def function_of(master):
    """Cell name without its size and threshold."""
    return re.sub(r"x[0-9p]+_ASAP7.*$", "", master)


class Netlist:
    def __init__(self, module, pins_of):
        self.module = module
        self.driver = {}
        self.loads = collections.defaultdict(list)
        alias = {}

        # Join nets that an assign ties together
        def root(net):
            while net in alias:
                net = alias[net]
            return net
        for left, right in module.assigns:
            if root(left) != root(right):
                alias[root(left)] = root(right)
        self.root = root

        # Split bus pins (the SRAM's) into bits, as the LEF names them
        for name, (master, pins) in module.instances.items():
            directions = pins_of.get(master)
            if directions is None:
                raise SystemExit(f"eco_cones: no LEF pins for {master} ({name})")
            if any(len(bits) != 1 for bits in pins.values()):
                pins = {(f"{pin}[{len(bits) - 1 - index}]" if len(bits) > 1 else pin): [bit]
                        for pin, bits in pins.items() for index, bit in enumerate(bits)}
                module.instances[name] = (master, pins)
            for pin, bits in pins.items():
                net = root(bits[0])
                if directions.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in module.ports.items():
            for bit in module.port_bits(port):
                if direction == "input":
                    self.driver[root(bit)] = ("port", bit)
        self.forms = {}

    def master(self, name):
        return self.module.instances[name][0]

    def pin_net(self, name, pin):
        return self.root(self.module.instances[name][1][pin][0])

    def form(self, net, pins_of):
        """Interned form of a net, computed without recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.forms:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.forms[current] = self.intern(("const", current))
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.forms[current] = self.intern(("undriven", current))
                stack.pop()
                continue
            name, pin = source
            if name == "port":
                self.forms[current] = self.intern(("port", pin))
                stack.pop()
                continue
            master = self.master(name)
            if TIE.match(master):
                self.forms[current] = self.intern(("const", "1'b1" if master.startswith("TIEHI") else "1'b0"))
                stack.pop()
                continue
            if SEQUENTIAL.match(master):
                self.forms[current] = self.intern(("leaf", name, pin))
                stack.pop()
                continue
            inputs = [(p, self.root(bits[0])) for p, bits in self.module.instances[name][1].items()
                      if pins_of[master].get(p) != "OUTPUT"]
            waiting = [n for _, n in inputs if n not in self.forms]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            if BUFFER.match(master):
                self.forms[current] = self.forms[inputs[0][1]]
                continue
            function = function_of(master)
            if SYMMETRIC.match(function):
                operands = tuple(sorted(self.forms[n] for _, n in inputs))
            else:
                operands = tuple((p, self.forms[n]) for p, n in sorted(inputs))
            self.forms[current] = self.intern((function, pin, operands))
        return self.forms[net]

    def intern(self, key):
        return intern(key)


def endpoints(netlist, pins_of):
    """Input pins of every register, clock gate and SRAM, and every output port bit."""
    points = {}
    for name, (master, pins) in netlist.module.instances.items():
        if not SEQUENTIAL.match(master):
            continue
        for pin, bits in pins.items():
            if pins_of[master].get(pin) != "OUTPUT":
                points[(name, pin)] = netlist.root(bits[0])
    for port, direction in netlist.module.ports.items():
        if direction == "output":
            for bit in netlist.module.port_bits(port):
                points[("port", bit)] = netlist.root(bit)
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--points", required=True, help="points that differ, one a line, as the equivalence checker names them")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist-out", help="the routed netlist with the cells added and the endpoints moved")
    parser.add_argument("--out", required=True, help="Tcl file of the cells and connections to add")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(10000)

    pins_of = {name: {pin: data["direction"] for pin, data in macro["pins"].items()}
               for name, macro in design_files.read_lef(args.lef).items()}
    print("eco_cones: reading the netlists")
    new = Netlist(design_files.read_verilog([args.new])[args.top], pins_of)
    routed = Netlist(design_files.read_verilog([args.routed])[args.top], pins_of)

    # Endpoints that the equivalence checker found to differ
    # A register's point is its data pin. A clock gate's points (its data and
    # its latch input) both stand for its enable and test enable pins.
    new_points = endpoints(new, pins_of)
    changed = []
    for line in open(args.points):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, _, kind = line.rpartition(":")
        if kind not in ("data", "input") or name not in new.module.instances:
            raise SystemExit(f"eco_cones: cannot read point '{line}'")
        if name not in routed.module.instances:
            raise SystemExit(f"eco_cones: {name} is not in the routed netlist")
        master = new.master(name)
        pins = ["ENA", "SE"] if master.startswith("ICG") else ["D"] if kind == "data" else []
        if not pins or any(pin not in new.module.instances[name][1] for pin in pins):
            raise SystemExit(f"eco_cones: point '{line}' names no pin of {master}")
        for pin in pins:
            if (name, pin) not in changed:
                changed.append((name, pin))
    print(f"eco_cones: {len(changed)} endpoints changed")

    # Nets of the routed netlist by form, for reuse
    # A net's form is computed only where the cone asks, so build the index
    # from every endpoint's cone of the routed netlist once.
    for net in list(routed.driver):
        routed.form(net, pins_of)
    by_form = {}
    for net, form in routed.forms.items():
        source = routed.driver.get(net)
        if source is None or net.startswith("1'b"):
            continue
        by_form.setdefault(form, source)

    # Walk each changed endpoint's new cone back to leaves or reusable nets
    cells = {}
    connections = []
    new_nets = {}
    reused = {}

    def source_of(net):
        form = new.form(net, pins_of)
        key = KEYS[form]
        if key[0] == "const":
            return ("const", key[1])
        if form in by_form:
            reused[form] = by_form[form]
            name, pin = by_form[form]
            return ("port", pin) if name == "port" else ("driver", name, pin)
        if key[0] in ("leaf", "port", "undriven"):
            raise SystemExit(f"eco_cones: leaf {key} of the new netlist is not in the routed one")
        if net in new_nets:
            return ("net", new_nets[net])
        new_nets[net] = f"eco_net_{len(new_nets)}"
        name, pin = new.driver[net]
        master = new.master(name)
        cell = f"eco_cell_{len(cells)}"
        cells[name] = (cell, master, name)
        connections.append((cell, pin, ("net", new_nets[net])))
        for input_pin, bits in new.module.instances[name][1].items():
            if pins_of[master].get(input_pin) == "OUTPUT":
                continue
            connections.append((cell, input_pin, source_of(new.root(bits[0]))))
        return ("net", new_nets[net])

    hookups = []
    for point in changed:
        name, pin = point
        if name == "port":
            raise SystemExit(f"eco_cones: output port {pin} changed; this script connects only cell pins")
        hookups.append((name, pin, source_of(new_points[point])))

    # Write the cells, their pins and the endpoints' new sources as Tcl lists
    def tcl(source):
        return "{" + " ".join(source) + "}"
    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_cones.py: cells and connections of the ECO\n")
        out.write("set eco_cells {\n")
        for synth_name, (cell, master, _) in cells.items():
            out.write(f"  {{{cell} {master} {{{synth_name}}}}}\n")
        out.write("}\nset eco_pins {\n")
        for cell, pin, source in connections:
            out.write(f"  {{{cell} {pin} {tcl(source)}}}\n")
        out.write("}\nset eco_endpoints {\n")
        for name, pin, source in hookups:
            out.write(f"  {{{{{name}}} {pin} {tcl(source)}}}\n")
        out.write("}\n")
    with open(args.report, "w") as report:
        report.write(f"endpoints changed: {len(changed)}\n")
        for name, pin in changed:
            report.write(f"  changed {name}/{pin}\n")
        report.write(f"cells to add: {len(cells)}\n")
        for synth_name, (cell, master, _) in cells.items():
            report.write(f"  add {cell} {master} (synthesized as {synth_name})\n")
        report.write(f"routed nets reused: {len(reused)}\n")
    removed, rerouted = predict(routed, pins_of, cells, connections, hookups)
    with open(args.report, "a") as report:
        report.write(f"cells left without loads: {len(removed)}\n")
        for name in sorted(removed):
            report.write(f"  remove {name}\n")
        report.write(f"nets whose pins change: {rerouted}\n")
    print(f"eco_cones: {len(removed)} cells to remove, {rerouted} nets whose pins change")
    if args.netlist_out:
        write_netlist(args.routed, routed.module, cells, connections, hookups, args.netlist_out)
    print(f"eco_cones: {len(changed)} endpoints changed, {len(cells)} cells to add, {len(reused)} routed nets reused")


def predict(routed, pins_of, cells, connections, hookups):
    """Gates of the routed netlist that the change leaves without loads, and
    the count of nets whose pins change, as the layout script finds them."""
    loads = {net: set(pins) for net, pins in routed.loads.items()}
    driven = collections.defaultdict(set)
    for net, (name, pin) in routed.driver.items():
        if name != "port":
            driven[name].add(net)
    changed_nets = set()

    def net_of(source):
        if source[0] == "net":
            return source[1]
        if source[0] == "port":
            return routed.root(source[1])
        return routed.root(routed.module.instances[source[1]][1][source[2]][0])
    for cell, pin, source in connections:
        net = net_of(source)
        changed_nets.add(net)
        loads.setdefault(net, set()).add((cell, pin))
    for name, pin, source in hookups:
        old = routed.pin_net(name, pin)
        new = net_of(source)
        if old == new:
            continue
        loads[old].discard((name, pin))
        loads.setdefault(new, set()).add((name, pin))
        changed_nets.update((old, new))
    outputs = set(routed.module.ports)
    removed = set()
    swept = True
    while swept:
        swept = False
        for name, nets in driven.items():
            master = routed.master(name)
            if name in removed or SEQUENTIAL.match(master) or TIE.match(master) or re.match(r"^(TAP|FILL|DECAP)", master):
                continue
            if any(loads.get(net) or net.split("[")[0] in outputs for net in nets):
                continue
            removed.add(name)
            swept = True
            changed_nets.difference_update(nets)
            for pin, bits in routed.module.instances[name][1].items():
                if pins_of[master].get(pin) != "OUTPUT":
                    net = routed.root(bits[0])
                    loads[net].discard((name, pin))
                    changed_nets.add(net)
    changed_nets = {net for net in changed_nets if not net.startswith("1'b")
                    and (loads.get(net) or routed.driver.get(net, ("",))[0] not in removed)}
    return removed, len(changed_nets)


def verilog_name(module, name):
    """A net or instance name as Verilog writes it."""
    base = name.split("[")[0]
    if base in module.vectors or re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def write_netlist(path, module, cells, connections, hookups, out_path):
    """The routed netlist with the new cells, and each endpoint on its new net."""
    def net_of(source):
        if source[0] == "net":
            return source[1]
        if source[0] == "const":
            return source[1]
        if source[0] == "port":
            return verilog_name(module, source[1])
        return verilog_name(module, module.instances[source[1]][1][source[2]][0])
    text = open(path).read()
    for name, pin, source in hookups:
        match = re.search(re.escape(verilog_name(module, name)) + r"\s*\(", text)
        if not match:
            raise SystemExit(f"eco_cones: {name} not found in {path}")
        end = text.index(";", match.end())
        statement, count = re.subn(r"\.%s\s*\([^)]*\)" % pin, f".{pin}({net_of(source)})", text[match.start():end])
        if count != 1:
            raise SystemExit(f"eco_cones: {name}/{pin} not found once in {path}")
        text = text[:match.start()] + statement + text[end:]
    # Declare the new nets ahead of their first use, after the port list
    wires = [f"  wire {net};" for net in sorted({source[1] for _, _, source in connections if source[0] == "net"})]
    position = text.index(";", text.index("module ")) + 1
    text = text[:position] + "\n" + "\n".join(wires) + text[position:]
    lines = []
    pins = collections.defaultdict(list)
    for cell, pin, source in connections:
        pins[cell].append(f".{pin}({net_of(source)})")
    for cell, master, _ in cells.values():
        lines.append(f"  {master} {cell} ({', '.join(pins[cell])});")
    position = text.rindex("endmodule")
    text = text[:position] + "\n".join(lines) + "\n" + text[position:]
    open(out_path, "w").write(text)


if __name__ == "__main__":
    main()
