# ============================================================================
# layout_picture.py
# Unit map and placement density pictures of a block
# ============================================================================

import collections
import fnmatch
import os
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells_by_unit

folder = sys.argv[1]
width_pixels = 1200
bin_size = 20.0

# Unit colours, pairs of branches in one hue
unit_colours = [
    ("u_carrier_a", "u_carrier_a", 0x1f77b4),
    ("u_carrier_b", "u_carrier_b", 0x9ecae9),
    ("u_pilot_a", "u_pilot_a", 0x2ca02c),
    ("u_pilot_b", "u_pilot_b", 0x98df8a),
    ("u_interp_a", "u_interp_a", 0x6a3d9a),
    ("u_interp_b", "u_interp_b", 0xc5b0d5),
    ("u_bank_port_a*", "bank ports A", 0x00838f),
    ("u_bank_port_b*", "bank ports B", 0x80cbc4),
    ("u_bank_port_w*", "bank ports W", 0xdbdb8d),
    ("u_transform", "u_transform", 0xff7f0e),
    ("u_combiner", "u_combiner", 0xd62728),
    ("u_demapper", "u_demapper", 0x8c564b),
    ("u_symbol_ctrl", "u_symbol_ctrl", 0xe377c2),
    ("u_regs", "u_regs", 0xbcbd22),
    ("u_mbist", "u_mbist", 0xffd700),
    ("u_clock_reset", "u_clock_reset", 0x393b79),
    (cells_by_unit.glue, cells_by_unit.glue, 0x303030),
]
flow_cells = ("flow", "clock tree, repair", 0xb4b4b4)
spare_colours = [0xfdd0a2, 0x843c39, 0x637939, 0xe7969c]

macro_fill = 0xf2f2f2
ink = 0x202020
density_colours = [0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c,
                   0xfc4e2a, 0xe31a1c, 0xbd0026, 0x800026, 0x4a0014]

# ----------------------------------------------------------------------------
# Read the dump
# ----------------------------------------------------------------------------

die = core = None
instances = []
pins = []
with open(os.path.join(folder, "layout.tsv")) as file:
    for line in file:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "die":
            die = db.DBox(*map(float, fields[1].split()))
        elif fields[0] == "core":
            core = db.DBox(*map(float, fields[1].split()))
        elif fields[0] == "inst":
            name = fields[1].replace("\\[", "[").replace("\\]", "]")
            instances.append((name, fields[2], fields[3], db.DBox(*map(float, fields[4].split()))))
        elif fields[0] == "pin":
            pins.append((fields[1], db.DBox(*map(float, fields[2].split()))))
        else:
            raise SystemExit(f"ERROR: cannot read line {line[:80]!r} of layout.tsv")
if die is None or not instances:
    raise SystemExit("ERROR: layout.tsv holds no die or no instances")

netlist = cells_by_unit.Netlist(os.path.join(folder, "netlist.v"))
units, unreached = cells_by_unit.attribute(netlist, cells_by_unit.read_masters(), cells_by_unit.top_net_drivers())


# Cells that the flow inserted after synthesis are drawn in grey.
def synthesized(name):
    return re.fullmatch(r"_\d+_", name) is not None or "." in name or "$" in name


def colour_entry(name):
    if not synthesized(name):
        return flow_cells
    unit = units.get(name, cells_by_unit.glue)
    for entry in unit_colours:
        if fnmatch.fnmatchcase(unit, entry[0]):
            return entry
    entry = (unit, unit, spare_colours[len(unit_colours) % len(spare_colours)])
    unit_colours.append(entry)
    return entry


# Macro slots by instance name, from the floorplan settings
settings = open("flow/settings.tcl").read()
slot_text = re.search(r"set macro_slots \{(.*?)\}", settings, re.DOTALL)
if not slot_text:
    raise SystemExit("ERROR: flow/settings.tcl has no macro_slots")
words = slot_text.group(1).split()
slots = list(zip(words[0::2], words[1::2]))
halo = float(re.search(r"set macro_halo\s+([\d.]+)", settings).group(1))


