"""Spare cells of a layout against the spare plan

Spares are the cells named spare_NNN_*, where NNN numbers the cluster. Each
cluster must hold the plan's mix and one tie cell. A spare whose output
drives a load has been used by a change: each of its inputs must be on a
net, and at least one of them off its cluster's tie. Every input of an
unused gate or flop is tied through its own cluster's tie cell, and nothing
else hangs on that tie, except the flops' clock pins, which hang on the
clock's tree, reached from its port through buffers alone. Every output of
an unused spare is open. No point of the level's free
standard-cell area (its rows outside each macro or partition and its halo)
may lie farther than the plan's reach, in Manhattan distance, from a
cluster's centre (the mean of its cells' centres).
"""

import argparse
import collections
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files

SPARE = re.compile(r"^spare_(\d+)_")


def fail(text):
    print(f"spare_check: FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--targets", required=True, help="spare plan by level")
    parser.add_argument("--step", type=float, default=0.54, help="sample step along each row, um")
    args = parser.parse_args()

    # Read the plan
    for path in [args.def_file, args.targets] + args.lef:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    targets = tomllib.load(open(args.targets, "rb"))
    plan = targets.get("spares")
    level = targets.get(args.level, {}).get("spares")
    if plan is None or level is None:
        fail(f"no spare plan for {args.level} in {args.targets}")
    mix = collections.Counter(plan["mix"])
    mix[plan["tie"]] += 1
    failures = 0

    def result(ok, text):
        nonlocal failures
        print(f"spare_check: {args.level}: {'pass' if ok else 'FAIL'}: {text}")
        failures += not ok

    # Read the layout
    print(f"spare_check: reading {args.def_file}")
    macros = design_files.read_lef(args.lef)
    design = design_files.read_def(args.def_file)
    components = design["components"]
    missing = sorted({c["master"] for c in components.values()} - set(macros))
    if missing:
        fail(f"no LEF for {', '.join(missing[:3])}")
    if not design["rows"]:
        fail(f"{args.def_file} has no rows")
    dbu = design["dbu"]
    nets_of = collections.defaultdict(list)
    for net, connections in design["nets"].items():
        for component, pin in connections:
            nets_of[(component, pin)].append(net)

    # Group the spares by cluster
    clusters = collections.defaultdict(list)
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            clusters[match.group(1)].append(name)
    if not clusters:
        fail(f"{args.def_file} holds no spare cells")
    unplaced = [n for names in clusters.values() for n in names if components[n]["placed"] is None]
    if unplaced:
        fail(f"{unplaced[0]} and {len(unplaced) - 1} more spares are not placed")

    # Count by type
    total = collections.Counter(components[n]["master"] for names in clusters.values() for n in names)
    area = sum(macros[m]["size"][0] * macros[m]["size"][1] * count for m, count in total.items())
    print(f"spare_check: {args.level}: {len(clusters)} clusters, {sum(total.values())} cells, {area:.1f} um2")
    for master, count in sorted(total.items()):
        print(f"spare_check: {args.level}:   {count:5d} {master}")
    result(len(clusters) == level["clusters"], f"{len(clusters)} clusters, plan {level['clusters']}")
    wrong = [key for key, names in clusters.items()
             if collections.Counter(components[n]["master"] for n in names) != mix]
    result(not wrong, f"{len(clusters) - len(wrong)} of {len(clusters)} clusters hold the plan's mix of "
                      f"{sum(mix.values())} cells" + (f" (cluster {wrong[0]} does not)" if wrong else ""))

    # Ties and open outputs
    drivers = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = (component, pin)
            elif macros[components[component]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (component, pin)

    def clock_source(net):
        """The input port that drives a net through buffers, or None."""
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            if not components[driver[0]]["master"].startswith("BUF"):
                return None
            net = next(iter(nets_of.get((driver[0], "A"), [])), None)
        return None

    untied, shared, open_fail, clock_fail, ties = [], [], [], [], 0
    used, used_fail = collections.Counter(), []
    for key, names in sorted(clusters.items()):
        tie_cells = [n for n in names if components[n]["master"] == plan["tie"]]
        tie_nets = set()
        for tie in tie_cells:
            for pin, info in macros[plan["tie"]]["pins"].items():
                if info["direction"] == "OUTPUT":
                    tie_nets.update(nets_of.get((tie, pin), []))
        ties += len(tie_nets)
        for net in tie_nets:
            others = [(c, p) for c, p in design["nets"][net] if c not in names]
            if others:
                shared.append(f"{net} reaches {others[0][0]}/{others[0][1]}")
        for name in names:
            master = components[name]["master"]
            if master == plan["tie"]:
                continue
            pins = {pin: info for pin, info in macros[master]["pins"].items() if info["use"] not in ("POWER", "GROUND")}
            loaded = [n for pin, info in pins.items() if info["direction"] == "OUTPUT"
                      for n in nets_of.get((name, pin), []) if len(design["nets"][n]) > 1]
            if loaded:
                used[master] += 1
                inputs = {pin: nets_of.get((name, pin), []) for pin, info in pins.items()
                          if info["direction"] != "OUTPUT"}
                floating = [pin for pin, nets in inputs.items() if not nets]
                if floating:
                    used_fail.append(f"{name}/{floating[0]} is open")
                elif all(set(nets) & tie_nets for pin, nets in inputs.items()
                         if pin != plan.get("clock_pin", "CLK")):
                    used_fail.append(f"{name} drives {loaded[0]} with every input tied")
                clock = inputs.get(plan.get("clock_pin", "CLK"))
                if master.startswith(plan.get("flop_prefix", "SDF")) and (not clock or clock_source(clock[0]) != plan["clock"]):
                    clock_fail.append(f"{name}/{plan.get('clock_pin', 'CLK')}")
                continue
            for pin, info in macros[master]["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                nets = nets_of.get((name, pin), [])
                if info["direction"] == "OUTPUT":
                    loaded = [n for n in nets if len(design["nets"][n]) > 1]
                    if loaded:
                        open_fail.append(f"{name}/{pin} drives {loaded[0]}")
                elif pin == plan.get("clock_pin", "CLK") and master.startswith(plan.get("flop_prefix", "SDF")):
                    if not nets or clock_source(nets[0]) != plan["clock"]:
                        clock_fail.append(f"{name}/{pin}")
                elif not nets or not set(nets) & tie_nets:
                    untied.append(f"{name}/{pin}")
    spare_count = sum(len(names) - 1 for names in clusters.values())
    print(f"spare_check: {args.level}: {sum(used.values())} spares used, {spare_count - sum(used.values())} left"
          + "".join(f"; {count} {master}" for master, count in sorted(used.items())))
    result(not used_fail, f"every used spare ({sum(used.values())}) takes its inputs from the design"
                          + (f"; {used_fail[0]}" if used_fail else ""))
    result(not untied, f"every unused spare input tied through its cluster's tie cell ({ties} tie nets)"
                       + (f"; {untied[0]} and {len(untied) - 1} more are not" if untied else ""))
    result(not shared, "every tie net reaches its own cluster alone" + (f"; {shared[0]}" if shared else ""))
    result(not open_fail, "every unused spare output open" + (f"; {open_fail[0]} and {len(open_fail) - 1} more" if open_fail else ""))
    result(not clock_fail, f"every spare flop's clock pin on the {plan['clock']} tree, through buffers alone"
                           + (f"; {clock_fail[0]} and {len(clock_fail) - 1} more are not" if clock_fail else ""))

    # Reach over the free area
    halo = round(level.get("halo_um", plan.get("halo_um", 0.0)) * dbu)
    blocked = []
    for component in components.values():
        macro = macros[component["master"]]
        if macro["class"] != "BLOCK" or component["placed"] is None:
            continue
        x, y = component["placed"]
        width, height = macro["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        blocked.append((x - halo, y - halo, x + round(width * dbu) + halo, y + round(height * dbu) + halo))
    centres = []
    for names in clusters.values():
        xs, ys = [], []
        for name in names:
            width, height = macros[components[name]["master"]]["size"]
            x, y = components[name]["placed"]
            xs.append(x + width * dbu / 2)
            ys.append(y + height * dbu / 2)
        centres.append((sum(xs) / len(xs), sum(ys) / len(ys)))
    step = round(args.step * dbu)
    worst, worst_point, points = 0.0, None, 0
    for x0, y, x1 in design["rows"]:
        for x in range(x0, x1 + 1, step):
            if any(bx0 <= x <= bx1 and by0 <= y <= by1 for bx0, by0, bx1, by1 in blocked):
                continue
            points += 1
            near = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
            if near > worst:
                worst, worst_point = near, (x, y)
    if not points:
        fail(f"{args.def_file} has no free standard-cell area")
    where = f" at ({worst_point[0] / dbu:.1f}, {worst_point[1] / dbu:.1f})" if worst_point else ""
    result(worst / dbu <= level["reach_um"],
           f"farthest of {points} free points {worst / dbu:.1f} um from a cluster{where}, plan {level['reach_um']:.1f} um")

    if failures:
        print(f"spare_check: {args.level}: FAIL, {failures} checks")
        sys.exit(1)
    print(f"spare_check: {args.level}: PASS")


if __name__ == "__main__":
    main()
