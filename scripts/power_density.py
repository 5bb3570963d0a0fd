#!/usr/bin/env python3
# Power-density map of the engine top

import argparse
import json
import math
import os
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

ORIENTATIONS = ("N", "S", "W", "E", "FN", "FS", "FW", "FE")
COLOURS = np.array([[0, 0, 60], [20, 40, 160], [0, 150, 200], [60, 200, 90],
                    [240, 220, 40], [245, 120, 20], [200, 20, 20], [255, 255, 255]], float)

# Configuration names of the speed grade that the Makefile exports, if any
GRADE_SUFFIX = f"_{os.environ['GRADE']}" if os.environ.get("GRADE") else ""


class InputError(Exception):
    pass


def read_report(run, level, name=None):
    path = Path(run) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"{level}: cannot read {path}: {error}")
    if report.get("name") != (name or level):
        raise InputError(f"{path} is the report of {report.get('name')!r}, not {name or level}")
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        status = check.get("status") if check else "not run"
        raise InputError(f"{level}: the power check in {path} is {status}, so its power is not known")
    if not isinstance(report.get("figures", {}).get("power_mw"), (int, float)):
        raise InputError(f"{level}: {path} has no power_mw figure")
    return report


# Read each instance's power in mW from signoff's power/instances.tsv
def read_instances(run, level):
    path = Path(run) / "power" / "instances.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise InputError(f"{level}: cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path}: unexpected header {lines[:1]}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            power[fields[0]] = float(fields[5]) * 1e3
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line '{line}'")
        if not math.isfinite(power[fields[0]]):
            raise InputError(f"{path}:{number}: power is {fields[5]}")
    if not power:
        raise InputError(f"{path}: no instance")
    return power