def slot_of(name):
    for slot, pattern in slots:
        if fnmatch.fnmatchcase(name, pattern):
            return slot
    return "?"


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.layers = []

    def layer(self, fill, frame=None, width=1):
        index = self.layout.layer(len(self.layers), 0)
        self.layers.append((index, fill, frame if frame is not None else fill, width))
        return index

    # KLayout marks each text origin in the layer's frame colour, so text
    # layers take the macro fill, which hides the mark on both backgrounds.
    def text_layer(self):
        return self.layer(macro_fill)

    def box(self, layer, box):
        self.cell.shapes(layer).insert(box)

    def text(self, layer, text, x, y, height, anchor="left"):
        label = db.DText(text, db.DTrans(db.DVector(x, y)))
        label.size = height
        label.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                        "right": db.HAlign.HAlignRight}[anchor]
        label.valign = db.VAlign.VAlignCenter
        self.cell.shapes(layer).insert(label)

    def save(self, path, frame):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "2")
        view.set_config("text-color", "#202020")
        view.set_config("text-point-mode", "false")
        view.set_config("apply-text-trans", "true")
        view.show_layout(self.layout, False)
        for index, fill, frame_colour, width in self.layers:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(index).layer}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame_colour
            properties.dither_pattern = 0
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height_pixels = round(width_pixels * frame.height() / frame.width())
        view.save_image_with_options(path, width_pixels, height_pixels, 0, 1, 0, frame, False)
        return height_pixels


west_margin = 0.12 * die.width()
east_margin = 0.07 * die.width()
scale = (die.width() + west_margin + east_margin) / width_pixels
label_height = 12 * scale


def frame_for(legend_rows):
    return db.DBox(die.left - west_margin, die.bottom - 40 * scale - legend_rows * 22 * scale,
                   die.right + east_margin, die.top + 40 * scale)


def draw_frame(picture):
    picture.box(picture.layer(0xffffff, 0x606060, 1), die)


def draw_macros(picture):
    frame = picture.layer(macro_fill, ink, 2)
    labels = picture.text_layer()
    for name, master, kind, box in instances:
        if kind != "BLOCK":
            continue
        picture.box(frame, box)
        centre = box.center()
        picture.text(labels, slot_of(name), centre.x, centre.y + 2.2 * label_height, 3 * label_height, "centre")
        picture.text(labels, name.split(".")[0], centre.x, centre.y - 1.2 * label_height, label_height, "centre")


def draw_pins(picture):
    marks = picture.layer(ink)
    labels = picture.text_layer()
    depth = 4 * scale
    sides = collections.defaultdict(list)
    for name, box in pins:
        centre = box.center()
        distances = {"west": centre.x - die.left, "east": die.right - centre.x,
                     "south": centre.y - die.bottom, "north": die.top - centre.y}
        side = min(distances, key=distances.get)
        position = centre.y if side in ("west", "east") else centre.x
        if side in ("west", "east"):
            edge = die.left if side == "west" else die.right
            mark = db.DBox(edge - depth, position - scale / 2, edge + depth, position + scale / 2)
        else:
            edge = die.bottom if side == "south" else die.top
            mark = db.DBox(position - scale / 2, edge - depth, position + scale / 2, edge + depth)
        picture.box(marks, mark)
        sides[side].append((position, port_family(name)))

    # One label for each run of pins on a side
    gap = depth + 4 * scale
    for side, found in sides.items():
        found.sort()
        runs = [[found[0]]]
        for item in found[1:]:
            if item[0] - runs[-1][-1][0] > 20.0:
                runs.append([])
            runs[-1].append(item)
        for run in runs:
            middle = (run[0][0] + run[-1][0]) / 2
            families = list(dict.fromkeys(family for _, family in run))
            text = ("\n" if side in ("west", "east") else ", ").join(families)
            if side == "west":
                picture.text(labels, text, die.left - gap, middle, label_height, "right")
            elif side == "east":
                picture.text(labels, text, die.right + gap, middle, label_height, "left")
            elif side == "south":
                picture.text(labels, text, middle, die.bottom - gap - label_height, label_height, "centre")
            else:
                picture.text(labels, text, middle, die.top + gap + label_height, label_height, "centre")


