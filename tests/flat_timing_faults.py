#!/usr/bin/env python3
"""Flat timing check against planted faults"""

import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

from faults import ROOT, Tally, edit, run_sta, scratch_folder

SCRIPT = os.path.join(ROOT, "scripts", "flat_timing.tcl")

# Constraints of the speed grade that the Makefile exports, if any
GRADE_SUFFIX = f"_{os.environ['GRADE']}" if os.environ.get("GRADE") else ""


def missing_tile_parasitics(files, folder):
    files["TILE_SPEF"] = os.path.join(folder, "missing.spef")


def unknown_cell(files, folder):
    files["TILE_NETLIST"] = edit(files["TILE_NETLIST"], r"^(\s*)BUFx2_ASAP7_75t_L ", r"\1BUFx2_ASAP7_75t_Q ", folder)


def tenth_of_nets_unextracted(files, folder):
    with open(files["TILE_SPEF"]) as handle:
        text = handle.read()
    nets = re.compile(r"^\*D_NET .*?^\*END\n", re.M | re.S)
    index = 0

    def every_tenth(match):
        nonlocal index
        index += 1
        return "" if index % 10 == 0 else match.group(0)

    path = os.path.join(folder, "tile_tenth.spef")
    with open(path, "w") as handle:
        handle.write(nets.sub(every_tenth, text))
    assert index > 100, "too few nets in the tile's SPEF"
    files["TILE_SPEF"] = path


def capacitance_hundredfold(files, folder):
    files["TILE_SPEF"] = edit(files["TILE_SPEF"], r"^\*C_UNIT 1 (FF|PF)$", r"*C_UNIT 100 \1", folder)


# Each fault, with the exit code and the line that must show it
FAULTS = [
    ("tile parasitics missing", missing_tile_parasitics, 2, r"^ERROR missing TILE_SPEF"),
    ("tile netlist names a cell that no library has", unknown_cell, 2,
     r"^ERROR (the top does not link|\d+ instances have no Liberty cell)"),
    ("a tenth of the tile's nets left out of its extraction", tenth_of_nets_unextracted, 2,
     r"^ERROR \d+ loaded nets have no parasitics"),
    ("tile extraction with a hundred times its capacitance", capacitance_hundredfold, 1,
     r"^FAIL  func slow flat: negative slack"),
]


def run_check(files, label):
    print(f"Running: {label}", flush=True)
    return run_sta(SCRIPT, files, 3600)


def main():
    clean = {name: os.environ[name] for name in ("LIBS", "TOP_NETLIST", "TOP_SPEF", "TILE_NETLIST", "TILE_SPEF")}
    clean.update(VIEW="flat", MODE="func", CORNER="slow", SDC=os.path.join(ROOT, "constraints", f"wre_engine{GRADE_SUFFIX}.func.sdc"))
    tally = Tally(shown=lambda output: "\n".join(output.splitlines()[-40:]))

    with scratch_folder() as folder:
        clean["OUT"] = os.path.join(folder, "clean")
        runs = [("the clean layouts", clean, 0, r"^PASS  func slow flat")]
        for name, plant, want_code, want_line in FAULTS:
            files = dict(clean, OUT=os.path.join(folder, f"fault{len(runs)}"))
            plant(files, folder)
            runs.append((name, files, want_code, want_line))

        with ThreadPoolExecutor(max_workers=int(os.environ.get("JOBS", "2"))) as pool:
            outcomes = list(pool.map(lambda run: run_check(run[1], run[0]), runs))

        for (name, files, want_code, want_line), (code, output) in zip(runs, outcomes):
            tally.judge(code, output, want_code, want_line, name)

    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
