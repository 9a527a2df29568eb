# ----------------------------------------------------------------
# layout_map.py
# Cell and wire density map of a database
# ----------------------------------------------------------------

# Run with openroad -python, which reads the database through odb and
# draws the picture through the KLayout module on the same Python path.

import math
import os
import re

import numpy
import odb
import pya

database_path = os.environ["DATABASE"]
image_path    = os.environ["IMAGE"]
bin_um        = float(os.environ.get("BIN_UM", "2.0"))
channel_um    = float(os.environ.get("CHANNEL_LIMIT_UM", "15.0"))
width_px      = int(os.environ.get("WIDTH_PX", "1200"))

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
design_name = block.getName()

# The final database carries the design's name, the others their stage's.
stage = os.path.splitext(os.path.basename(database_path))[0]
if stage == design_name:
    stage = "final"
dbu = block.getDbUnitsPerMicron()


def box_um(box):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


die = box_um(block.getDieArea())
die_width  = die[2] - die[0]
die_height = die[3] - die[1]

# ----------------------------------------------------------------
# Cells and macros
# ----------------------------------------------------------------

# Fill, decaps, taps and end caps are left out of the cell area.
physical_types = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE",
                  "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT",
                  "ENDCAP_BOTTOMRIGHT"}


# Synthesis keeps hierarchical names on flops and little else. A cell's
# module is its first scope, taken down through generate scopes, which
# carry an index (g_tile[5].u_bank).
def module_of(name):
    scopes = name.split(".")[:-1]
    for depth, scope in enumerate(scopes):
        if not re.search(r"\[\d+\]$", scope):
            return ".".join(scopes[:depth + 1])
    return None


columns = int(math.ceil(die_width / bin_um))
rows    = int(math.ceil(die_height / bin_um))

cell_x    = []
cell_y    = []
cell_area = []
macros    = []
modules   = {}
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    master = inst.getMaster()
    bounds = box_um(inst.getBBox())
    if master.isBlock():
        macros.append((inst.getName().replace("\\", ""), master.getName(), bounds))
        continue
    if master.getType() in physical_types or master.isFiller():
        continue
    cell_x.append((bounds[0] + bounds[2]) / 2 - die[0])
    cell_y.append((bounds[1] + bounds[3]) / 2 - die[1])
    cell_area.append((bounds[2] - bounds[0]) * (bounds[3] - bounds[1]))
    module = module_of(inst.getName().replace("\\", ""))
    if module is not None:
        modules.setdefault(module, []).append((cell_x[-1], cell_y[-1]))

# Cell area of a bin over the bin's area, each cell counted at its centre
cell_density = numpy.zeros((columns, rows))
if cell_area:
    column_index = numpy.clip((numpy.array(cell_x) / bin_um).astype(int), 0, columns - 1)
    row_index    = numpy.clip((numpy.array(cell_y) / bin_um).astype(int), 0, rows - 1)
    numpy.add.at(cell_density, (column_index, row_index), numpy.array(cell_area))
bin_widths  = numpy.minimum(bin_um, die_width - numpy.arange(columns) * bin_um)
bin_heights = numpy.minimum(bin_um, die_height - numpy.arange(rows) * bin_um)
bin_areas   = numpy.outer(bin_widths, bin_heights)
cell_density /= bin_areas

# Masters of the macros, the largest first
masters = sorted({master for _, master, _ in macros},
                 key=lambda name: -max((b[2] - b[0]) * (b[3] - b[1]) for _, m, b in macros if m == name))

# A module is labelled at the median of its named cells when half of
# them lie within 6% of the die's width and height of it.
named_cells = sum(len(points) for points in modules.values())
module_places = []
for module, points in sorted(modules.items(), key=lambda item: -len(item[1])):
    if len(points) < 0.01 * named_cells:
        continue
    points = numpy.array(points)
    centre = numpy.median(points, axis=0)
    spread = numpy.median(numpy.abs(points - centre), axis=0)
    if spread[0] <= 0.06 * die_width and spread[1] <= 0.06 * die_height:
        module_places.append((module, centre))

