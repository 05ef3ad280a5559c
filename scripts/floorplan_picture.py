#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# floorplan_picture.py  Floorplan picture of a placed or routed DEF
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_axi", 0x1f77b4), ("u_fetcher", 0xaec7e8), ("u_window", 0xff7f0e), ("u_sampler", 0xffbb78),
    ("u_decoder", 0x2ca02c), ("u_blend", 0x98df8a), ("u_tables", 0xd62728), ("u_interp", 0xff9896),
    ("u_encoder", 0x9467bd), ("u_frame", 0xc5b0d5), ("u_pixel_in", 0x8c564b), ("u_pixel_out", 0xc49c94),
    ("u_ingress", 0xe377c2), ("u_egress", 0xf7b6d2), ("u_ring", 0xbcbd22), ("u_clocks", 0x000000),
]
OTHER_COLOUR = 0xc8c8c8
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|\w+_delay\d+$)")
SPARE = re.compile(r"^spare_")
CLUSTER = re.compile(r"^u_clocks\.u_(\w+_tmux|pix_gfmux)\.")
SPARE_COLOUR = 0x000000

# Pin groups by name, in legend order
PIN_GROUPS = [
    ("AXI read, north", re.compile(r"^axi_(ar|r)"), 0x1f77b4),
    ("AXI write, north", re.compile(r"^axi_(aw|w|b)"), 0x17becf),
    ("pixel in, west", re.compile(r"^pixin_"), 0x8c564b),
    ("pixel out, east", re.compile(r"^pixout_"), 0xc49c94),
    ("ring, sync, reset, scan", re.compile(r"^(ring_|fs_|rst_|scan_)"), 0xbcbd22),
    ("clocks", re.compile(r"^(core_clk|pix_120|pix_90)$"), 0x000000),
]

# Nets wider than this (clocks, resets, scan enable) carry no unit
LOCAL_NET_PINS = 24


