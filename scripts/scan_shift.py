#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist"""

import argparse
import glob
import os
import pathlib
import re
import shlex
import subprocess
import sys

import design_files
from bench_run import run_bench

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "scan_shift_tb.sv"
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
CLOCKS = {"core_clk": 0, "ring_clk": 1}
HELD_HIGH = ("scan_en", "test_mode", "core_rst_n", "ring_rst_n")


def fail(text):
    """Stop with a failure: the check cannot run or its input is wrong."""
    print(f"scan_shift: FAIL: {text}")
    sys.exit(1)


class TraceError(Exception):
    pass


def is_flop(master):
    return master.startswith("SDF")


class Design:
    def __init__(self, modules, lef_macros):
        self.modules = modules
        self.lef_pins = design_files.lef_pins(lef_macros)
        self.graphs = {}
        self.chains = {}

    def pins_of(self, master, pin, width):
        module = self.modules.get(master)
        if module is None:
            return self.lef_pins(master, pin, width)
        if pin not in module.ports:
            raise KeyError(f"no port {pin} on module {master}")
        direction = "OUTPUT" if module.ports[pin] == "output" else "INPUT"
        return [(bit, direction) for bit in module.port_bits(pin)]

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = design_files.module_connectivity(self.modules[name], self.pins_of)
        return self.graphs[name]

    def master(self, module, owner):
        return self.modules[module].instances[owner][0]

    def next_stages(self, module, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        graph = self.graph(module)
        frontier = [(net, 0)]
        seen = set()
        stages = []
        while frontier:
            current, parity = frontier.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for owner, pin in graph.loads.get(current, []):
                if owner == design_files.PORT:
                    if pin.startswith("scan_out["):
                        stages.append((owner, pin, parity))
                    continue
                master = self.master(module, owner)
                if is_flop(master) and pin == "SI":
                    stages.append((owner, pin, parity))
                elif master in self.modules and pin.startswith("scan_in["):
                    stages.append((owner, pin, parity))
                elif master.startswith(BUFFERS) and pin == "A":
                    frontier.append((graph.net_of.get((owner, "Y")), parity))
                elif master.startswith(INVERTERS) and pin == "A":
                    frontier.append((graph.net_of.get((owner, "Y")), parity ^ 1))
        return stages

    def clock_port(self, module, owner, pin):
        """The module port that clocks a pin, through buffers, inverters and clock gates."""
        graph = self.graph(module)
        net = graph.net_of.get((owner, pin))
        for _ in range(100):
            driver = graph.driver.get(net)
            if driver is None:
                return None
            if driver[0] == design_files.PORT:
                return driver[1]
            master = self.master(module, driver[0])
            source = "CLK" if master.startswith("ICG") else "A"
            net = graph.net_of.get((driver[0], source))
        return None

    def chain(self, module, index):
        """Length, inversions, clock ports and flops of one chain of a module.

        Every scan flop counts as one inversion, because SDFH has only QN and
        holds the complement of its scan input, and so does every inverter on
        the path. A chain whose count is odd returns the complement of what
        was shifted in."""
        key = (module, index)
        if key in self.chains:
            return self.chains[key]
        graph = self.graph(module)
        net = graph.find(f"scan_in[{index}]")
        length, inversions, clocks, members = 0, 0, set(), []
        while True:
            stages = self.next_stages(module, net)
            if len(stages) != 1:
                where = ", ".join(f"{o}/{p}" for o, p, _ in stages) or "nothing"
                raise TraceError(f"{module} chain {index}: after {length} flops the chain reaches {where}")
            owner, pin, parity = stages[0]
            inversions += parity
            if owner == design_files.PORT:
                if pin != f"scan_out[{index}]":
                    raise TraceError(f"{module} chain {index} ends at {pin}")
                break
            master = self.master(module, owner)
            if is_flop(master):
                members.append(owner)
                length += 1
                inversions += 1
                clocks.add(self.clock_port(module, owner, "CLK"))
                net = graph.net_of.get((owner, "QN"))
            else:
                inner = int(re.search(r"\[(\d+)\]", pin).group(1))
                inner_length, inner_inversions, inner_clocks, _ = self.chain(master, inner)
                length += inner_length
                inversions += inner_inversions
                clocks.update(self.clock_port(module, owner, clock) for clock in inner_clocks)
                net = graph.net_of.get((owner, f"scan_out[{inner}]"))
            if length > 10 ** 6:
                raise TraceError(f"{module} chain {index} loops")
        if len(clocks) != 1 or None in clocks:
            raise TraceError(f"{module} chain {index} is clocked by {sorted(map(str, clocks))}")
        self.chains[key] = (length, inversions, clocks, members)
        return self.chains[key]


def write_models(kit_dir, out_dir):
    """The kit's cell models, with copies renamed for the LVT and SLVT cells."""
    sources = sorted(glob.glob(str(pathlib.Path(kit_dir).resolve() / "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        fail(f"no cell models in {kit_dir}")
    out_dir.mkdir(parents=True, exist_ok=True)
    files = list(sources)
    for flavour in ("L", "SL"):
        for source in sources:
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", open(source).read())
            target = out_dir / f"{pathlib.Path(source).stem}_{flavour}.v"
            target.write_text(text)
            files.append(str(target.resolve()))
    return files


def layout_netlist(level, build, stages, router, out):
    """Write the netlist of a level's latest layout database with the router."""
    found = [stage for stage in stages if (pathlib.Path(build) / level / f"{stage}.odb").is_file()]
    if not found:
        fail(f"{level}: no layout database among {', '.join(stages)}")
    database = pathlib.Path(build) / level / f"{found[-1]}.odb"
    netlist = out / "netlist" / f"{level}_{found[-1]}.v"
    netlist.parent.mkdir(parents=True, exist_ok=True)
    log = netlist.with_suffix(".log")
    environment = dict(os.environ, SETTINGS=str(ROOT / "flow" / "settings" / f"{level}.tcl"),
                       NETLIST_DB=str(database), NETLIST_OUT=str(netlist))
    command = shlex.split(router) + [str(ROOT / "scripts" / "write_netlist.tcl")]
    print(f"scan_shift: writing the netlist of {database}: {' '.join(command)}")
    with open(log, "w") as output:
        code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment).returncode
    if code != 0 or not netlist.is_file():
        print("".join(open(log).readlines()[-20:]), end="")
        fail(f"{level}: no netlist written from {database}")
    return str(netlist)


def dut_instance(module, chain_count):
    lines = [f"  {module.name} dut ("]
    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        if port in CLOCKS:
            connections.append(f"    .{port}({port})")
        elif port == "scan_in":
            connections.append(f"    .scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(f"    .scan_out(scan_out)")
        elif port in HELD_HIGH:
            connections.append(f"    .{port}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines.append("  );")
    width = len(module.port_bits("scan_in"))
    if width != chain_count:
        fail(f"{module.name} has {width} scan inputs for {chain_count} chains")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", help="netlist of the level; without it, one is written from its latest layout")
    parser.add_argument("--partition-netlists", nargs="*", default=[])
    parser.add_argument("--partitions", nargs="*", default=[], help="levels whose latest layouts the level instantiates")
    parser.add_argument("--stages", nargs="*", default=[], help="layout stages, earliest first")
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--router", help="router command, given a Tcl script")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--chains", type=int, default=5)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, given a file list and the top")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.netlist is None:
        if not args.router or not args.stages:
            fail("give a netlist, or the layout stages and the router")
        args.netlist = layout_netlist(args.level, args.build, args.stages, args.router, out)
        args.partition_netlists += [layout_netlist(part, args.build, args.stages, args.router, out) for part in args.partitions]
    netlists = [args.netlist] + args.partition_netlists
    for path in netlists + args.lef + [args.sram_model]:
        if not pathlib.Path(path).is_file():
            fail(f"{path} is missing")

    # Trace every chain of the netlist
    print(f"scan_shift: reading {', '.join(netlists)}")
    try:
        modules = design_files.read_verilog(netlists)
    except ValueError as error:
        fail(f"{error}")
    if args.level not in modules:
        fail(f"no module {args.level} in {args.netlist}")
    design = Design(modules, design_files.read_lef(args.lef))
    rows = []
    try:
        for index in range(args.chains):
            length, inversions, clocks, members = design.chain(args.level, index)
            clock = next(iter(clocks))
            if clock not in CLOCKS:
                raise TraceError(f"chain {index} is clocked by {clock}")
            rows.append((length, inversions % 2, CLOCKS[clock]))
            print(f"scan_shift: chain {index} traced: {length} flops on {clock}, {inversions} inversions "
                  f"({len(members)} of the level's own)")
        for name, module in modules.items():
            # Spare flops stay out of the chains until a change puts them to use
            spares = {n for n, (m, _) in module.instances.items() if is_flop(m) and re.match(r"spare_\d+_", n)}
            flops = {n for n, (m, _) in module.instances.items() if is_flop(m)} - spares
            if not flops:
                continue
            chained = set()
            for index in range(args.chains):
                chained.update(design.chain(name, index)[3])
            left = sorted(flops - chained)
            spliced = spares & chained
            print(f"scan_shift: {name}: {len(flops)} scan flops, {len(left)} outside every chain, "
                  f"{len(spares - spliced)} spare flops left out, {len(spliced)} used spare flops in a chain")
            if left:
                raise TraceError(f"{name}: {left[0]} and {len(left) - 1} more flops are in no chain")
    except (TraceError, KeyError) as error:
        print(f"scan_shift: {args.level}: FAIL: {error}")
        sys.exit(1)
    if any(length == 0 for length, _, _ in rows):
        print(f"scan_shift: {args.level}: FAIL: a chain holds no flop")
        sys.exit(1)

    # Write the chain table, the instance and the file list
    def table(values):
        return "'{" + ", ".join(str(v) for v in values) + "}"
    (out / "scan_shift_chains.svh").write_text(
        f"localparam int CHAINS = {args.chains};\n"
        f"localparam int LENGTH [CHAINS] = {table(r[0] for r in rows)};\n"
        f"localparam bit INVERT [CHAINS] = {table(r[1] for r in rows)};\n"
        f"localparam bit RING_DOMAIN [CHAINS] = {table(r[2] for r in rows)};\n"
        f"localparam int LONGEST = {max(r[0] for r in rows)};\n")
    (out / "scan_shift_dut.svh").write_text(dut_instance(modules[args.level], args.chains))
    files = write_models(args.cell_models, out / "models")
    files += [str(pathlib.Path(args.sram_model).resolve())]
    files += [str(pathlib.Path(n).resolve()) for n in netlists]
    files += [f"+incdir+{out.resolve()}", str(BENCH)]
    (out / "files.f").write_text("\n".join(files) + "\n")

    # Simulate
    command = shlex.split(args.sim) + ["-f", str(out / "files.f"), "--top", "scan_shift_tb"]
    print(f"scan_shift: running {' '.join(command)}")
    log_path = out / "scan_shift.log"
    code, lines, seconds = run_bench(command, log_path, "scan_shift:", args.timeout)
    for line in lines:
        print(line)
    passed = [line for line in lines if line.endswith(": pass")]
    summary = [line for line in lines if line.startswith(("scan_shift: PASS", "scan_shift: FAIL"))]
    print(f"scan_shift: simulation took {seconds:.0f} s, log {log_path}")
    if code is None:
        print(f"scan_shift: {args.level}: FAIL: the simulation passed {args.timeout} s")
        sys.exit(1)
    if code != 0 or not summary or not summary[0].startswith("scan_shift: PASS") or len(passed) != args.chains:
        reason = "no summary from the bench" if not summary else f"exit {code}, {len(passed)} of {args.chains} chains pass"
        if not summary:
            print("".join(open(log_path).readlines()[-20:]))
        print(f"scan_shift: {args.level}: FAIL: {reason}")
        sys.exit(1)
    print(f"scan_shift: {args.level}: PASS: {args.chains} chains of up to {max(r[0] for r in rows)} flops shift")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"{type(error).__name__}: {error}")