def port_family(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for prefix in ("s_carrier_a", "s_carrier_b", "m_llr", "s_axil", "scan", "test", "mbist"):
        if base.startswith(prefix):
            return prefix
    return base


def draw_legend(picture, entries, columns, caption=None):
    labels = picture.text_layer()
    swatch = 11 * scale
    column_width = (die.width() + west_margin + east_margin - 20 * scale) / columns
    top = die.bottom - 50 * scale
    left = die.left - west_margin + 10 * scale
    if caption:
        picture.text(labels, caption, left, top, label_height)
        top -= 22 * scale
    for number, (label, layer) in enumerate(entries):
        row, column = divmod(number, columns)
        x = left + column * column_width
        y = top - row * 22 * scale
        picture.box(layer, db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        picture.text(labels, label, x + swatch + 5 * scale, y, label_height)


# ----------------------------------------------------------------------------
# Unit map
# ----------------------------------------------------------------------------

def unit_map(path):
    picture = Picture()
    draw_frame(picture)
    groups = collections.defaultdict(list)
    for name, master, kind, box in instances:
        if kind == "CORE":
            groups[colour_entry(name)].append(box)
    legend = []
    for entry in [flow_cells] + unit_colours:
        if entry not in groups:
            continue
        layer = picture.layer(entry[2])
        for box in groups[entry]:
            picture.box(layer, box)
        legend.append((entry[1], layer))
    draw_macros(picture)
    draw_pins(picture)
    columns = 6
    draw_legend(picture, legend, columns)
    height = picture.save(path, frame_for((len(legend) + columns - 1) // columns))
    counts = collections.Counter(entry[1] for entry in groups for _ in groups[entry])
    lost = sum(1 for name in unreached if synthesized(name))
    print(f"Wrote {path}, {width_pixels} x {height} pixels, {lost} synthesized cells feed nothing")
    for label, count in counts.most_common():
        print(f"  {label:<26} {count:>7}")


# ----------------------------------------------------------------------------
# Placement density
# ----------------------------------------------------------------------------

def density_map(path):
    columns = int(numpy.ceil(core.width() / bin_size))
    rows = int(numpy.ceil(core.height() / bin_size))
    used = numpy.zeros((rows, columns))
    blocked = numpy.zeros((rows, columns))

    def spread(box, grid):
        first_column = max(int((box.left - core.left) // bin_size), 0)
        last_column = min(int((box.right - core.left) // bin_size), columns - 1)
        first_row = max(int((box.bottom - core.bottom) // bin_size), 0)
        last_row = min(int((box.top - core.bottom) // bin_size), rows - 1)
        for row in range(first_row, last_row + 1):
            for column in range(first_column, last_column + 1):
                left = core.left + column * bin_size
                bottom = core.bottom + row * bin_size
                overlap = box & db.DBox(left, bottom, left + bin_size, bottom + bin_size)
                if not overlap.empty():
                    grid[row, column] += overlap.area()

    for name, master, kind, box in instances:
        if kind == "BLOCK":
            spread(box.enlarged(halo, halo) & core, blocked)
        elif kind == "CORE":
            spread(box, used)

    free = numpy.zeros((rows, columns))
    for row in range(rows):
        for column in range(columns):
            left = core.left + column * bin_size
            bottom = core.bottom + row * bin_size
            area = (db.DBox(left, bottom, left + bin_size, bottom + bin_size) & core).area()
            free[row, column] = area - blocked[row, column]

    picture = Picture()
    draw_frame(picture)
    levels = [picture.layer(colour) for colour in density_colours]
    open_bins = free > 0.25 * bin_size * bin_size
    density = numpy.where(open_bins, used / numpy.maximum(free, 1e-9), 0.0)
    for row in range(rows):
        for column in range(columns):
            if not open_bins[row, column]:
                continue
            level = min(int(density[row, column] * len(levels)), len(levels) - 1)
            left = core.left + column * bin_size
            bottom = core.bottom + row * bin_size
            picture.box(levels[level], db.DBox(left, bottom, left + bin_size, bottom + bin_size) & core)
    draw_macros(picture)
    draw_pins(picture)
    legend = [(f"{100 * step // len(levels)} to {100 * (step + 1) // len(levels)}%", layer)
              for step, layer in enumerate(levels)]
    columns_legend = 5
    caption = (f"Standard cell area in {bin_size:g} um bins, as a share of the bin area "
               f"outside the {halo:g} um macro halos")
    draw_legend(picture, legend, columns_legend, caption)
    height = picture.save(path, frame_for(1 + (len(legend) + columns_legend - 1) // columns_legend))
    values = density[open_bins]
    print(f"Wrote {path}, {width_pixels} x {height} pixels, {bin_size:g} um bins outside the macro halos")
    print(f"  cell area over free area: mean {values.mean():.1%}, 95th percentile "
          f"{numpy.percentile(values, 95):.1%}, highest {values.max():.1%}")


unit_map(os.path.join(folder, "layout.png"))
density_map(os.path.join(folder, "density.png"))
