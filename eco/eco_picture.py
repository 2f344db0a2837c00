"""Picture of a functional ECO: the die, its SRAMs, the cells added and the cells removed"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import design_files
import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the release")
    parser.add_argument("--after", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = design_files.read_lef(args.lef)
    before = design_files.read_def(args.before, sections=("COMPONENTS",))
    after = design_files.read_def(args.after, sections=("COMPONENTS",))
    dbu = after["dbu"]
    added = [name for name in after["components"] if name not in before["components"]]
    removed = [name for name in before["components"] if name not in after["components"]]
    added = [name for name in added if not after["components"][name]["master"].startswith("FILLER")]
    removed = [name for name in removed if not before["components"][name]["master"].startswith("FILLER")]

    # One layer each for the outline, the SRAMs, the added and the removed cells
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(("die", "sram", "added", "removed"), 1)}
    x0, y0, x1, y1 = after["die"]
    top.shapes(layers["die"]).insert(db.Box(x0, y0, x1, y1))

    # Draw each cell at least 1.5 um wide so that single cells show
    def draw(design, name, layer):
        entry = design["components"][name]
        width, height = macros[entry["master"]]["size"]
        x, y = entry["placed"]
        grow = max(0, int((1.5 - width) * dbu / 2))
        box = db.Box(x - grow, y - grow, x + int(width * dbu) + grow, y + int(height * dbu) + grow)
        top.shapes(layers[layer]).insert(box)
    for name, entry in after["components"].items():
        if macros.get(entry["master"], {}).get("class") == "BLOCK":
            draw(after, name, "sram")
    for name in added:
        draw(after, name, "added")
    for name in removed:
        draw(before, name, "removed")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout_from(layout) if hasattr(view, "load_layout_from") else None
    if index is None:
        path = args.out + ".gds"
        layout.write(path)
        view.load_layout(path)
    colours = {"die": 0x000000, "sram": 0x8fa8c8, "added": 0xd01010, "removed": 0x1040d0}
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
    view.save_image(args.out, 600, int(600 * (y1 - y0) / (x1 - x0)))
    if os.path.exists(args.out + ".gds"):
        os.remove(args.out + ".gds")
    print(f"eco_picture: {len(added)} cells added (red), {len(removed)} removed (blue): {args.out}")


if __name__ == "__main__":
    main()
