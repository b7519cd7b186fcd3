#!/usr/bin/env python3

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from floorplan_check import read_def, read_lef  # noqa: E402
from spare_check import lef_paths  # noqa: E402

# layer, fill colour, frame colour
KINDS = {"block": (1, 0x505050, 0x909090), "cell": (2, 0x2a4d69, 0x2a4d69), "spare": (3, 0xff3030, 0xff3030)}


def main():
    parser = argparse.ArgumentParser(description="picture of a placed level with its spare groups marked")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    design = read_def(args.def_file)
    masters = read_lef(lef_paths(args.lef))
    dbu = design["dbu"]
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in KINDS.items()}
    outline = layout.layer(10, 0)
    x0, y0, x1, y1 = design["die"]
    top.shapes(outline).insert(db.Box(x0, y0, x1, y1))
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or component["at"] is None or "FILLER" in component["master"] or "TAPCELL" in component["master"]:
            continue
        width, height = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["at"]
        kind = "block" if master["class"].startswith("BLOCK") else "spare" if name.startswith(args.prefix) else "cell"
        grow = int(0.6 * dbu) if kind == "spare" else 0
        top.shapes(layers[kind]).insert(db.Box(x - grow, y - grow, x + int(width * dbu) + grow, y + int(height * dbu) + grow))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.load_layout_object(layout) if hasattr(view, "load_layout_object") else view.show_layout(layout, False)
    for kind, (number, fill, frame) in list(KINDS.items()) + [("outline", (10, 0x000000, 0xc0c0c0))]:
        props = lay.LayerPropertiesNode()
        props.source = "%d/0@1" % number
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = 1 if kind == "outline" else 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.out, args.width, height)
    print("wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