# ----------------------------------------------------------------
# Channels between macros
# ----------------------------------------------------------------

# A channel is the gap between two macros of one master that face each
# other across less than the limit, with no third macro in between.
def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


channels = []
for first_index, (_, first_master, first) in enumerate(macros):
    for _, second_master, second in macros[first_index + 1:]:
        if second_master != first_master:
            continue
        for axis in (0, 1):
            other = 1 - axis
            low  = max(first[other], second[other])
            high = min(first[other + 2], second[other + 2])
            if high <= low:
                continue
            left, right = (first, second) if first[axis] < second[axis] else (second, first)
            gap = right[axis] - left[axis + 2]
            if gap <= 0 or gap > channel_um:
                continue
            if axis == 0:
                channel = (left[2], low, right[0], high)
            else:
                channel = (low, left[3], high, right[1])
            if not any(overlaps(channel, bounds) for _, _, bounds in macros):
                channels.append((channel, gap, "vertical" if axis == 0 else "horizontal"))

# The pieces of one channel are cut by the channels that cross it, so
# pieces with the same sides are joined across gaps under the limit.
# The width label stays in the first piece, away from the crossings.
joined = []
for channel, gap, direction in sorted(channels, key=lambda item: (item[2], item[0])):
    along = 1 if direction == "vertical" else 0
    across = 1 - along
    for other in joined:
        if other[2] != direction:
            continue
        same_sides = (abs(other[0][across] - channel[across]) < 1e-3
                      and abs(other[0][across + 2] - channel[across + 2]) < 1e-3)
        if same_sides and channel[along] - other[0][along + 2] <= channel_um:
            extent = list(other[0])
            extent[along + 2] = max(extent[along + 2], channel[along + 2])
            other[0] = tuple(extent)
            break
    else:
        joined.append([channel, gap, direction, channel])

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------

# Each signal pin is put on the die edge nearest to it.
pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        bounds = box_um(bpin.getBBox())
        centre_x = (bounds[0] + bounds[2]) / 2
        centre_y = (bounds[1] + bounds[3]) / 2
        distances = {
            "west":  centre_x - die[0],
            "east":  die[2] - centre_x,
            "south": centre_y - die[1],
            "north": die[3] - centre_y,
        }
        edge = min(distances, key=distances.get)
        position = centre_y - die[1] if edge in ("west", "east") else centre_x - die[0]
        pins.append((edge, position, bterm.getName().replace("\\", "")))


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def port_prefix(name):
    return re.split(r"[_\[]", name)[0]


# Runs of neighbouring pins along an edge that share a name prefix
pin_runs = []
for edge in ("west", "south", "east", "north"):
    edge_pins = sorted(pin for pin in pins if pin[0] == edge)
    for pin in edge_pins:
        if pin_runs and pin_runs[-1]["edge"] == edge and pin_runs[-1]["prefix"] == port_prefix(pin[2]):
            pin_runs[-1]["pins"].append(pin)
        else:
            pin_runs.append({"edge": edge, "prefix": port_prefix(pin[2]), "pins": [pin]})

for run in pin_runs:
    bases = sorted({port_base(pin[2]) for pin in run["pins"]})
    if len(bases) == 1 and len(run["pins"]) == 1:
        run["label"] = run["pins"][0][2]
    elif len(bases) == 1:
        bits = [int(re.search(r"\[(\d+)\]$", pin[2]).group(1)) for pin in run["pins"]]
        run["label"] = "%s[%d:%d]" % (bases[0], max(bits), min(bits))
    else:
        run["label"] = "%s_* (%d)" % (run["prefix"], len(run["pins"]))

# ----------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------

