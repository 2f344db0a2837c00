"""Readers for structural Verilog, LEF and DEF"""

import collections
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DIRECTIONS = ("input", "output", "inout")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = {}
        self.assigns = []

    def port_bits(self, name):
        """Bit names of a port, most significant first."""
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(token):
    width, value = token.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(width)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xXzZ" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xXzZ" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{b.lower()}" for b in bits]


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ValueError("netlist ends early")
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of a connection, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if token == ")":
            self.position -= 1
            return []
        name = plain(token)
        if self.peek() == "[" and not token.startswith("\\"):
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.port_bits(name)

    def module(self):
        module = Module(plain(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in DIRECTIONS:
                    continue
                if token not in (",",):
                    module.port_order.append(plain(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS or token in ("wire", "reg", "supply0", "supply1", "tri"):
                width = None
                if self.peek() == "[":
                    width = self.range()
                while True:
                    name = plain(self.take())
                    if width:
                        module.vectors[name] = width
                    if token in DIRECTIONS:
                        module.ports[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns += list(zip(left, right))
            elif token in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                raise ValueError(f"'{token}' in module {module.name} is not structural")
            else:
                master = token
                if self.peek() == "#":
                    self.take("#")
                    self.take("(")
                    depth = 1
                    while depth:
                        depth += {"(": 1, ")": -1}.get(self.take(), 0)
                name = plain(self.take())
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = plain(self.take())
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances[name] = (master, pins)


def read_verilog(paths):
    """Modules of structural Verilog files by name."""
    modules = {}
    for path in paths:
        parser = Parser(open(path).read())
        while parser.peek() is not None:
            token = parser.take()
            if token == "module":
                module = parser.module()
                modules[module.name] = module
    return modules


def read_lef(paths):
    """Macros of LEF files: size, class, and pins with direction, layers and shapes."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        in_port = in_obs = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"name": words[1], "size": (0.0, 0.0), "class": "", "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "OBS":
                in_obs = True
            elif in_obs:
                if key == "END":
                    in_obs = False
            elif key == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif key == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "PORT":
                in_port = True
            elif pin is not None and in_port and key == "LAYER":
                layer = words[1]
            elif pin is not None and in_port and key == "RECT":
                pin["shapes"].append((layer, tuple(float(w) for w in words[1:5])))
            elif key == "END":
                if in_port:
                    in_port = False
                elif pin is not None:
                    pin = None
                elif len(words) > 1 and words[1] == macro["name"]:
                    macro = None
    return macros


def def_name(word):
    return word.replace("\\", "")


def read_def(path, sections=("COMPONENTS", "PINS", "NETS")):
    """Units, die, rows, components, pins and net connections of a DEF."""
    design = {"dbu": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}}
    section = None
    statement = []
    skipping = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            key = words[0]
            if key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = key
                statement, skipping = [], False
            elif key == "UNITS":
                design["dbu"] = int(words[3])
            elif key == "DIEAREA":
                design["die"] = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif key == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section not in sections:
            continue
        for word in words:
            if word == ";":
                store(design, section, statement)
                statement, skipping = [], False
            elif skipping:
                continue
            elif section == "NETS" and word == "+":
                skipping = True
            else:
                statement.append(word)
    return design


def store(design, section, words):
    if len(words) < 2 or words[0] != "-":
        return
    name = def_name(words[1])
    if section == "COMPONENTS":
        entry = {"master": words[2], "placed": None, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                entry["placed"] = (int(words[index + 2]), int(words[index + 3]))
                entry["orient"] = words[index + 5]
        design["components"][name] = entry
    elif section == "PINS":
        entry = {"net": None, "direction": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = def_name(words[index + 1])
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
        design["pins"][name] = entry
    elif section == "NETS":
        connections = []
        index = 2
        while index + 3 < len(words) + 1 and words[index] == "(":
            connections.append((def_name(words[index + 1]), def_name(words[index + 2])))
            index += 4
        design["nets"][name] = connections


class Connectivity:
    """Drivers and loads of the nets of one module or one DEF, by bit."""

    def __init__(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_of = {}
        self.alias = {}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.alias[a] = b

    def add(self, owner, pin, net, output):
        net = self.find(net)
        self.net_of[(owner, pin)] = net
        if output:
            self.driver[net] = (owner, pin)
        else:
            self.loads[net].append((owner, pin))


PORT = "PORT"


def module_connectivity(module, pins_of):
    """Connectivity of a module, with its ports as owner PORT.

    pins_of(master, pin, width) gives the name and direction of each bit of an
    instance pin, most significant first."""
    graph = Connectivity()
    for left, right in module.assigns:
        graph.join(left, right)
    for port, direction in module.ports.items():
        for bit in module.port_bits(port):
            graph.add(PORT, bit, bit, direction == "input")
    for name, (master, pins) in module.instances.items():
        for pin, bits in pins.items():
            for (bit_pin, direction), bit in zip(pins_of(master, pin, len(bits)), bits):
                graph.add(name, bit_pin, bit, direction == "OUTPUT")
    return graph


def def_connectivity(design, pins_of):
    """Connectivity of a DEF's nets, with its pins as owner PORT."""
    graph = Connectivity()
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                graph.add(PORT, pin, net, direction == "INPUT")
            else:
                master = design["components"][owner]["master"]
                ((_, direction),) = pins_of(master, pin, 1)
                graph.add(owner, pin, net, direction == "OUTPUT")
    return graph


def lef_pins(macros):
    """A pins_of function for module_connectivity from LEF macros."""
    def pins_of(master, pin, width):
        pins = macros.get(master, {}).get("pins")
        if pins is None:
            raise KeyError(f"no LEF for {master}")
        if width == 1 and pin in pins:
            return [(pin, pins[pin]["direction"])]
        names = [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
        missing = [name for name in names if name not in pins]
        if missing:
            raise KeyError(f"no pin {missing[0]} on {master} in the LEFs")
        return [(name, pins[name]["direction"]) for name in names]
    return pins_of
