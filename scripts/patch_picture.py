"""Render a window of a routed GDS with KLayout and outline named instances of its DEF.

Used for the picture of the release 1.1 logic patch: the window around the new cells and the
loads moved to them, with the kit's layer colours, and the new and changed cells outlined.

Run as: python3 patch_picture.py GDS DEF PNG --lyp LAYERS.lyp --lef CELLS.lef
            --window X1 Y1 X2 Y2 (um) --mark NAME [--mark NAME ...] [--show LAYER/DT ...]
"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MARK_LAYER = (1000, 0)


def placements(def_file, names):
    """Each named instance's master, origin (DEF units), orientation and the DEF's units."""
    wanted = set(names)
    found = {}
    units = None
    with open(def_file) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            match = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and match.group(1) in wanted:
                found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    missing = wanted - set(found)
    if units is None or missing:
        sys.exit(f"patch_picture: not in the DEF: {', '.join(sorted(missing)) or 'UNITS'}")
    return found, units


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell LEFs for the outlines' sizes")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--mark", action="append", default=[], help="instance to outline")
    parser.add_argument("--show", action="append", default=[], help="layer/datatype to draw, e.g. 8/0; all if none")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes = {}
    for name in args.lef:
        with open(name) as handle:
            for macro, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S):
                sizes[macro] = (float(width), float(height))
    found, units = placements(args.def_file, args.mark)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    marks = layout.layer(*MARK_LAYER)
    for name, (master, x, y, orient) in found.items():
        if master not in sizes:
            sys.exit(f"patch_picture: no LEF size for {master} ({name})")
        width, height = sizes[master]
        # every orientation of a standard cell keeps its box on the placed origin
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x / units, y / units, x / units + width, y / units + height)
        top.shapes(marks).insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2,
                                           db.DPoint(box.right, box.bottom), box.p1], 0.25))
        top.shapes(marks).insert(db.DText(name, db.DTrans(db.DVector(box.left, box.top + 0.3))))
    scratch = os.path.splitext(args.png)[0] + ".oas"
    layout.write(scratch)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "1.0")
    view.load_layout(scratch, True)
    view.load_layer_props(args.lyp)
    view.add_missing_layers()
    shown = {tuple(int(part) for part in item.split("/")) for item in args.show}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        key = (properties.source_layer, properties.source_datatype)
        if key == MARK_LAYER:
            properties.fill_color = properties.frame_color = 0xd00000
            properties.width = 3
            properties.dither_pattern = 1
        elif shown and key not in shown:
            properties.visible = False
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.max_hier()
    x1, y1, x2, y2 = args.window
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    view.save_image(args.png, args.width, int(args.width * (y2 - y1) / (x2 - x1)))
    os.remove(scratch)
    print(f"wrote {args.png}")


if __name__ == "__main__":
    main()
