# Floorplan generation

import argparse
import math
import re
import sys

from openroad import Design, Tech

SCAN_TWINS = [
    (re.compile(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$"), "SDFHx{}_{}"),
    (re.compile(r"^DFFLQNx(\d)_(ASAP7_75t_\w+)$"), "SDFLx{}_{}"),
]

# Groups held to a side of the tile during global placement, by instance name prefix
TILE_GUIDES = [
    ("lane_west", "g_lane\\[0\\].", "west"),
    ("lane_east", "g_lane\\[1\\].", "east"),
    ("lane_north", "g_lane\\[2\\].", "north"),
    ("register_file", "u_regfile.", "middle"),
]

# Groups that gather at the south edge beside the pins
TILE_SOUTH = ["u_step_seq.", "u_port_change."]

# Orientation that turns a macro's pin edge to the wanted side
TURNS = {
    ("west", "west"): "R0", ("east", "west"): "MY",
    ("north", "west"): "R90", ("south", "west"): "R270",
    ("north", "north"): "R0", ("south", "north"): "MX",
    ("east", "north"): "R90", ("west", "north"): "R270",
}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write a level's floorplan files")
    parser.add_argument("--level", required=True, choices=["wre_tile"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="keep this outline in um in place of sizing one for the utilization")
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--macro-halo", type=float, required=True)
    parser.add_argument("--site", required=True)
    parser.add_argument("--guide-density", type=float, required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def scan_twin(database, master):
    for pattern, twin in SCAN_TWINS:
        match = pattern.match(master.getName())
        if match:
            found = database.findMaster(twin.format(*match.groups()))
            if found is None:
                sys.exit(f"floorplan: no scan twin for {master.getName()}")
            return found
    return master


def pin_edge(master):
    """The edge that holds all signal pins of a macro."""
    width = master.getWidth()
    height = master.getHeight()
    edges = set()
    for term in master.getMTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        box = term.getBBox()
        gaps = {
            "west": box.xMin(),
            "east": width - box.xMax(),
            "south": box.yMin(),
            "north": height - box.yMax(),
        }
        edges.add(min(gaps, key=gaps.get))
    if len(edges) != 1:
        sys.exit(f"floorplan: {master.getName()} has pins on {sorted(edges)}")
    return edges.pop()


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    args = parse_arguments()

    # Load the synthesized netlist
    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readVerilog(args.netlist)
    design.link(args.level)
    block = design.getBlock()
    database = tech.getDB()
    dbu = block.getDbUnitsPerMicron()
    site = None
    for library in database.getLibs():
        site = library.findSite(args.site) or site
    if site is None:
        sys.exit(f"floorplan: no site {args.site}")
    site_width = site.getWidth() / dbu
    row_height = site.getHeight() / dbu

    # Count cell area as it will stand after the scan swap
    cell_area = 0.0
    flops = 0
    macros = []
    group_area = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue
        twin = scan_twin(database, master)
        if twin is not master:
            flops += 1
        area = twin.getWidth() * twin.getHeight() / dbu**2
        cell_area += area
        name = inst.getName()
        group = "south" if "." not in name or any(name.startswith(prefix) for prefix in TILE_SOUTH) else None
        for guide, prefix, side in TILE_GUIDES:
            if name.startswith(prefix):
                group = guide
        if group:
            group_area[group] = group_area.get(group, 0.0) + area

    # Reserve each macro with its halo, where no row is cut
    macro_area = 0.0
    for inst in macros:
        master = inst.getMaster()
        width = master.getWidth() / dbu + args.macro_halo
        height = master.getHeight() / dbu + args.macro_halo
        macro_area += width * height

    # Size the core for the target utilization of the free area, and give the
    # outline, margins included, the target aspect
    core_area = cell_area / args.utilization + macro_area
    margin = snap_up(args.margin, row_height)
    grow = 2 * margin * (args.aspect - 1)
    core_height = (math.sqrt(grow**2 + 4 * args.aspect * core_area) - grow) / (2 * args.aspect)
    core_height = snap_up(core_height, row_height)
    core_width = snap_up(args.aspect * (core_height + 2 * margin) - 2 * margin, site_width)

    # Keep a given outline, such as an earlier release's, for a drop-in
    if args.die:
        core_width = round(args.die[0] - 2 * margin, 3)
        core_height = round(args.die[1] - 2 * margin, 3)
        if core_width * core_height - macro_area < cell_area:
            sys.exit(f"floorplan: {cell_area:.1f} um2 of cells exceed the outline {args.die}")
    die_width = core_width + 2 * margin
    die_height = core_height + 2 * margin
    core = (margin, margin, margin + core_width, margin + core_height)

    # Place the waveform memory flush with the south-east corner, pins facing the core
    placements = []
    if args.level == "wre_tile":
        if len(macros) != 1:
            sys.exit(f"floorplan: wre_tile holds {len(macros)} macros, expected 1")
        inst = macros[0]
        master = inst.getMaster()
        turn = TURNS[(pin_edge(master), "west")]
        width = master.getWidth() / dbu
        height = master.getHeight() / dbu
        if turn in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x = core[2] - width
        y = core[1]
        placements.append((inst.getName(), x, y, turn))
        memory = (x - args.macro_halo, y, core[2], y + height + args.macro_halo)

    # Leave a band along the south edge for the link registers and the step
    # sequencer, hold lanes 0 and 1 with their coefficient slices to the west
    # and east sides above it, a third lane to the north between them, and
    # the register file in the middle
    guides = []
    if args.level == "wre_tile":
        band = group_area["south"] / (args.guide_density * (core_width - (memory[2] - memory[0])))
        bottom = snap_up(core[1] + band, row_height)
        west = core[0]
        east = core[2]
        top = core[3]
        for guide, prefix, side in TILE_GUIDES:
            if guide not in group_area:
                continue
            needed = group_area[guide] / args.guide_density
            if side == "north":
                height = snap_up(needed / (east - west), row_height)
                boxes = [(west, top - height, east, top)]
                top -= height
            elif side == "middle":
                height = snap_up(needed / (east - west), row_height)
                low = max(bottom, snap_up((bottom + top - height) / 2, row_height))
                boxes = [(west, low, east, min(top, low + height))]
            else:
                width = 0.0
                area = 0.0
                while area < needed:
                    width += site_width
                    if side == "west":
                        boxes = [(west, bottom, west + width, top)]
                    elif east - width < memory[0]:
                        boxes = [(east - width, bottom, memory[0], memory[3]), (east - width, memory[3], east, top)]
                    else:
                        boxes = [(east - width, memory[3], east, top)]
                    area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
                if side == "west":
                    west += width
                else:
                    east -= width
            guides.append((guide, prefix, boxes))

    # Write the die for the flow and the macro placement
    with open(f"{args.out}/floorplan.mk", "w") as out:
        out.write(f"# Written by flow/floorplan.py from {args.netlist}\n")
        out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        out.write("export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core) + "\n")
    with open(f"{args.out}/macros.tcl", "w") as out:
        out.write(f"# Written by flow/floorplan.py from {args.netlist}\n")
        for name, x, y, turn in placements:
            out.write(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {turn}\n")
    with open(f"{args.out}/guides.tcl", "w") as out:
        out.write(f"# Written by flow/floorplan.py from {args.netlist}\n")
        out.write("set block [ord::get_db_block]\n")
        for guide, prefix, boxes in guides:
            out.write(f"\n# Hold {prefix}* to its side\n")
            out.write(f"set region [odb::dbRegion_create $block {guide}]\n")
            for box in boxes:
                corners = " ".join(str(round(value * dbu)) for value in box)
                out.write(f"odb::dbBox_create $region {corners}\n")
            out.write(f"set group [odb::dbGroup_create $region {guide}]\n")
            out.write("foreach inst [$block getInsts] {\n")
            out.write(f"  if {{[string equal -length {len(prefix)} {{{prefix}}} [$inst getName]]}} {{\n")
            out.write("    $group addInst $inst\n")
            out.write("  }\n")
            out.write("}\n")
    with open(f"{args.out}/floorplan.txt", "w") as out:
        utilization = cell_area / (core_width * core_height - macro_area)
        out.write(f"cells {block.getInsts().__len__() - len(macros)}\n")
        out.write(f"flops {flops}\n")
        out.write(f"cell_area_scanned_um2 {cell_area:.1f}\n")
        out.write(f"macro_reserved_um2 {macro_area:.1f}\n")
        out.write(f"core_um {core_width:.3f} x {core_height:.3f}\n")
        out.write(f"die_um {die_width:.3f} x {die_height:.3f}\n")
        out.write(f"aspect {die_width / die_height:.3f}\n")
        out.write(f"utilization {utilization:.3f}\n")
        for name, area in sorted(group_area.items()):
            out.write(f"group_area_um2 {name} {area:.1f}\n")
        for guide, prefix, boxes in guides:
            out.write(f"guide {guide} " + " ".join("({:.2f} {:.2f} {:.2f} {:.2f})".format(*box) for box in boxes) + "\n")
    print(open(f"{args.out}/floorplan.txt").read(), end="")


if __name__ == "__main__":
    main()