# Track usage of a bin: wire length on each routing layer over the
# length that the layer's tracks offer across the bin.
routing_layers = [layer for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"]
wire_length = {layer.getName(): numpy.zeros((columns, rows)) for layer in routing_layers}
segments    = {layer.getName(): [] for layer in routing_layers}

decoder = odb.dbWireDecoder()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    decoder.begin(wire)
    layer_name = None
    previous = None
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE):
            layer_name = decoder.getLayer().getName()
            previous = None
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if previous is not None and point != previous:
                segments[layer_name].append(previous + point)
            previous = point
        elif operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer_name = decoder.getLayer().getName()
        operation = decoder.next()


# Adds each segment's length to the bins it crosses, in the bin's row
# or column, with a difference array for the bins it spans whole.
def add_segments(lengths, starts, ends, across, axis):
    count = lengths.shape[axis]
    first = numpy.clip((starts / bin_um).astype(int), 0, count - 1)
    last  = numpy.clip((ends / bin_um).astype(int), 0, count - 1)
    line  = numpy.clip((across / bin_um).astype(int), 0, lengths.shape[1 - axis] - 1)
    single = first == last
    head = numpy.where(single, ends - starts, (first + 1) * bin_um - starts)
    tail = numpy.where(single, 0.0, ends - last * bin_um)
    spans = numpy.zeros((count + 1, lengths.shape[1 - axis]))
    numpy.add.at(spans, (first + 1, line), numpy.where(single, 0.0, bin_um))
    numpy.add.at(spans, (last, line), numpy.where(single, 0.0, -bin_um))
    whole = numpy.cumsum(spans, axis=0)[:count]
    along = numpy.zeros((count, lengths.shape[1 - axis]))
    numpy.add.at(along, (first, line), head)
    numpy.add.at(along, (last, line), tail)
    along += whole
    lengths += along if axis == 0 else along.T


total_length = {}
for layer in routing_layers:
    name = layer.getName()
    if not segments[name]:
        continue
    coordinates = numpy.array(segments[name], dtype=float) / dbu
    coordinates[:, [0, 2]] -= die[0]
    coordinates[:, [1, 3]] -= die[1]
    horizontal = coordinates[:, 1] == coordinates[:, 3]
    low_x  = numpy.minimum(coordinates[:, 0], coordinates[:, 2])
    high_x = numpy.maximum(coordinates[:, 0], coordinates[:, 2])
    low_y  = numpy.minimum(coordinates[:, 1], coordinates[:, 3])
    high_y = numpy.maximum(coordinates[:, 1], coordinates[:, 3])
    add_segments(wire_length[name], low_x[horizontal], high_x[horizontal], low_y[horizontal], 0)
    add_segments(wire_length[name], low_y[~horizontal], high_y[~horizontal], low_x[~horizontal], 1)
    total_length[name] = wire_length[name].sum()

# Layers that carry less than half a percent of the wire are left out
# of the capacity, so that a few pin stubs on M1 do not dilute it.
all_length = sum(total_length.values())
used_layers = [layer for layer in routing_layers
               if total_length.get(layer.getName(), 0.0) > 0.005 * all_length]
track_usage = numpy.zeros((columns, rows))
if used_layers:
    capacity = sum(bin_areas / (layer.getPitch() / dbu) for layer in used_layers)
    track_usage = sum(wire_length[layer.getName()] for layer in used_layers) / capacity
    layer_range = used_layers[0].getName() + "-" + used_layers[-1].getName()

# ----------------------------------------------------------------
# Canvas
# ----------------------------------------------------------------

# Layout units are pixels, so that text and margins keep their size
# at any scale of the die. Layers paint in the order they are made.
layout = pya.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("map")
styles = []


