#!/usr/bin/env python3
"""Layout check against planted faults"""

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
THREADS = os.environ.get("CHECK_THREADS", "2")


def units(text):
    return int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))


def die_box(text):
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    return [int(value) for value in die.groups()]


def keepout_box(text):
    recorded = os.environ.get("KEEPOUT", "").split()
    if len(recorded) == 4:
        return [round(float(value) * units(text)) for value in recorded]
    keepout = re.search(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    assert keepout, "no keep-out given and no placement blockage in the DEF"
    return [int(value) for value in keepout.groups()]


def move_pin(text, port, side):
    x0, y0, x1, y1 = die_box(text)
    pattern = re.compile(rf"(    - {re.escape(port)} \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )([NSEW]+) ;", re.S)
    found = pattern.search(text)
    assert found, f"pin {port} not found"
    x, y = int(found.group(2)), int(found.group(3))
    if side == "north":
        x, y, orient = x, y1 - 42, "S"
    else:
        x, y, orient = x1 - 42, (y0 + y1) // 2, "W"
    moved = f"{found.group(1)}{x} {y}{found.group(4)}{orient} ;"
    return text[:found.start()] + moved + text[found.end():]


def open_chain(text):
    nets = text.index("\nNETS ")
    pattern = re.compile(r"\( [^()\s]+ SI \) ")
    opened, count = pattern.subn("", text[nets:], count=1)
    assert count == 1, "no scan input connection found"
    return text[:nets] + opened


def flip_memory(text):
    pattern = re.compile(r"(- u_wave_mem\.u_macro fakeregfile_64x64 \+ FIXED \( \d+ \d+ \) )N ;")
    flipped, count = pattern.subn(r"\1FN ;", text, count=1)
    assert count == 1, "memory placement not found"
    return flipped


def add_hold_buffers(text):
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    extra = count // 5
    lines = "".join(f"    - hold{900000 + index} HB4xp67_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;\n"
                    for index in range(extra))
    text = text.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count + extra} ;", 1)
    end = text.index("END COMPONENTS")
    return text[:end] + lines + text[end:]


def swap_to_slvt(text):
    # Swap two cells in five from LVT to SLVT, which takes any level past 32%
    start = text.index("\nCOMPONENTS ")
    end = text.index("END COMPONENTS")
    index = 0

    def swap(match):
        nonlocal index
        index += 1
        return match.group(1) + "SL " if index % 5 in (1, 3) else match.group(0)

    swapped = re.sub(r"(- \S+ (?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)L ", swap, text[start:end])
    assert index > 100, "too few LVT cells found"
    return text[:start] + swapped + text[end:]


def move_cell_into_keepout(text):
    x0, y0, x1, y1 = keepout_box(text)
    row = round(0.27 * units(text))
    x = (x0 + x1) // 2
    y = (y0 + y1) // 2
    y -= y % row
    pattern = re.compile(r"(- \S+ (?!FILLER|TAPCELL|DECAP)[A-Z0-9]+x\d+\S*_ASAP7_75t_S?L "
                         r"\+ (?:SOURCE \w+ \+ )?PLACED \( )\d+ \d+( \) )")
    moved, count = pattern.subn(lambda m: f"{m.group(1)}{x} {y}{m.group(2)}", text, count=1)
    assert count == 1, "no placed cell found"
    return moved


def wire_through_keepout(text):
    x0, y0, x1, y1 = keepout_box(text)
    x = (x0 + x1) // 2
    segment = f"M3 ( {x} {y0 - 1000} ) ( * {y1 + 1000} )"
    nets = text.index("\nNETS ")
    net = re.compile(r"^    - \S+ (?:\( [^()]+ \) )+\+ USE SIGNAL( ;)?\n(      \+ ROUTED [^\n]*\n)?", re.M)
    found = net.search(text, nets)
    assert found, "no signal net found"
    if found.group(1):
        planted = found.group(0)[:-3] + f"\n      + ROUTED {segment} ;\n"
    else:
        assert found.group(2), "net without wires or terminator"
        planted = found.group(0) + f"      NEW {segment}\n"
    return text[:found.start()] + planted + text[found.end():]


def strap_through_keepout(text):
    x0, y0, x1, y1 = keepout_box(text)
    y = (y0 + y1) // 2
    pattern = re.compile(r"(    - VDD [^\n]*\n      \+ ROUTED [^\n]*\n)")
    planted, count = pattern.subn(
        lambda m: m.group(1) + f"      NEW M2 72 + SHAPE STRIPE ( {x0 - 1000} {y} ) ( {x1 + 1000} {y} )\n",
        text, count=1)
    assert count == 1, "no routed VDD special net found"
    return planted


