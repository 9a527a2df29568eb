#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_floorplan_top.py
# Holds the placed top to its floorplan targets
# ----------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

TILE_MASTER = "corr_tile"
SRAM_MASTER = "fakeregfile_64x64"

# Pin edges of the specification, by port name prefix or name
WEST_PORTS = ("tag_valid", "tag_time")
SOUTH_PORTS = ("dma_", "reg_", "scan_", "rst_n", "cfg_rst_n", "cfg_clk", "clk")
CLOCK_CORNER_UM = 10.0

UPRIGHT = {"N": "R0", "FN": "MY"}
TILE_ROWS = {"north": "N", "south": "FS"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------
# Settings
# ----------------------------------------------------------------

def read_settings(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing settings file {path}")
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def number(settings, name):
    if name not in settings:
        raise CheckError(f"setting {name} not found")
    try:
        return float(settings[name][0])
    except ValueError:
        raise CheckError(f"setting {name} is not a number: {settings[name]}")


# ----------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing LEF {path}")
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


# ----------------------------------------------------------------
# DEF
# ----------------------------------------------------------------

def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"DEF has no {name} section")
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing DEF {path}")
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError("DEF has no units or die area")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()]}

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M):
        site = match.group(1)
        x, y, count, step = (int(value) for value in match.groups()[1:])
        rows.append((x / scale, y / scale, (x + count * step) / scale, site))
    if not rows:
        raise CheckError("DEF has no rows")
    design["rows"] = rows

    components = []
    for entry in section(text, "COMPONENTS"):
        words = entry.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not placed:
            raise CheckError(f"component {words[1]} is not placed")
        components.append({
            "name": words[1], "master": words[2],
            "x": int(placed.group(2)) / scale, "y": int(placed.group(3)) / scale,
            "orient": placed.group(4)})
    design["components"] = components

    pins = []
    for entry in section(text, "PINS"):
        words = entry.split()
        layer = re.search(r"\+\s+LAYER\s+(\w+)", entry)
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        pins.append({
            "name": words[1],
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None})
    design["pins"] = pins

    supply_layers = set()
    for entry in section(text, "SPECIALNETS"):
        supply_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
    design["supply_layers"] = supply_layers

    signal_layers = set()
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if nets:
        signal_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", nets.group(1)))
    design["signal_layers"] = signal_layers
    return design


# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def check(design, sizes, floorplan, layers):
    faults = []
    figures = []
    tolerance = 0.001

    # Outline
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_width, die_height = die_x1 - die_x0, die_y1 - die_y0
    aspect = number(floorplan, "aspect_ratio")
    figures.append(f"die {die_width:.3f} x {die_height:.3f} um")
    if abs(die_width - aspect * die_height) > tolerance:
        faults.append(f"outline {die_width:.3f} x {die_height:.3f} um is not {aspect:g}:1")

    missing = sorted({c["master"] for c in design["components"] if c["master"] not in sizes}
                     | {row[3] for row in design["rows"] if row[3] not in sizes})
    if missing:
        raise CheckError(f"no LEF size for {', '.join(missing[:5])}")

    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_x1 = max(row[2] for row in design["rows"])
    core_y1 = max(row[1] + sizes[row[3]][1] for row in design["rows"])
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    # Utilization: instance area over core area
    instance_area = 0.0
    for component in design["components"]:
        width, height = sizes[component["master"]]
        instance_area += width * height
    utilization = instance_area / core_area
    target = number(floorplan, "target_utilization")
    margin = number(floorplan, "utilization_margin")
    figures.append(f"utilization {100 * utilization:.2f}% (target {100 * target:.1f} +- {100 * margin:.1f})")
    if abs(utilization - target) > margin + 1e-9:
        faults.append(f"utilization {100 * utilization:.2f}% is outside {100 * target:.1f} +- {100 * margin:.1f}%")

    # Tiles
    tiles = [c for c in design["components"] if c["master"] == TILE_MASTER]
    srams = [c for c in design["components"] if c["master"] == SRAM_MASTER]
    if not tiles or len(tiles) % 2:
        raise CheckError(f"found {len(tiles)} tiles, expected two equal rows")
    if len(srams) != 2 * len(tiles):
        faults.append(f"found {len(srams)} SRAMs for {len(tiles)} tiles")
    row_ys = sorted({tile["y"] for tile in tiles})
    if len(row_ys) != 2:
        raise CheckError(f"tiles stand in {len(row_ys)} rows, expected 2")
    rows = {"south": [t for t in tiles if t["y"] == row_ys[0]], "north": [t for t in tiles if t["y"] == row_ys[1]]}
    if len(rows["south"]) != len(rows["north"]):
        faults.append("tile rows differ in length")
    for side, members in rows.items():
        for tile in members:
            if tile["orient"] != TILE_ROWS[side]:
                faults.append(f"{side} tile {tile['name']} is {tile['orient']}, expected {TILE_ROWS[side]}")
        boxes = sorted(footprint(tile, sizes) for tile in members)
        for west, east in zip(boxes, boxes[1:]):
            gap = east[0] - west[2]
            if gap < 0 or gap > number(floorplan, "tile_channel_max_um") + tolerance:
                faults.append(f"{side} tile channel of {gap:.3f} um is outside 0 to {number(floorplan, 'tile_channel_max_um'):g} um")
    south_top = max(footprint(t, sizes)[3] for t in rows["south"])
    north_bottom = min(footprint(t, sizes)[1] for t in rows["north"])
    channel = north_bottom - south_top
    figures.append(f"central channel {channel:.3f} um")
    if channel < 0 or channel > number(floorplan, "central_channel_max_um") + tolerance:
        faults.append(f"central channel of {channel:.3f} um is outside 0 to {number(floorplan, 'central_channel_max_um'):g} um")

    # SRAMs: upright, mirrored pairs over each tile, flush with the core edge
    flush = number(floorplan, "flush_tolerance_um") + tolerance
    for sram in srams:
        if sram["orient"] not in UPRIGHT:
            faults.append(f"SRAM {sram['name']} is {sram['orient']}, expected R0 or MY")
    for side, members in rows.items():
        for tile in members:
            tile_box = footprint(tile, sizes)
            over = [s for s in srams
                    if footprint(s, sizes)[0] >= tile_box[0] - tolerance and footprint(s, sizes)[2] <= tile_box[2] + tolerance
                    and (footprint(s, sizes)[1] > tile_box[3] if side == "north" else footprint(s, sizes)[3] < tile_box[1])]
            if len(over) != 2:
                faults.append(f"{side} tile {tile['name']} has {len(over)} SRAMs beside it, expected 2")
                continue
            west, east = sorted(over, key=lambda s: s["x"])
            if (west["orient"], east["orient"]) != ("FN", "N"):
                faults.append(f"SRAMs over {tile['name']} are {UPRIGHT.get(west['orient'], west['orient'])} and "
                              f"{UPRIGHT.get(east['orient'], east['orient'])}, expected MY west and R0 east")
            for sram in over:
                box = footprint(sram, sizes)
                distance = core_y1 - box[3] if side == "north" else box[1] - core_y0
                if distance < -tolerance or distance > flush:
                    faults.append(f"SRAM {sram['name']} stands {distance:.3f} um from the {side} core edge")

    # Keep-outs: no standard cell inside a macro's halo
    halo_x = number(floorplan, "macro_halo_x_um")
    halo_y = number(floorplan, "macro_halo_y_um")
    macros = [footprint(c, sizes) for c in tiles + srams]
    intruders = 0
    for component in design["components"]:
        if component["master"] in (TILE_MASTER, SRAM_MASTER):
            continue
        box = footprint(component, sizes)
        for macro in macros:
            if (box[0] < macro[2] + halo_x - tolerance and box[2] > macro[0] - halo_x + tolerance
                    and box[1] < macro[3] + halo_y - tolerance and box[3] > macro[1] - halo_y + tolerance):
                intruders += 1
                if intruders <= 5:
                    faults.append(f"cell {component['name']} lies inside a macro halo")
                break
    if intruders > 5:
        faults.append(f"{intruders} cells lie inside macro halos in all")

    # Pin sides and layers
    top_layer = layers.get("max_routing_layer", [None])[0]
    if top_layer != "M7":
        faults.append(f"top signal layer is {top_layer}, expected M7")
    top_index = layer_index(top_layer) or 7
    for pin in design["pins"]:
        name, base = pin["name"], pin["name"].split("[")[0]
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] not in ("M8", "M9"):
                faults.append(f"supply pin {name} is on {pin['layer']}, expected M8 or M9")
            continue
        if pin["x"] is None or pin["layer"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        if (layer_index(pin["layer"]) or 99) > top_index:
            faults.append(f"pin {name} is on {pin['layer']}, above {top_layer}")
        on_west = abs(pin["x"] - die_x0) <= 0.5
        on_south = abs(pin["y"] - die_y0) <= 0.5
        if base.startswith(WEST_PORTS):
            if not on_west:
                faults.append(f"pin {name} is not on the west edge")
        elif base.startswith(SOUTH_PORTS) or base in SOUTH_PORTS:
            if not on_south:
                faults.append(f"pin {name} is not on the south edge")
        else:
            faults.append(f"pin {name} has no specified edge")
        if name == "clk" and (not on_south or pin["x"] - die_x0 > CLOCK_CORNER_UM):
            faults.append(f"clk is {pin['x'] - die_x0:.3f} um from the south-west corner")
    if not any(pin["name"] == "clk" for pin in design["pins"]):
        faults.append("no clk pin")

    # Routing and supply layers
    high = sorted(layer for layer in design["signal_layers"] if (layer_index(layer) or 0) > top_index)
    if high:
        faults.append(f"signal routing on {', '.join(high)}")
    supply = layers.get("top_supply_layers", [])
    if supply != ["M8", "M9"]:
        faults.append(f"top supply layers are {supply}, expected M8 and M9")
    for layer in ("M8", "M9"):
        if layer not in design["supply_layers"]:
            faults.append(f"supply grid has no {layer}")
    return faults, figures


# ----------------------------------------------------------------
# Main
# ----------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan check of the correlator top")
    parser.add_argument("--def", dest="def_path", default="build/corr_top/3_place.def")
    parser.add_argument("--design-dir", default="flow/corr_top")
    parser.add_argument("--tile-lef", default=os.path.join(os.environ.get("TILE_VIEWS", "build/corr_tile/views"), "corr_tile.lef"))
    arguments = parser.parse_args()

    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CheckError("FLOW_HOME is not set")
        platform = os.path.join(flow_home, "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += [os.path.join(platform, "fakeregfile_64x64.lef"), arguments.tile_lef]
        sizes = read_lef_sizes(lefs)
        floorplan = read_settings(os.path.join(arguments.design_dir, "floorplan.tcl"))
        layers = read_settings(os.path.join(arguments.design_dir, "design.tcl"))
        design = read_def(arguments.def_path)
        faults, figures = check(design, sizes, floorplan, layers)
    except CheckError as error:
        print(f"check_floorplan_top: ERROR {error}")
        return 2

    for figure in figures:
        print(f"check_floorplan_top: {figure}")
    for fault in faults:
        print(f"check_floorplan_top: FAIL {fault}")
    if faults:
        print(f"check_floorplan_top: {len(faults)} faults")
        return 1
    print("check_floorplan_top: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
