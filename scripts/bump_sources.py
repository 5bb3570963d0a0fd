#!/usr/bin/env python3
# Bump feed points of the engine top

import argparse
import re
import statistics
import sys
import tomllib
from pathlib import Path

BEGIN = "# Bump feed points, written by scripts/bump_sources.py"
END = "# End of bump feed points"


class LayoutError(Exception):
    pass


def read_special_nets(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    start = text.find("\nSPECIALNETS ")
    end = text.find("\nEND SPECIALNETS", start)
    if start < 0 or end < 0:
        raise LayoutError(f"{path}: no SPECIALNETS section")
    scale = int(units.group(1))
    return scale, [int(value) / scale for value in die.groups()], text[start:end]


# Collect the straight wires of one layer, by net
def layer_wires(section, layer, scale):
    wires = {}
    net = None
    for statement in section.split(";"):
        header = re.search(r"^\s*- (\S+)", statement, re.M)
        if header:
            net = header.group(1)
        for path in re.finditer(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) (\S+) (\d+)([^\n]*)", statement):
            if path.group(1) != layer:
                continue
            points = []
            for token in re.findall(r"\(([^()]*)\)", path.group(3)):
                values = token.split()
                if len(values) < 2:
                    raise LayoutError(f"net {net}: unreadable point ( {token} ) on {layer}")
                previous = points[-1] if points else (0, 0)
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                width = int(path.group(2)) / scale
                wires.setdefault(net, []).append((x0 / scale, y0 / scale, x1 / scale, y1 / scale, width))
    return wires


# Keep the upright straps of a net as (x, bottom, top, width)
def upright_straps(wires, net, layer):
    straps = sorted((x0, min(y0, y1), max(y0, y1), width)
                    for x0, y0, x1, y1, width in wires.get(net, []) if x0 == x1 and y0 != y1)
    if len(straps) < 2:
        raise LayoutError(f"net {net} has {len(straps)} upright straps on {layer}, and a bump array needs two or more")
    return straps


def strap_pitch(straps, net):
    steps = [round(right[0] - left[0], 3) for left, right in zip(straps, straps[1:])]
    pitch = statistics.median(steps)
    if pitch <= 0 or any(abs(step - pitch) > 0.01 for step in steps):
        raise LayoutError(f"net {net}: straps are not evenly spaced ({sorted(set(steps))})")
    return pitch


def arrange(args):
    scale, die, section = read_special_nets(args.def_file)
    wires = layer_wires(section, args.layer, scale)
    straps = {net: upright_straps(wires, net, args.layer) for net in (args.power, args.ground)}
    pitch = strap_pitch(straps[args.power], args.power)
    if abs(strap_pitch(straps[args.ground], args.ground) - pitch) > 0.01:
        raise LayoutError("power and ground straps have different pitches")
    print(f"{len(straps[args.power])} {args.power} and {len(straps[args.ground])} {args.ground} straps "
          f"on {args.layer}, {pitch:g} um apart")

    # Centre each bump column on a strap pair
    pairs = []
    for x, *_ in straps[args.power]:
        nearest = min(straps[args.ground], key=lambda strap: abs(strap[0] - x))
        pairs.append((x + nearest[0]) / 2)

    # Take every Nth pair, in the phase that fits the most columns and then sits best centred
    strap_pairs = round(args.bump_pitch / pitch)
    if strap_pairs < 1 or abs(strap_pairs * pitch - args.bump_pitch) > 0.01:
        raise LayoutError(f"the bump pitch of {args.bump_pitch:g} um is no multiple of the strap pitch of {pitch:g} um")
    bump_pitch = strap_pairs * pitch
    half = args.pad / 2
    centre_x = (die[0] + die[2]) / 2
    phases = [[x for x in pairs[phase::strap_pairs] if die[0] + half <= x <= die[2] - half]
              for phase in range(strap_pairs)]
    columns = min(phases, key=lambda xs: (-len(xs), abs((xs[0] + xs[-1]) / 2 - centre_x) if xs else 0))

    # Centre rows at the same pitch on the die height
    count = int((die[3] - die[1] - args.pad) // bump_pitch) + 1
    if not columns or count < 1:
        raise LayoutError("no bump fits on the die")
    first = die[1] + ((die[3] - die[1]) - (count - 1) * bump_pitch) / 2
    rows = [first + index * bump_pitch for index in range(count)]

    # Land each pad on the straps of its own net under it
    steps = int(round(args.pad / args.step))
    pads = []
    for column, x in enumerate(columns):
        for row, y in enumerate(rows):
            net = args.power if (column + row) % 2 == 0 else args.ground
            points = []
            for strap_x, bottom, top, width in straps[net]:
                if abs(strap_x - x) + width / 2 > half:
                    continue
                landed = [(strap_x, y - half + index * args.step) for index in range(steps + 1)]
                if any(not bottom <= point_y <= top for _, point_y in landed):
                    raise LayoutError(f"{net} pad at ({x:.3f}, {y:.3f}) runs past the end of the strap at x = {strap_x:.3f}")
                points += landed
            if not points:
                raise LayoutError(f"{net} pad at ({x:.3f}, {y:.3f}) lands on no {net} strap")
            pads.append({"net": net, "x": x, "y": y, "points": points})
    return {"pitch": bump_pitch, "columns": columns, "rows": rows, "pads": pads}


def block_lines(arrangement, args):
    lines = [f"{BEGIN} from {args.def_file}",
             f"# {len(arrangement['columns'])} x {len(arrangement['rows'])} pads of {args.pad:g} um "
             f"at {arrangement['pitch']:g} um, {args.power} and {args.ground} alternating, one line a pad"]
    for net in (args.power, args.ground):
        lines.append(f"sources.{net} = [")
        for pad in arrangement["pads"]:
            if pad["net"] == net:
                lines.append("  " + ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in pad["points"]) + ",")
        lines.append("]")
    lines.append(END)
    return lines


# Replace the marked block inside the [power] table of a configuration
def update(path, lines):
    text = Path(path).read_text().splitlines()
    tables = [index for index, line in enumerate(text) if re.match(r"^\s*\[\[?[A-Za-z_]", line)]
    power = [index for index in tables if text[index].strip() == "[power]"]
    if len(power) != 1:
        raise LayoutError(f"{path}: {len(power)} [power] tables, one needed")
    following = [index for index in tables if index > power[0]]
    stop = following[0] if following else len(text)
    begins = [index for index in range(power[0], stop) if text[index].startswith(BEGIN)]
    ends = [index for index in range(power[0], stop) if text[index] == END]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        raise LayoutError(f"{path}: [power] needs exactly one line starting '{BEGIN}' and one '{END}' after it")
    text[begins[0]:ends[0] + 1] = lines
    updated = "\n".join(text) + "\n"
    try:
        tomllib.loads(updated)
    except tomllib.TOMLDecodeError as error:
        raise LayoutError(f"{path}: the updated file is not TOML ({error}); left unchanged")
    Path(path).write_text(updated)


def main():
    parser = argparse.ArgumentParser(description="Write the bump feed points of the engine top for signoff's power sources")
    parser.add_argument("def_file", help="routed DEF of the top")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--bump-pitch", type=float, default=43.2, help="bump pitch in um")
    parser.add_argument("--pad", type=float, default=20.0, help="pad landing width in um")
    parser.add_argument("--step", type=float, default=2.0, help="spacing of feed points along a strap in um")
    parser.add_argument("--update", metavar="TOML", help="rewrite the marked block in this configuration's [power] table")
    args = parser.parse_args()

    try:
        if args.bump_pitch <= 0 or args.pad <= 0 or args.step <= 0:
            raise LayoutError("--bump-pitch, --pad and --step must be above zero")
        print(f"reading {args.def_file}")
        arrangement = arrange(args)
        counts = {net: sum(pad["net"] == net for pad in arrangement["pads"]) for net in (args.power, args.ground)}
        print(f"{len(arrangement['columns'])} columns and {len(arrangement['rows'])} rows at {arrangement['pitch']:g} um: "
              + ", ".join(f"{count} {net} pads" for net, count in counts.items()))
        lines = block_lines(arrangement, args)
        if args.update:
            update(args.update, lines)
            print(f"wrote {sum(len(pad['points']) for pad in arrangement['pads'])} feed points into {args.update}")
        else:
            print("\n".join(lines))
    except (LayoutError, OSError) as error:
        print(f"bump_sources: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