# Read the size of every master and which masters are blocks
def read_lefs(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"^\s*CLASS BLOCK\b", match.group(2), re.M):
                blocks.add(match.group(1))
    if not sizes:
        raise InputError("no MACRO with a SIZE in the LEF files")
    return sizes, blocks


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if not units or not die or start < 0 or end < 0:
        raise InputError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    scale = int(units.group(1))
    components = []
    for statement in text[start:end].split(";")[1:]:
        if not statement.strip():
            continue
        found = re.search(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement, re.S)
        if not found:
            raise InputError(f"{path}: component not placed: {statement.strip()[:80]}")
        name, master, x, y, orient = found.groups()
        if orient not in ORIENTATIONS:
            raise InputError(f"{path}: {name} has orientation {orient}")
        components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
    blockages = [tuple(int(value) / scale for value in box) for box in re.findall(
        r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    return {"die": tuple(int(value) / scale for value in die.groups()), "components": components, "blockages": blockages}


def macro_mw(paths):
    table = {}
    for path in paths:
        with open(path, "rb") as handle:
            table.update(tomllib.load(handle).get("power", {}).get("macro_mw", {}))
    return table


# Map a point of a master of size (width, height) into its placed frame
def orient_point(x, y, width, height, orient):
    return {
        "N": (x, y), "S": (width - x, height - y),
        "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def placed_box(x, y, size, orient, inner=None):
    width, height = size
    left, bottom, right, top = inner or (0, 0, width, height)
    corners = [orient_point(cx, cy, width, height, orient) for cx, cy in ((left, bottom), (right, top))]
    return (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
            x + max(c[0] for c in corners), y + max(c[1] for c in corners))


# Give every placed instance of the top a power for ranking a layout that has
# no power run of its own. Instances named in the run keep their figure, and
# new ones (buffers of a later repair) take the mean of their cell in the run,
# or of every row cell in the run where it holds no instance of that cell.
def estimate_power(layout, power, run, level):
    path = Path(run) / "power" / "instances.tsv"
    cells = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split("\t")
        cells[fields[0]] = fields[1]
    by_cell = {}
    for name, milliwatts in power.items():
        by_cell.setdefault(cells[name], []).append(milliwatts)
    mean = {cell: sum(values) / len(values) for cell, values in by_cell.items()}
    row_cells = [value for cell, values in by_cell.items() if cell.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R"))
                 for value in values]
    if not row_cells:
        raise InputError(f"{level}: the run {run} holds no row cell")
    any_cell = sum(row_cells) / len(row_cells)
    estimate = {}
    guessed = 0
    for name, master, *_ in layout["components"]:
        if name in power:
            estimate[name] = power[name]
        elif master in mean:
            estimate[name] = mean[master]
            guessed += 1
        elif master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")):
            estimate[name] = any_cell
            guessed += 1
        else:
            raise InputError(f"{level}: {name} is a {master}, which the run {run} does not hold")
    print(f"{level}: estimated from the run {run}, {guessed} of {len(estimate)} instances by the mean of their cell, "
          f"{len(power.keys() - estimate.keys())} instances of the run are gone")
    return estimate


# List the box and mW of every instance of one level, in its own frame.
# Masters in fixed take their added figure alone, without the power that the run gave them.
def level_sources(layout, power, sizes, added, blocks, label, fixed=()):
    names = {component[0] for component in layout["components"]}
    if missing := sorted(names - power.keys()):
        raise InputError(f"{label}: {len(missing)} instances have no power, such as {missing[0]}")
    if extra := sorted(power.keys() - names):
        raise InputError(f"{label}: {len(extra)} instances of the power table are not in the layout, such as {extra[0]}")
    sources = []
    for name, master, x, y, orient in layout["components"]:
        if master not in sizes:
            raise InputError(f"{label}: no LEF gives the size of {master} ({name})")
        milliwatts = added[master] if master in fixed else power[name] + added.get(master, 0.0)
        if master in blocks:
            inner = blocks[master]
            scale = milliwatts / inner["mw"]
            for box, part in inner["sources"]:
                sources.append((placed_box(x, y, sizes[master], orient, box), part * scale))
            continue
        sources.append((placed_box(x, y, sizes[master], orient), milliwatts))
    return sources


# Deposit each source over the 1 um bins that it covers
def rasterize(die, sources, step):
    columns = int(math.ceil((die[2] - die[0]) / step))
    rows = int(math.ceil((die[3] - die[1]) / step))
    grid = np.zeros((rows, columns))
    small = [(box, mw) for box, mw in sources if box[2] - box[0] <= step and box[3] - box[1] <= step]
    if small:
        centres = np.array([((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box, _ in small])
        column = np.clip(((centres[:, 0] - die[0]) / step).astype(int), 0, columns - 1)
        row = np.clip(((centres[:, 1] - die[1]) / step).astype(int), 0, rows - 1)
        np.add.at(grid, (row, column), [mw for _, mw in small])
    for box, mw in sources:
        if box[2] - box[0] <= step and box[3] - box[1] <= step:
            continue
        x0 = int(np.clip((box[0] - die[0]) / step, 0, columns - 1))
        y0 = int(np.clip((box[1] - die[1]) / step, 0, rows - 1))
        x1 = int(np.clip(math.ceil((box[2] - die[0]) / step), x0 + 1, columns))
        y1 = int(np.clip(math.ceil((box[3] - die[1]) / step), y0 + 1, rows))
        grid[y0:y1, x0:x1] += mw / ((x1 - x0) * (y1 - y0))
    return grid


# Sum every size x size window, indexed by its lower-left bin
def window_sums(grid, size):
    total = np.zeros((grid.shape[0] + 1, grid.shape[1] + 1))
    total[1:, 1:] = grid.cumsum(0).cumsum(1)
    return total[size:, size:] - total[:-size, size:] - total[size:, :-size] + total[:-size, :-size]


# Sum the neighbourhood around every window position, with nothing outside the die
def neighbourhood_sums(grid, window, neighbourhood):
    margin = (neighbourhood - window) // 2
    return window_sums(np.pad(grid, margin), window + 2 * margin)


def colour_map(values):
    position = np.clip(values, 0, 1) * (len(COLOURS) - 1)
    low = np.floor(position).astype(int).clip(0, len(COLOURS) - 2)
    fraction = (position - low)[..., None]
    return (COLOURS[low] * (1 - fraction) + COLOURS[low + 1] * fraction).astype(np.uint8)


def draw_box(image, box, die, scale, colour, thickness=2):
    height = image.shape[0]
    x0 = max(int((box[0] - die[0]) * scale), 0)
    x1 = min(int((box[2] - die[0]) * scale), image.shape[1] - 1)
    y0 = max(height - 1 - int((box[3] - die[1]) * scale), 0)
    y1 = min(height - 1 - int((box[1] - die[1]) * scale), height - 1)
    image[y0:y0 + thickness, x0:x1 + 1] = colour
    image[y1 - thickness + 1:y1 + 1, x0:x1 + 1] = colour
    image[y0:y1 + 1, x0:x0 + thickness] = colour
    image[y0:y1 + 1, x1 - thickness + 1:x1 + 1] = colour


def write_png(path, image):
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(image.shape[0]))
    header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


# Average over a size x size box centred on every bin
def centred_average(grid, size):
    padded = np.pad(grid, ((size // 2, size - 1 - size // 2), (size // 2, size - 1 - size // 2)))
    return window_sums(padded, size) / (size * size)


# Draw the maps side by side, each on its own colour scale, grey where a map is not defined
def picture(path, panels, die, outlines, boxes, pixels):
    images = []
    for values, marks in zip(panels, boxes):
        scaled = np.kron(values / np.nanmax(values), np.ones((pixels, pixels)))[::-1]
        image = colour_map(np.nan_to_num(scaled))
        image[np.isnan(scaled)] = (110, 110, 110)
        for box in outlines:
            draw_box(image, box, die, pixels, (170, 170, 170), 1)
        for box, colour in marks:
            draw_box(image, box, die, pixels, colour)
        images.append(image)
    gap = np.full((images[0].shape[0], 8, 3), 255, np.uint8)
    bar = colour_map(np.linspace(1, 0, images[0].shape[0])[:, None].repeat(12, 1))
    write_png(path, np.concatenate([images[0], gap, images[1], gap, bar], axis=1))


def describe(label, box, milliwatts, area_um2, reference):
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    east, north = centre[0] - reference[0], centre[1] - reference[1]
    return (f"{label}: ({box[0]:.0f}, {box[1]:.0f}) to ({box[2]:.0f}, {box[3]:.0f}), {milliwatts:.2f} mW, "
            f"{milliwatts / area_um2 * 1e3:.2f} W/mm2, centre {east:+.0f} um east and {north:+.0f} um north "
            f"of the keep-out centre ({math.hypot(east, north):.0f} um)")


def make_map(args):
    sizes, macro_masters = read_lefs(args.lef)
    added = macro_mw(args.macro_mw)
    print(f"macro power added from {', '.join(args.macro_mw)}: {added}")

    # Place the tile's own run on its layout
    tile_report = read_report(args.tile_run, args.tile, args.tile_config)
    tile_mw = tile_report["figures"]["power_mw"]
    print(f"reading {args.tile_def} and the run {args.tile_run}")
    tile_layout = read_def(args.tile_def)
    tile_power = read_instances(args.tile_run, args.tile)
    tile_sources = level_sources(tile_layout, tile_power, sizes, added, {}, args.tile)
    inner_mw = sum(mw for _, mw in tile_sources)
    if abs(inner_mw - tile_mw) > args.tolerance * tile_mw:
        raise InputError(f"{args.tile}: the instances add up to {inner_mw:.3f} mW and the run reports {tile_mw:.3f} mW")
    print(f"{args.tile}: {len(tile_sources)} instances, {tile_mw:.3f} mW")

    # Place the top's run, each tile at its own run's power
    top_report = read_report(args.top_run, args.top, args.top_config)
    top_mw = top_report["figures"]["power_mw"]
    counted = [float(value) for note in top_report["checks"]["power"].get("notes", [])
               for value in re.findall(rf"^each {args.tile} counts with the ([\d.]+) mW of its own run$", note)]
    if len(counted) != 1 or abs(counted[0] - tile_mw) > 0.001 * tile_mw + 0.005:
        raise InputError(f"{args.top}: the power run counted {args.tile} at {counted or 'no'} mW, not at the {tile_mw:.4g} mW of {args.tile_run}")
    print(f"reading {args.top_def} and the run {args.top_run}")
    layout = read_def(args.top_def)
    top_power = read_instances(args.top_run, args.top)
    if args.estimate:
        top_power = estimate_power(layout, top_power, args.top_run, args.top)
    blocks = {args.tile: {"sources": tile_sources, "mw": tile_mw}}
    sources = level_sources(layout, top_power, sizes, added | {args.tile: tile_mw}, blocks, args.top)
    total = sum(mw for _, mw in sources)
    if args.estimate:
        print(f"{args.top}: estimated {total:.2f} mW, against the run's {top_mw:.2f} mW")
    elif abs(total - top_mw) > args.tolerance * top_mw:
        raise InputError(f"{args.top}: the map holds {total:.2f} mW and the run reports {top_mw:.2f} mW")
    print(f"{args.top}: {len(layout['components'])} instances, {total:.2f} mW")

    # Take the memories at their specified figures alone, if asked
    basis = "signoff's power"
    if args.memories_at_spec:
        basis = "memories at their specified power alone"
        tile_sources = level_sources(tile_layout, tile_power, sizes, added, {}, args.tile, fixed=added)
        tile_mw = sum(mw for _, mw in tile_sources)
        blocks = {args.tile: {"sources": tile_sources, "mw": tile_mw}}
        sources = level_sources(layout, top_power, sizes, added | {args.tile: tile_mw}, blocks, args.top, fixed=added)
        total = sum(mw for _, mw in sources)
        print(f"with {basis}: {args.tile} {tile_mw:.3f} mW, {args.top} {total:.2f} mW")

    # Find the keep-out, the one placement blockage of its size
    window = args.window
    keepouts = [box for box in layout["blockages"]
                if abs(box[2] - box[0] - window) < 0.5 and abs(box[3] - box[1] - window) < 0.5]
    if len(keepouts) != 1:
        raise InputError(f"{args.top_def}: {len(keepouts)} placement blockages of {window:g} x {window:g} um, one expected")
    keepout = keepouts[0]

    # Rate every window of the keep-out's size by its neighbourhood
    die = layout["die"]
    grid = rasterize(die, sources, 1.0)
    size = int(round(window))
    reach = int(round(args.neighbourhood))
    if reach < size or (reach - size) % 2:
        raise InputError("--neighbourhood must exceed --window by an even number of um")
    sums = window_sums(grid, size)
    around = neighbourhood_sums(grid, size, reach)
    macros = [placed_box(x, y, sizes[master], orient) for _, master, x, y, orient in layout["components"]
              if master in macro_masters]
    covered = rasterize(die, [(box, 1.0) for box in macros], 1.0) > 0
    clear = window_sums(covered.astype(float), size) == 0

    def box_at(index):
        return (die[0] + index[1], die[1] + index[0], die[0] + index[1] + size, die[1] + index[0] + size)

    at_keepout = (int(round(keepout[1] - die[1])), int(round(keepout[0] - die[0])))
    hottest = np.unravel_index(np.argmax(sums), sums.shape)
    warmest = np.unravel_index(np.argmax(around), around.shape)
    warmest_clear = np.unravel_index(np.argmax(np.where(clear, around, -1.0)), around.shape)
    if not clear[at_keepout]:
        print("note: the keep-out overlaps a macro")
    rank = 100.0 * np.mean(around[clear] <= around[at_keepout])

    # Report the figures
    centre = ((keepout[0] + keepout[2]) / 2, (keepout[1] + keepout[3]) / 2)
    die_centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    area_mm2 = (die[2] - die[0]) * (die[3] - die[1]) * 1e-6
    lines = [
        f"basis: {basis}, from the runs {args.top_run} and {args.tile_run}",
        f"top {total:.1f} mW on {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, mean {total / area_mm2 * 1e-3:.2f} W/mm2; "
        f"{args.tile} {tile_mw:.2f} mW each",
        f"keep-out ({keepout[0]:.3f}, {keepout[1]:.3f}) to ({keepout[2]:.3f}, {keepout[3]:.3f}), centre "
        f"{centre[0] - die_centre[0]:+.1f} um east and {centre[1] - die_centre[1]:+.1f} um north of the die centre",
        describe(f"hottest {size} um window", box_at(hottest), sums[hottest], size * size, centre),
        describe(f"warmest {reach} um neighbourhood, its {size} um centre", box_at(warmest),
                 around[warmest], reach * reach, centre),
        describe(f"warmest {reach} um neighbourhood clear of macros, its {size} um centre", box_at(warmest_clear),
                 around[warmest_clear], reach * reach, centre),
        f"keep-out {reach} um neighbourhood: {around[at_keepout]:.2f} mW, {around[at_keepout] / (reach * reach) * 1e3:.2f} W/mm2, "
        f"{100 * around[at_keepout] / around[warmest]:.1f}% of the warmest, and at or above {rank:.1f}% of the positions clear of macros",
    ]
    for candidate in args.candidate:
        try:
            x, y = (float(value) for value in candidate.split(","))
        except ValueError:
            raise InputError(f"--candidate wants X,Y of a lower-left corner in um, got '{candidate}'")
        index = (int(round(y - die[1])), int(round(x - die[0])))
        if not (0 <= index[0] < around.shape[0] and 0 <= index[1] < around.shape[1]):
            raise InputError(f"--candidate {candidate}: a {size} um window there leaves the die")
        lines.append(describe(f"candidate at ({x:g}, {y:g}), its {reach} um neighbourhood", box_at(index),
                              around[index], reach * reach, centre)
                     + f", {100 * around[index] / around[warmest]:.1f}% of the warmest, holding {sums[index]:.2f} mW of its own")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.text:
        Path(args.text).write_text(text)
        print(f"wrote {args.text}")

    # Draw the maps
    if args.png:
        detail = centred_average(grid, args.detail)
        spread = np.full(grid.shape, np.nan)
        spread[size // 2:size // 2 + around.shape[0], size // 2:size // 2 + around.shape[1]] = around / (reach * reach)
        picture(args.png, [detail, spread], die, macros,
                [[(keepout, (0, 255, 255)), (box_at(hottest), (255, 0, 255))],
                 [(keepout, (0, 255, 255)), (box_at(warmest), (255, 255, 255)), (box_at(warmest_clear), (0, 255, 0))]],
                args.pixels)
        print(f"wrote {args.png}: left 0 to {detail.max() * 1e3:.1f} W/mm2 averaged over {args.detail} um, "
              f"right 0 to {np.nanmax(spread) * 1e3:.2f} W/mm2 averaged over {reach} um")

    # Hold the keep-out's rating to the asked share of the warmest position
    if args.require is not None:
        share = 100 * around[at_keepout] / around[warmest]
        verdict = "PASS" if share >= args.require else "FAIL"
        print(f"{verdict}: with {basis}, the keep-out rates {share:.1f}% of the warmest position (at least {args.require:g}%)")
        return 0 if verdict == "PASS" else 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Map the engine top's power density from signoff's power runs")
    parser.add_argument("--top-run", required=True, help="signoff output folder of the top with a passed power check")
    parser.add_argument("--tile-run", required=True, help="the tile's run whose power the top counted")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the size of every master")
    parser.add_argument("--macro-mw", nargs="+", required=True, help="configurations with [power.macro_mw]")
    parser.add_argument("--top", default="wre_engine")
    parser.add_argument("--top-config", help="the top's sign-off configuration, if not named as the top")
    parser.add_argument("--tile", default="wre_tile")
    parser.add_argument("--tile-config", default=f"wre_tile{GRADE_SUFFIX}", help="the tile's sign-off configuration")
    parser.add_argument("--window", type=float, default=40.0, help="keep-out side in um")
    parser.add_argument("--neighbourhood", type=float, default=120.0, help="side of the square around a window, in um")
    parser.add_argument("--detail", type=int, default=10, help="averaging box of the left map, in um")
    parser.add_argument("--memories-at-spec", action="store_true",
                        help="map each memory at its [power.macro_mw] figure alone, after the totals are checked")
    parser.add_argument("--tolerance", type=float, default=0.005, help="allowed share between the map's total and the run's")
    parser.add_argument("--candidate", action="append", default=[], help="X,Y: another keep-out position to rate, lower-left in um")
    parser.add_argument("--estimate", action="store_true",
                        help="rate a top layout without a power run of its own by the instance power of --top-run")
    parser.add_argument("--require", type=float, help="least share in percent of the warmest position for the keep-out")
    parser.add_argument("--pixels", type=int, default=2, help="pixels per um")
    parser.add_argument("--png")
    parser.add_argument("--text")
    args = parser.parse_args()
    try:
        return make_map(args)
    except (InputError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"power_density: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