def unescape(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------
def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        master = None
        with open(lef) as lines:
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines, end):
    text = []
    for line in lines:
        if line.startswith(end):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": []}
    scale = 1000.0
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                design["die"] = (numbers[0], numbers[1], numbers[-2], numbers[-1])
            elif line.startswith("COMPONENTS"):
                for statement in statements(lines, "END COMPONENTS"):
                    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        design["components"][unescape(name)] = (master, float(x) / scale, float(y) / scale, orient)
            elif line.startswith("PINS"):
                for statement in statements(lines, "END PINS"):
                    match = re.match(r"- (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                    if match and not re.search(r"\+ USE (POWER|GROUND)", statement):
                        name, x, y = match.groups()
                        design["pins"][unescape(name)] = (float(x) / scale, float(y) / scale)
            elif line.startswith("NETS"):
                for statement in statements(lines, "END NETS"):
                    head = statement.split("+ ROUTED")[0]
                    members = [unescape(name) for name, _ in re.findall(r"\( (\S+) (\S+) \)", head)]
                    design["nets"].append([member for member in members if member != "PIN"])
    if "die" not in design or not design["components"]:
        sys.exit(f"floorplan_picture: no die area or components in {path}")
    return design


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
# Synthesis keeps the unit's prefix on registers, clock gates and macros
# alone. Every other cell takes the unit that most of its neighbours on local
# nets belong to.
def assign_units(design):
    prefixes = [unit for unit, _ in UNITS]
    unit_of = {}
    for name in design["components"]:
        prefix = name.split(".", 1)[0]
        if prefix in prefixes:
            unit_of[name] = prefix

    neighbours = defaultdict(list)
    for members in design["nets"]:
        cells = [member for member in members if member in design["components"]]
        if 2 <= len(cells) <= LOCAL_NET_PINS:
            for cell in cells:
                neighbours[cell].extend(other for other in cells if other != cell)

    for _ in range(30):
        found = {}
        for name, others in neighbours.items():
            if name in unit_of:
                continue
            votes = Counter(unit_of[other] for other in others if other in unit_of)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit_of.update(found)
    return unit_of


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=900)
    options = parser.parse_args()

    sizes = read_sizes(options.lef)
    design = read_def(options.def_file)
    unit_of = assign_units(design)
    left, bottom, right, top = design["die"]

    layout = db.Layout()
    layout.dbu = 0.001
    top_cell = layout.create_cell("floorplan")
    layer_of = {}

    def layer(key):
        if key not in layer_of:
            layer_of[key] = layout.layer(len(layer_of) + 1, 0)
        return layer_of[key]

    def box(key, x0, y0, x1, y1):
        top_cell.shapes(layer(key)).insert(db.DBox(x0, y0, x1, y1))

    # Labels as polygons of the standard font, so that they scale and turn
    font = db.TextGenerator.default_generator()

    def text(key, label, x, y, size=2.6, rotation=0, fit=None):
        shape = font.text(label, layout.dbu, size / font.dheight())
        frame = shape.bbox()
        if fit and frame.width() * layout.dbu > fit:
            shape = font.text(label, layout.dbu, size * fit / (frame.width() * layout.dbu) / font.dheight())
            frame = shape.bbox()
        origin = db.Vector(-frame.center().x if rotation else -frame.left, -frame.center().y)
        turn = db.ICplxTrans(1.0, 90.0 * rotation, False, db.Vector(round(x / layout.dbu), round(y / layout.dbu)))
        top_cell.shapes(layer(key)).insert(shape.moved(origin).transformed(turn))

    # Die and cells
    box("die", left, bottom, right, top)
    clock_cluster = None
    macros = []
    for name, (master, x, y, orient) in design["components"].items():
        if PHYSICAL.match(master) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith(("fakeram", "fakeregfile")):
            macros.append((name, x, y, x + width, y + height))
            continue
        if CLOCK_TREE.match(name):
            key = "clock_tree"
        elif SPARE.match(name):
            key = "spare"
        else:
            key = unit_of.get(name, "other")
        box(key, x, y, x + width, y + height)
        if CLUSTER.match(name):
            cell_box = db.DBox(x, y, x + width, y + height)
            clock_cluster = cell_box if clock_cluster is None else clock_cluster + cell_box

    # Macros, framed in their unit's colour
    for name, x0, y0, x1, y1 in macros:
        box("macro", x0, y0, x1, y1)
        box("macro_frame_" + name.split(".", 1)[0], x0, y0, x1, y1)
        label = name.rsplit(".u_macro", 1)[0]
        if y1 - y0 > x1 - x0:
            text("label", label, (x0 + x1) / 2, (y0 + y1) / 2, rotation=1, fit=0.9 * (y1 - y0))
        else:
            text("label", label, x0 + 0.6, (y0 + y1) / 2, fit=0.9 * (x1 - x0))

    # Clock cluster
    if clock_cluster is None:
        sys.exit("floorplan_picture: no clock mux cells placed")
    cluster = clock_cluster.enlarged(db.DVector(1.5, 1.5))
    box("cluster", cluster.left, cluster.bottom, cluster.right, cluster.top)
    text("label", "clock cluster", cluster.left, cluster.top + 2.0)

    # Pins by side, drawn larger than their shapes
    grouped = Counter()
    for name, (x, y) in design["pins"].items():
        for title, pattern, _ in PIN_GROUPS:
            if pattern.match(name):
                box("pins_" + title, x - 1.2, y - 1.2, x + 1.2, y + 1.2)
                grouped[title] += 1
                break
    if not grouped:
        sys.exit("floorplan_picture: no signal pins found")

    # Legend right of the die
    legend_x = right + 8.0
    row = top - 2.0
    step = 5.2
    entries = [(unit, colour, unit) for unit, colour in UNITS]
    entries += [("clock_tree", 0x555555, "clock tree buffers"), ("spare", SPARE_COLOUR, "spare cells"),
                ("other", OTHER_COLOUR, "unassigned")]
    entries += [("pins_" + title, colour, "pins " + title) for title, _, colour in PIN_GROUPS]
    for key, _, label in entries:
        box(key, legend_x, row - 3.0, legend_x + 3.0, row)
        text("legend", label, legend_x + 4.5, row - 1.5, size=2.4)
        row -= step
    if options.title:
        text("legend", options.title, left, top + 7.0, size=3.2)

    # View
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("floorplan").cell_index(), index)
    view.max_hier()

    colours = {unit: colour for unit, colour in UNITS}
    colours.update({"clock_tree": 0x555555, "spare": SPARE_COLOUR, "other": OTHER_COLOUR})
    colours.update({"pins_" + title: colour for title, _, colour in PIN_GROUPS})
    for key, layer_index in layer_of.items():
        info = layout.get_info(layer_index)
        properties = lay.LayerProperties()
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.dither_pattern = 0
        properties.transparent = False
        if key == "die":
            properties.fill_color = 0xffffff
            properties.frame_color = 0x000000
            properties.dither_pattern = 1
            properties.width = 2
        elif key == "macro":
            properties.fill_color = 0xeeeeee
            properties.frame_color = 0xeeeeee
        elif key.startswith("macro_frame_"):
            unit = key[len("macro_frame_"):]
            properties.frame_color = colours.get(unit, 0x000000)
            properties.dither_pattern = 1
            properties.width = 3
        elif key == "cluster":
            properties.frame_color = 0xff0000
            properties.dither_pattern = 1
            properties.width = 2
        elif key in ("label", "legend"):
            properties.fill_color = 0x000000
            properties.frame_color = 0x000000
        else:
            properties.fill_color = colours[key]
            properties.frame_color = colours[key]
        view.insert_layer(view.end_layers(), properties)

    extent = db.DBox(left - 4.0, bottom - 4.0, legend_x + 56.0, top + 11.0)
    height = int(options.width * extent.height() / extent.width())
    view.save_image_with_options(options.png, options.width, height, 0, 2, 0, extent, False)
    print(f"floorplan_picture: {options.png}, {len(unit_of)} cells by unit, "
          f"{len(macros)} macros, {sum(grouped.values())} pins")


if __name__ == "__main__":
    main()
