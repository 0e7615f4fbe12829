#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--macro-def", action="append", default=[], help="a placed block drawn in place of its abstract")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--style", choices=["route", "cells"], default="route",
                    help="route: routing layers and cell outlines; cells: the placement by kind of cell")
parser.add_argument("--cell-kinds", action="store_true",
                    help="cells style: standard cells coloured by kind, not in one colour")
parser.add_argument("--row-macro", help="cells style: the master whose instances form the row between the strips")
parser.add_argument("--no-legend", action="store_true")
args = parser.parse_args()

for path in [args.def_file, *args.lef, *args.macro_def]:
    if not os.path.isfile(path):
        sys.exit(f"layout_picture: missing {path}")


def save(view, box, out, width):
    height = max(1, round(width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(out, width, height)
    return height


def new_view():
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    return view


def add_layer(view, layout, index, fill, frame=None, dither=0, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0"
    properties.source_layer_index = index
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# ROUTING STYLE
def draw_routes():
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # LEF paths are taken relative to the DEF, so pass them absolute.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_special_routing = False
    config.produce_obstructions = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (999/0)"
    blocks = []
    for path in args.macro_def:
        block = db.Layout()
        block.read(path, options)
        blocks.append(block)
    if blocks:
        config.macro_layouts = blocks
        config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    box = layout.top_cell().dbbox()

    # Outlines of the cells and macros, the routing layers from M1 up, and the die.
    view = new_view()
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.max_hier()
    colors = {"M1": 0xb0b0b0, "M2": 0x4a90d9, "M3": 0x5cb85c, "M4": 0xe0a030, "M5": 0xd9534f,
              "M6": 0x8e44ad, "M7": 0x16a085, "M8": 0x7f8c8d, "M9": 0x34495e, "OUTLINE": 0x9a9a9a}
    for layer in layout.layer_infos():
        name = layer.name.split(".")[0] if layer.name else str(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer.name}" if layer.name else f"{layer.layer}/{layer.datatype}"
        properties.source_layer_index = layout.layer(layer)
        base = next((value for key, value in colors.items() if name.startswith(key)), None)
        if base is None:
            continue
        properties.fill_color = base
        properties.frame_color = base
        properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
    height = save(view, box, args.out, args.width)
    return box, height


# LEF AND DEF
def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": ""}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
PIN_SHAPE = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACE = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_def(path):
    units = 1000
    die = None
    components = []
    pins = []
    section = None
    statement = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            values = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (values[0], values[1], values[2], values[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("PINS"):
            section = "pins"
        elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
            section = None
        elif section:
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            if section == "components":
                match = COMPONENT.match(statement)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, int(x), int(y), orient))
            else:
                shape = PIN_SHAPE.search(statement)
                place = PIN_PLACE.search(statement)
                if shape and place:
                    pins.append((*(int(value) for value in shape.groups()), *(int(value) for value in place.groups()[:2])))
            statement = ""
    return units, die, components, pins


# KINDS OF CELL
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_NAME = re.compile(r"(^|[._])(clk|clock)|clkbuf|clkload")
HOLD_NAME = re.compile(r"^(eco_)?hold\d*|^HB\d")
PORT_NAME = re.compile(r"^(input|output|feedthrough)")

KINDS = [
    # kind, colour, legend
    ("macro", 0xe4e4e4, "tile"),
    ("memory", 0x8e44ad, "payload memory"),
    ("physical", 0xf0f0f0, "fill and taps"),
    ("own", 0x138d75, "top's cells"),
    ("regfile", 0x2e86c1, "register file"),
    ("register", 0x1b2631, "other registers"),
    ("clock", 0xe74c3c, "clock tree"),
    ("hold", 0xf39c12, "hold cells"),
    ("port", 0x27ae60, "port buffers"),
    ("logic", 0xaab7b8, "logic"),
]


def kind_of(name, master, masters):
    lef_class = masters.get(master, {}).get("class", "")
    if lef_class.startswith("BLOCK"):
        return "macro" if master == args.row_macro or not args.row_macro else "memory"
    # Fill would hide the strips
    if PHYSICAL.match(master) or lef_class in ("CORE SPACER", "CORE WELLTAP", "ENDCAP"):
        return "physical" if args.cell_kinds else None
    if not args.cell_kinds:
        return "own"
    if master.startswith("ICG") or CLOCK_NAME.search(name):
        return "clock"
    if SEQUENTIAL.match(master):
        return "regfile" if name.startswith("u_regfile") else "register"
    if HOLD_NAME.match(name) or HOLD_NAME.match(master):
        return "hold"
    if PORT_NAME.match(name):
        return "port"
    return "logic"


def footprint(master, x, y, orient, masters, units):
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * units), y + round(height * units))


def label_of(name):
    first = re.split(r"[./]", name)[0]
    first = re.sub(r"^(u_|gen_|g_)", "", first)
    first = re.sub(r"\[(\d+)\]$", r" \1", first)
    return re.sub(r"([a-z])(\d+)$", r"\1 \2", first)


# CELLS STYLE
def draw_cells():
    masters = read_masters(args.lef)
    units, die, components, pins = read_def(args.def_file)
    missing = sorted({master for _, master, *_ in components if master not in masters})
    if missing:
        sys.exit(f"layout_picture: no LEF for {', '.join(missing[:5])}")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for number, (kind, _, _) in enumerate(KINDS, start=1)}
    for extra, number in (("die", 90), ("north", 91), ("row", 92), ("south", 93), ("pin", 94), ("text", 95),
                          ("frame", 96)):
        layers[extra] = layout.layer(number, 0)
    die_box = db.Box(*die)
    top.shapes(layers["die"]).insert(die_box)
    text_size = round(die_box.width() * (0.018 if die_box.width() > die_box.height() else 0.05))

    used = set()
    blocks = []
    for name, master, x, y, orient in components:
        kind = kind_of(name, master, masters)
        if kind is None:
            continue
        box = footprint(master, x, y, orient, masters, units)
        used.add(kind)
        top.shapes(layers[kind]).insert(box)
        if kind in ("macro", "memory"):
            top.shapes(layers["frame"]).insert(box)
            blocks.append((name, kind, box))

    # STRIPS
    # The row of blocks splits the core into the north strip, the row with its channels, and
    # the south strip, each drawn on a band of its own.
    row = [box for _, kind, box in blocks if kind == "macro"]
    if args.row_macro and row:
        low = min(box.bottom for box in row)
        high = max(box.top for box in row)
        top.shapes(layers["row"]).insert(db.Box(die_box.left, low, die_box.right, high))
        for band, name in ((db.Box(die_box.left, high, die_box.right, die_box.top), "north"),
                           (db.Box(die_box.left, die_box.bottom, die_box.right, low), "south")):
            top.shapes(layers[name]).insert(band)
            anchor = db.Trans(band.left + text_size // 2, band.top - round(text_size * 1.4))
            top.shapes(layers["text"]).insert(db.Text(f"{name} strip", anchor, text_size, 0))

    # LABELS
    for name, kind, box in blocks:
        size = text_size if kind == "macro" else round(text_size * 0.7)
        if kind == "memory":
            anchor = db.Trans(box.left, box.bottom - round(size * 1.3))
        else:
            anchor = db.Trans(box.left + size // 3, box.top - round(size * 1.4))
        top.shapes(layers["text"]).insert(db.Text(label_of(name), anchor, size, 0))

    # PINS
    # Each pin is drawn one unit deep into the die, so that dense groups show along the edges.
    depth = max(1, round(die_box.width() * 0.004))
    for x1, y1, x2, y2, x, y in pins:
        box = db.Box(x + x1, y + y1, x + x2, y + y2)
        if box.top >= die_box.top:
            box = db.Box(box.left, die_box.top - depth, box.right, die_box.top)
        elif box.bottom <= die_box.bottom:
            box = db.Box(box.left, die_box.bottom, box.right, die_box.bottom + depth)
        elif box.left <= die_box.left:
            box = db.Box(die_box.left, box.bottom, die_box.left + depth, box.top)
        else:
            box = db.Box(die_box.right - depth, box.bottom, die_box.right, box.top)
        top.shapes(layers["pin"]).insert(box)

    # LEGEND
    # Swatches under the die, for the kinds that the picture holds.
    picture = db.Box(die_box)
    if not args.no_legend:
        entries = [(kind, legend) for kind, _, legend in KINDS if kind in used]
        if any(kind == "macro" for kind, _ in entries) and args.row_macro:
            entries = [(kind, args.row_macro if kind == "macro" else legend) for kind, legend in entries]
        swatch = text_size
        per_line = 2 if die_box.width() < die_box.height() else 5
        column = die_box.width() // per_line
        for number, (kind, legend) in enumerate(entries):
            line, slot = divmod(number, per_line)
            x = die_box.left + slot * column
            y = die_box.bottom - (line + 1) * round(swatch * 2.0)
            top.shapes(layers[kind]).insert(db.Box(x, y, x + swatch, y + swatch))
            top.shapes(layers["frame"]).insert(db.Box(x, y, x + swatch, y + swatch))
            top.shapes(layers["text"]).insert(db.Text(legend, db.Trans(x + round(swatch * 1.4), y), swatch, 0))
        lines = (len(entries) + per_line - 1) // per_line
        picture = db.Box(die_box.left, die_box.bottom - lines * round(swatch * 2.0) - swatch // 2,
                         die_box.right, die_box.top)
    picture = picture.enlarged(round(die_box.width() * 0.01), round(die_box.width() * 0.01))

    # VIEW
    view = new_view()
    view.set_config("text-visible", "true")
    view.set_config("text-font", "1")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", str(text_size * layout.dbu))
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.max_hier()
    add_layer(view, layout, layers["north"], 0xdde8f5)
    add_layer(view, layout, layers["row"], 0xf7f7f7)
    add_layer(view, layout, layers["south"], 0xf6ead2)
    for kind, colour, _ in KINDS:
        add_layer(view, layout, layers[kind], colour)
    add_layer(view, layout, layers["frame"], 0xffffff, frame=0x34495e, dither=1, width=1)
    add_layer(view, layout, layers["pin"], 0x000000)
    add_layer(view, layout, layers["die"], 0xffffff, frame=0x000000, dither=1, width=2)
    add_layer(view, layout, layers["text"], 0x000000)
    height = save(view, db.DBox(picture.left * layout.dbu, picture.bottom * layout.dbu,
                                picture.right * layout.dbu, picture.top * layout.dbu), args.out, args.width)
    return die_box.to_dtype(layout.dbu), height


box, height = draw_cells() if args.style == "cells" else draw_routes()
print(f"layout_picture: {args.out}, {args.width} x {height} px, {box.width():.1f} x {box.height():.1f} um")