def new_layer(fill, frame=None, hollow=False, line_width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append({
        "index": index,
        "fill": int(fill.lstrip("#"), 16),
        "frame": int((frame or fill).lstrip("#"), 16),
        "hollow": hollow,
        "line_width": line_width,
    })
    return canvas.shapes(index)


def pixels(value):
    return int(round(value / layout.dbu))


def box(x0, y0, x1, y1):
    return pya.Box(pixels(min(x0, x1)), pixels(min(y0, y1)), pixels(max(x0, x1)), pixels(max(y0, y1)))


generator = pya.TextGenerator.default_generator()
letter_height = generator.text("H", layout.dbu, 1.0).bbox().height() * layout.dbu


def text_region(string, height, rotated=False):
    region = generator.text(string.upper(), layout.dbu, height / letter_height)
    if rotated:
        region.transform(pya.Trans(pya.Trans.R90))
    return region


def text_length(string, height):
    return text_region(string, height).bbox().width() * layout.dbu


# Text is placed with its box centred on (x, y), or with its left or
# right side on x. A plate is a white box behind it. Without shapes the
# text is only measured.
def put_text(shapes, string, x, y, height, rotated=False, anchor="centre", plate=None):
    region = text_region(string, height, rotated)
    bounds = region.bbox()
    if anchor == "left":
        shift_x = pixels(x) - bounds.left
    elif anchor == "right":
        shift_x = pixels(x) - bounds.right
    else:
        shift_x = pixels(x) - bounds.center().x
    region.move(shift_x, pixels(y) - bounds.center().y)
    if shapes is None:
        return region.bbox().enlarged(pixels(2.5), pixels(2.5))
    if plate is not None:
        plate.insert(region.bbox().enlarged(pixels(2.5), pixels(2.5)))
    shapes.insert(region)
    return region.bbox()


# ----------------------------------------------------------------
# Labels of macros
# ----------------------------------------------------------------

# Instance names that do not fit their macro are cut down to the words
# that tell the instances of a master apart. The key then names the
# word before each of them (g_tile[3].u_bank.g_half[1] gives 3 1, for
# tile and half).
def short_names(names):
    words = [re.split(r"[^A-Za-z0-9]+", name) for name in names]
    if len(names) < 2 or len({len(split) for split in words}) != 1:
        return {name: name for name in names}, ""
    keep = [position for position in range(len(words[0]))
            if len({split[position] for split in words}) > 1]
    headings = [words[0][position - 1] for position in keep if position > 0]
    short = {name: " ".join(split[position] for position in keep) for name, split in zip(names, words)}
    return short, " and ".join(headings)


macro_short = {}
macro_headings = {}
for master in masters:
    short, headings = short_names([name for name, m, _ in macros if m == master])
    macro_short.update(short)
    macro_headings[master] = headings


def macro_label(name, width, height):
    for string, size in ((name, 11), (name, 9), (macro_short[name], 9)):
        length = text_length(string, size)
        fits = length + 8 <= width and size + 8 <= height
        fits_rotated = length + 8 <= height and size + 8 <= width
        if fits or fits_rotated:
            return string, size, not fits
    return None


# ----------------------------------------------------------------
# Arrangement
# ----------------------------------------------------------------

panels = ["cells"]
if used_layers:
    panels.append("wires")

# A wide die takes the full width in each panel, a square one shares it.
stacked = die_width >= 1.5 * die_height or len(panels) == 1
panel_columns = 1 if stacked else len(panels)
panel_rows    = len(panels) if stacked else 1
panel_width   = width_px / panel_columns
header_px     = 58
pin_edges     = {pin[0] for pin in pins}
pin_text_px   = 11


# Pin labels sit in one row beside their edge, as near to their run as
# they can, or in two rows when one row does not hold them. Positions
# run along the edge from the die corner, in pixels.
def place_labels(runs, low, high, label_rows):
    placements = []
    for row in range(label_rows):
        row_runs = runs[row::label_rows]
        items = []
        next_free = low
        for run in row_runs:
            positions = [pin[1] * scale for pin in run["pins"]]
            centre = (min(positions) + max(positions)) / 2
            length = text_length(run["label"], pin_text_px)
            start = max(centre - length / 2, next_free)
            items.append([run, centre, start, length])
            next_free = start + length + 10
        limit = high
        for item in reversed(items):
            item[2] = min(item[2], limit - item[3])
            limit = item[2] - 10
        if items and items[0][2] < low:
            return None
        placements += [(run, centre, start + length / 2, row) for run, centre, start, length in items]
    return placements


def label_span(edge):
    if edge in ("south", "north"):
        return -margins["west"] + 4, die_px_width + margins["east"] - 4
    return -margins["south"] + 4, die_px_height + margins["north"] - 4


margins = {edge: (46 if edge in pin_edges else 10) for edge in ("west", "east", "south", "north")}
# The margins set the scale and the scale sets the label rows, so the
# two are settled in a second pass.
label_rows = {}
for _ in range(2):
    scale         = (panel_width - margins["west"] - margins["east"]) / die_width
    die_px_width  = die_width * scale
    die_px_height = die_height * scale
    for edge in pin_edges:
        runs = [run for run in pin_runs if run["edge"] == edge]
        label_rows[edge] = 1 if place_labels(runs, *label_span(edge), 1) is not None else 2
        margins[edge] = 46 if label_rows[edge] == 1 else 62

# Key items, in lines as wide as the picture
key_items = []
for master in masters:
    text = "%s x%d" % (master, sum(1 for _, m, _ in macros if m == master))
    shortened = False
    for name, m, bounds in macros:
        label = macro_label(name, (bounds[2] - bounds[0]) * scale, (bounds[3] - bounds[1]) * scale)
        if m == master and label is not None and label[0] != name:
            shortened = True
    if shortened and macro_headings[master]:
        text += ", by " + macro_headings[master]
    key_items.append(("macro", master, text))
if joined:
    key_items.append(("channel", None, "channel, width in um"))
if module_places:
    key_items.append(("module", None, "module name, at its flops"))
key_items.append(("empty", None, "no cells"))
edge_counts = ["%s %d" % (edge, sum(1 for pin in pins if pin[0] == edge))
               for edge in ("west", "south", "east", "north") if edge in pin_edges]
if edge_counts:
    key_items.append(("pins", None, "pins: " + ", ".join(edge_counts)))
key_items = [(kind, subject, label, text_length(label, 11) + (28 if kind in ("macro", "channel", "empty") else 0))
             for kind, subject, label in key_items]

key_lines = [[]]
line_width = 8
for item in key_items:
    if key_lines[-1] and line_width + item[3] > width_px - 8:
        key_lines.append([])
        line_width = 8
    key_lines[-1].append(item)
    line_width += item[3] + 22
footer_px = 12 + 22 * len(key_lines)

key_places = {}
for line_number, line in enumerate(key_lines):
    key_x = 8
    for kind, subject, label, width in line:
        key_places[(kind, subject)] = (key_x, footer_px - 17 - 22 * line_number)
        key_x += width + 22

panel_height = header_px + margins["north"] + die_px_height + margins["south"]
height_px    = int(math.ceil(panel_rows * panel_height + footer_px))


def panel_origin(number):
    if stacked:
        return margins["west"], footer_px + (panel_rows - 1 - number) * panel_height + margins["south"]
    return number * panel_width + margins["west"], footer_px + margins["south"]


# ----------------------------------------------------------------
# Layers
# ----------------------------------------------------------------

cell_levels  = [0.0, 0.15, 0.30, 0.45, 0.60, 0.75]
cell_colours = ["#ffffb2", "#fed976", "#feb24c", "#fd8d3c", "#f03b20", "#bd0026"]
wire_levels  = [0.0, 0.10, 0.20, 0.30, 0.45, 0.60]
wire_colours = ["#d9f0a3", "#addd8e", "#41b6c4", "#1d91c0", "#225ea8", "#0c2c84"]
pin_colours  = ["#1f77b4", "#d62728", "#2ca02c", "#9467bd", "#ff7f0e", "#8c564b",
                "#e377c2", "#17becf", "#7f7f7f", "#bcbd22"]
macro_fills  = ["#d4d4d4", "#cbb8e6", "#b8dcd0", "#e6c8b8"]
macro_frames = ["#404040", "#5b3a8c", "#2f6b58", "#8c4a2f"]

die_fill      = new_layer("#f2f2f2")
channel_fill  = new_layer("#d6e6f5")
macro_fill    = {master: new_layer(macro_fills[number % 4]) for number, master in enumerate(masters)}
cell_layers   = [new_layer(fill) for fill in cell_colours]
wire_layers   = [new_layer(fill) for fill in wire_colours]
macro_frame   = {master: new_layer(macro_frames[number % 4], hollow=True, line_width=2)
                 for number, master in enumerate(masters)}
channel_frame = new_layer("#1f5f9f", hollow=True, line_width=2)
die_frame     = new_layer("#000000", hollow=True, line_width=1)
leaders       = new_layer("#909090")
plates        = new_layer("#ffffff")
dark_text     = new_layer("#202020")
channel_text  = new_layer("#1f5f9f")
module_text   = new_layer("#8c2d04")
pin_layers    = [new_layer(fill) for fill in pin_colours]

for number, run in enumerate(pin_runs):
    run["colour"] = pin_layers[number % len(pin_layers)]

# ----------------------------------------------------------------
# Panels
# ----------------------------------------------------------------

for number, panel in enumerate(panels):
    origin_x, origin_y = panel_origin(number)

    def at(x, y):
        return origin_x + x * scale, origin_y + y * scale

    def die_box(bounds):
        x0, y0 = at(bounds[0] - die[0], bounds[1] - die[1])
        x1, y1 = at(bounds[2] - die[0], bounds[3] - die[1])
        return box(x0, y0, x1, y1)

    die_fill.insert(die_box(die))
    die_frame.insert(die_box(die))

    for channel, gap, direction, _ in joined:
        channel_fill.insert(die_box(channel))
        channel_frame.insert(die_box(channel))

    for name, master, bounds in macros:
        macro_fill[master].insert(die_box(bounds))
        macro_frame[master].insert(die_box(bounds))

    # Density bins, one merged region a level
    values  = cell_density if panel == "cells" else track_usage
    levels  = cell_levels if panel == "cells" else wire_levels
    targets = cell_layers if panel == "cells" else wire_layers
    for level, low in enumerate(levels):
        high = levels[level + 1] if level + 1 < len(levels) else float("inf")
        region = pya.Region()
        for column, row in zip(*numpy.nonzero((values > low) & (values <= high))):
            x0, y0 = at(column * bin_um, row * bin_um)
            x1, y1 = at(min((column + 1) * bin_um, die_width), min((row + 1) * bin_um, die_height))
            region.insert(box(x0, y0, x1, y1))
        targets[level].insert(region.merged())

    for name, master, bounds in macros:
        placed = die_box(bounds)
        width  = placed.width() * layout.dbu
        height = placed.height() * layout.dbu
        label  = macro_label(name, width, height)
        if label is not None:
            centre = placed.center()
            put_text(dark_text, label[0], centre.x * layout.dbu, centre.y * layout.dbu, label[1],
                     rotated=label[2], plate=plates)

    for _, gap, direction, piece in joined:
        centre = die_box(piece).center()
        put_text(channel_text, "%.1f" % gap, centre.x * layout.dbu, centre.y * layout.dbu, 8,
                 rotated=direction == "vertical", plate=plates)

    # Module labels that would cover a macro or another label are left out.
    if panel == "cells":
        taken = [die_box(bounds) for _, _, bounds in macros] + [die_box(item[0]) for item in joined]
        for module, centre in module_places:
            x, y = at(*centre)
            bounds = put_text(None, module, x, y, 10)
            if not die_box(die).contains(bounds.p1) or not die_box(die).contains(bounds.p2):
                continue
            if any(bounds.overlaps(other) for other in taken):
                continue
            put_text(module_text, module, x, y, 10, plate=plates)
            taken.append(bounds)

    # Pins as bars outside their edge, a label for each run
    for edge in ("west", "south", "east", "north"):
        runs = [run for run in pin_runs if run["edge"] == edge]
        if not runs:
            continue

        def edge_point(along, distance):
            if edge == "west":
                return origin_x - distance, origin_y + along
            if edge == "east":
                return origin_x + die_px_width + distance, origin_y + along
            if edge == "south":
                return origin_x + along, origin_y - distance
            return origin_x + along, origin_y + die_px_height + distance

        placements = place_labels(runs, *label_span(edge), label_rows[edge])
        if placements is None:
            placements = place_labels(runs, -float("inf"), float("inf"), label_rows[edge])

        for run, centre, place, row in placements:
            for pin in run["pins"]:
                along = pin[1] * scale
                x0, y0 = edge_point(along - 0.6, 2)
                x1, y1 = edge_point(along + 0.6, 10)
                run["colour"].insert(box(x0, y0, x1, y1))
            x0, y0 = edge_point(centre, 10)
            x1, y1 = edge_point(place, 24 + 16 * row)
            leaders.insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], 1.0).to_itype(layout.dbu))
            x, y = edge_point(place, 32 + 16 * row)
            put_text(run["colour"], run["label"], x, y, pin_text_px, rotated=edge in ("west", "east"))

    # Title and colour ramp
    top = origin_y + die_px_height + margins["north"]
    if panel == "cells":
        title = "%s %s   cell area per %g um bin" % (design_name, stage, bin_um)
    else:
        title = "%s %s   %s track usage per %g um bin" % (design_name, stage, layer_range, bin_um)
    left = origin_x - margins["west"] + 8
    put_text(dark_text, title, left, top + header_px - 14, 14, anchor="left")
    x = left
    for level, low in enumerate(levels):
        if level + 1 < len(levels):
            label = "%d-%d%%" % (round(100 * low), round(100 * levels[level + 1]))
        else:
            label = "%d%%+" % round(100 * low)
        targets[level].insert(box(x, top + 8, x + 22, top + 20))
        bounds = put_text(dark_text, label, x + 28, top + 14, 10, anchor="left")
        x = bounds.right * layout.dbu + 14

