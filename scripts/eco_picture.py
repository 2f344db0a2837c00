"""Picture of a change on spare cells: the die, its SRAMs, the spares used and the wires laid anew"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_files
import eco_compare
import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the release")
    parser.add_argument("--after", required=True, help="DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = design_files.read_lef(args.lef)
    after = design_files.read_def(args.after)
    dbu = after["dbu"]
    _, old_nets, _ = eco_compare.read_def(args.before)
    _, new_nets, _ = eco_compare.read_def(args.after)
    changed = [net for net in new_nets if net[0] == "NETS" and new_nets[net] != old_nets.get(net)]

    # Spares whose output now drives a load
    used = []
    for name, entry in after["components"].items():
        if not name.startswith("spare_") or entry["master"].startswith("TIE"):
            continue
        pins = macros[entry["master"]]["pins"]
        for net, connections in after["nets"].items():
            if len(connections) > 1 and any(c == name and pins.get(p, {}).get("direction") == "OUTPUT"
                                            for c, p in connections):
                used.append(name)
                break

    # One layer each for the outline, the SRAMs, the used spares and the new wires
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("change")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(("die", "sram", "wire", "spare"), 1)}
    x0, y0, x1, y1 = after["die"]
    top.shapes(layers["die"]).insert(db.Box(x0, y0, x1, y1))

    def draw(name, layer, grow_um):
        entry = after["components"][name]
        width, height = macros[entry["master"]]["size"]
        x, y = entry["placed"]
        grow = int(grow_um * dbu)
        top.shapes(layers[layer]).insert(db.Box(x - grow, y - grow, x + int(width * dbu) + grow,
                                                y + int(height * dbu) + grow))

    for name, entry in after["components"].items():
        if macros.get(entry["master"], {}).get("class") == "BLOCK":
            draw(name, "sram", 0.0)
    for name in used:
        draw(name, "spare", 0.4)

    # Wires of the nets laid anew, drawn 0.3 um wide so that they show
    half = int(0.15 * dbu)
    for net in changed:
        for part in eco_compare.split_parts(new_nets[net]):
            part = re.sub(r"RECT\s*\([^)]*\)", "", part)
            points = []
            for x, y in [token.split()[:2] for token in part.replace(")", "(").split("(")[1::2] if token.strip()]:
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                top.shapes(layers["wire"]).insert(db.Box(min(ax, bx) - half, min(ay, by) - half,
                                                         max(ax, bx) + half, max(ay, by) + half))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    path = args.out + ".gds"
    layout.write(path)
    view.load_layout(path)
    colours = {"die": 0x000000, "sram": 0x8fa8c8, "wire": 0x1040d0, "spare": 0xd01010}
    for kind, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 1 if kind == "die" else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.out, 400, int(400 * (y1 - y0) / (x1 - x0)))
    os.remove(path)
    print(f"eco_picture: {len(used)} spares used (red), {len(changed)} nets laid anew (blue): {args.out}")


if __name__ == "__main__":
    main()
