"""Render a placed or routed DEF to a PNG with KLayout: macros, cells by kind, and block pins."""

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

# fill and frame colours by kind of instance
KINDS = [
    ("macro", lambda name: name.startswith("RM_"), 0xb8c4d6, 0x34495e),
    ("flop", lambda name: "df" in name, 0xd35400, 0xd35400),
    ("buffer", lambda name: "_buf_" in name or "_dly" in name, 0x27ae60, 0x27ae60),
    ("tie", lambda name: "_tie" in name, 0x8e44ad, 0x8e44ad),
    ("logic", lambda name: True, 0x2e86c1, 0x2e86c1),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.abspath(name) for name in args.lef]
    options.lefdef_config.read_lef_with_def = False
    design = db.Layout()
    design.read(os.path.abspath(args.def_file), options)
    top = design.top_cell()

    # the reader leaves a macro without GDS empty, so sizes come from the LEF
    sizes = {}
    for name in args.lef:
        with open(name) as handle:
            for macro, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S):
                sizes[macro] = db.Box(0, 0, round(float(width) / design.dbu), round(float(height) / design.dbu))

    picture = db.Layout()
    picture.dbu = design.dbu
    canvas = picture.create_cell("picture")
    layers = {kind: picture.layer(index + 1, 0, kind) for index, (kind, _, _, _) in enumerate(KINDS)}
    die = picture.layer(20, 0, "die")
    pins = picture.layer(21, 0, "pins")
    outline = top.bbox()
    frame = 2000
    for side in (db.Box(outline.left, outline.bottom, outline.right, outline.bottom + frame),
                 db.Box(outline.left, outline.top - frame, outline.right, outline.top),
                 db.Box(outline.left, outline.bottom, outline.left + frame, outline.top),
                 db.Box(outline.right - frame, outline.bottom, outline.right, outline.top)):
        canvas.shapes(die).insert(side)

    for instance in top.each_inst():
        name = instance.cell.name
        if not name.startswith(("sg13g2_", "RM_")) or "_fill" in name or "_decap" in name:
            continue
        kind = next(kind for kind, test, _, _ in KINDS if test(name))
        if name in sizes:
            canvas.shapes(layers[kind]).insert(sizes[name].transformed(instance.trans))
    for layer_index in design.layer_indexes():
        info = design.get_info(layer_index)
        if "PIN" in (info.name or "") and not info.name.startswith("TopMetal"):
            for shape in top.shapes(layer_index).each():
                canvas.shapes(pins).insert(shape.bbox().enlarged(4000, 4000))

    scratch = os.path.splitext(args.png_file)[0] + ".oas"
    picture.write(scratch)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(scratch, True)
    view.max_hier()
    colours = {kind: (fill, frame) for kind, _, fill, frame in KINDS}
    colours["die"] = (0x000000, 0x000000)
    colours["pins"] = (0xc0392b, 0xc0392b)
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        kind = next((name for name in colours if name in properties.source), None)
        if kind:
            properties.fill_color, properties.frame_color = colours[kind]
            properties.dither_pattern = 0
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.zoom_fit()
    box = canvas.dbbox()
    view.save_image(args.png_file, args.width, int(args.width * box.height() / box.width()))
    os.remove(scratch)
    print(f"wrote {args.png_file}")


if __name__ == "__main__":
    main()