# ----------------------------------------------------------------
# Key
# ----------------------------------------------------------------

for kind, subject, label, width in key_items:
    key_x, key_y = key_places[(kind, subject)]
    if kind == "macro":
        swatch = (macro_fill[subject], macro_frame[subject])
    elif kind == "channel":
        swatch = (channel_fill, channel_frame)
    elif kind == "empty":
        swatch = (die_fill, die_frame)
    else:
        swatch = None
    if swatch is not None:
        for shapes in swatch:
            shapes.insert(box(key_x, key_y - 7, key_x + 22, key_y + 7))
        key_x += 28
    put_text(module_text if kind == "module" else dark_text, label, key_x, key_y, 11, anchor="left")

# ----------------------------------------------------------------
# Picture
# ----------------------------------------------------------------

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
for entry in styles:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = entry["index"]
    properties.source_cellview = 0
    properties.fill_color = entry["fill"]
    properties.frame_color = entry["frame"]
    properties.dither_pattern = 1 if entry["hollow"] else 0
    properties.width = entry["line_width"]
    view.insert_layer(view.end_layers(), properties)

view.save_image_with_options(image_path, width_px, height_px, 0, 3, 0,
                             pya.DBox(0, 0, width_px, height_px), False)

if not os.path.isfile(image_path):
    raise RuntimeError("no picture written to " + image_path)
