#!/usr/bin/env python3
"""Layout check against planted faults

Copies a placed DEF, plants one fault a copy, and runs scripts/check_layout.tcl
on each. The check must pass the clean copy and fail every faulty one on the
item the fault targets.
"""

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def move_pin_north(text):
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    top = int(die.group(4))
    pattern = re.compile(r"(- ld_valid \+ NET ld_valid.*?\+ PLACED \( )(\d+) (\d+)( \) )N", re.S)
    moved, count = pattern.subn(lambda m: f"{m.group(1)}{m.group(2)} {top - 42}{m.group(4)}S", text, count=1)
    assert count == 1, "ld_valid pin not found"
    return moved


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


def move_cell_into_keepout(text):
    keepout = re.search(r"BLOCKAGES.*?- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.S)
    assert keepout, "no placement blockage in the DEF"
    x = (int(keepout.group(1)) + int(keepout.group(3))) // 2
    y = (int(keepout.group(2)) + int(keepout.group(4))) // 2
    y -= y % 270
    pattern = re.compile(r"(- \S+ [A-Z0-9]+x\d+\S*_ASAP7_75t_[LRS]+L? \+ (?:SOURCE \w+ \+ )?PLACED \( )\d+ \d+( \) )")
    moved, count = pattern.subn(lambda m: f"{m.group(1)}{x} {y}{m.group(2)}", text, count=1)
    assert count == 1, "no placed cell found"
    return moved


FAULTS = {
    "wre_tile": [
        ("pin on the north edge", move_pin_north, "pins/sides"),
        ("scan input of one flop cut", open_chain, "scan/chains_closed"),
        ("memory mirrored, pins facing east", flip_memory, "macros/memory_pins"),
    ],
    "wre_engine": [
        ("cell inside the keep-out", move_cell_into_keepout, "keepout/cells"),
        ("scan input of one flop cut", open_chain, "scan/chains_closed"),
    ],
}


def run_check(def_path, env):
    env = dict(env, DEF=def_path)
    result = subprocess.run(
        ["openroad", "-exit", "-no_init", os.path.join(ROOT, "scripts", "check_layout.tcl")],
        env=env, capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout


def main():
    level = os.environ["LEVEL"]
    clean = os.environ["DEF"]
    failed = 0
    passed = 0

    print(f"Checking the clean layout {clean}")
    code, output = run_check(clean, os.environ)
    if code == 0:
        passed += 1
    else:
        failed += 1
        print(output)
        print("FAIL  the clean layout does not pass")

    with open(clean) as handle:
        text = handle.read()
    with tempfile.TemporaryDirectory(dir=os.environ.get("TMPDIR", "/tmp")) as folder:
        for name, plant, item in FAULTS[level]:
            print(f"Planting: {name}")
            path = os.path.join(folder, "faulty.def")
            with open(path, "w") as handle:
                handle.write(plant(text))
            code, output = run_check(path, os.environ)
            if code == 1 and re.search(rf"^FAIL  {re.escape(item)}\b", output, re.M):
                passed += 1
                print(f"  caught by {item}")
            else:
                failed += 1
                print(output)
                print(f"  not caught by {item} (exit {code})")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