def widen_channel(text):
    # Move the easternmost tile 3 um east, which widens its channel to about 15 um
    pattern = re.compile(r"(- (\S+) wre_tile \+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \) )")
    tiles = list(pattern.finditer(text))
    assert len(tiles) == 12, f"{len(tiles)} tiles found"
    east = max(tiles, key=lambda match: (int(match.group(3)), int(match.group(4))))
    moved = f"{east.group(1)}{int(east.group(3)) + 3 * units(text)} {east.group(4)}{east.group(5)}"
    return text[:east.start()] + moved + text[east.end():]


def strip_wires(text):
    nets = text.index("\nNETS ")
    stripped, count = re.subn(r"\n +\+ ROUTED [^;]*;", " ;", text[nets:])
    assert count > 0, "no routed nets found"
    return text[:nets] + stripped


def centre_keepout(text):
    x0, y0, x1, y1 = keepout_box(text)
    dx0, dy0, dx1, dy1 = die_box(text)
    shift_x = (dx0 + dx1) // 2 - (x0 + x1) // 2
    shift_y = (dy0 + dy1) // 2 - (y0 + y1) // 2
    old = f"- PLACEMENT RECT ( {x0} {y0} ) ( {x1} {y1} )"
    assert old in text, "keep-out blockage not found in the DEF"
    return text.replace(old, f"- PLACEMENT RECT ( {x0 + shift_x} {y0 + shift_y} ) ( {x1 + shift_x} {y1 + shift_y} )", 1)


FAULTS = {
    "wre_tile": [
        ("pin ld_valid on the north edge", lambda text: move_pin(text, "ld_valid", "north"), "pins/sides"),
        ("scan input of one flop cut", open_chain, "scan/chains_closed"),
        ("memory mirrored, pins facing east", flip_memory, "macros/memory_pins"),
        ("hold buffers added, a fifth of the cell count", add_hold_buffers, "cells/hold_buffer_area"),
        ("two cells in five swapped to SLVT", swap_to_slvt, "cells/slvt_share"),
    ],
    "wre_engine": [
        ("pin src_valid on the east edge", lambda text: move_pin(text, "src_valid", "east"), "pins/sides"),
        ("cell inside the keep-out", move_cell_into_keepout, "keepout/cells"),
        ("signal wire on M3 across the keep-out", wire_through_keepout, "keepout/signal_wires"),
        ("supply strap on M2 across the keep-out", strap_through_keepout, "keepout/supply_wires"),
        ("keep-out moved onto the die centre", centre_keepout, "keepout/position"),
        ("east tile moved 3 um east", widen_channel, "floorplan/channels"),
        ("two cells in five swapped to SLVT", swap_to_slvt, "cells/slvt_share"),
        ("scan input of one flop cut", open_chain, "scan/chains_closed"),
    ],
}

# A routed layout that has lost its wires cannot be judged
UNJUDGED = [("wires stripped from every signal net", strip_wires)]


def run_check(def_path, env):
    env = dict(env, DEF=def_path)
    result = subprocess.run(
        ["openroad", "-threads", THREADS, "-exit", "-no_init", os.path.join(ROOT, "scripts", "check_layout.tcl")],
        env=env, capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout + result.stderr


def items(output, verdict):
    return set(re.findall(rf"^{verdict}  (\S+)", output, re.M))


def main():
    level = os.environ["LEVEL"]
    stage = os.environ.get("STAGE", "placed")
    clean = os.environ["DEF"]
    failed = 0
    passed = 0

    print(f"Checking the real layout {clean} ({level}, {stage})", flush=True)
    code, output = run_check(clean, os.environ)
    if code not in (0, 1):
        print(output)
        print(f"FAIL  the check cannot judge the real layout (exit {code})")
        return 1
    clean_failures = items(output, "FAIL")
    if code == 0:
        passed += 1
        print(f"  passes, {len(items(output, 'PASS'))} items")
    else:
        failed += 1
        print(f"FAIL  the real layout fails {sorted(clean_failures)}")

    with open(clean) as handle:
        text = handle.read()
    faults = list(FAULTS[level])
    if stage == "routed":
        faults += [(name, plant, None) for name, plant in UNJUDGED]
    with tempfile.TemporaryDirectory(dir=os.environ.get("TMPDIR", "/tmp")) as folder:
        for name, plant, item in faults:
            print(f"Planting: {name}", flush=True)
            if item in clean_failures:
                failed += 1
                print(f"  not shown: {item} already fails on the real layout")
                continue
            path = os.path.join(folder, "faulty.def")
            with open(path, "w") as handle:
                handle.write(plant(text))
            code, output = run_check(path, os.environ)
            caught = items(output, "FAIL")
            if item is None and code == 2:
                passed += 1
                print("  refused: " + (re.findall(r"^ERROR (.*)", output, re.M) or ["(no reason)"])[0])
            elif item is not None and code == 1 and item in caught:
                passed += 1
                line = re.search(rf"^FAIL  {re.escape(item)} .*$", output, re.M).group(0)
                print(f"  caught: {line}")
            else:
                failed += 1
                print(output[-4000:])
                print(f"  not caught by {item or 'the routed-stage guard'} (exit {code})")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
