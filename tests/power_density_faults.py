#!/usr/bin/env python3
# Power-density map against planted faults

import copy
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "power_density.py"
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"

LEF = """VERSION 5.8 ;
MACRO CELL_X1
  SIZE 0.54 BY 0.27 ;
END CELL_X1
MACRO wre_tile
  CLASS BLOCK ;
  SIZE 40 BY 30 ;
END wre_tile
MACRO ram_16x8
  CLASS BLOCK ;
  SIZE 10 BY 8 ;
END ram_16x8
"""


# Build a small engine with two tiles, a memory, a hot cell and a keep-out
def clean_case():
    tile = {
        "components": [("u_cell_a", "CELL_X1", 2, 2, "N"), ("u_cell_b", "CELL_X1", 30, 25, "N"),
                       ("u_mem", "ram_16x8", 25, 2, "N")],
        "power_w": {"u_cell_a": 1e-3, "u_cell_b": 2e-3, "u_mem": 0.0},
        "die": (0, 0, 40, 30), "blockages": [],
    }
    top = {
        "components": [("g_tile\\[0\\].u_tile", "wre_tile", 10, 10, "N"), ("g_tile\\[1\\].u_tile", "wre_tile", 10, 100, "FS"),
                       ("u_mem", "ram_16x8", 80, 20, "N"), ("u_hot", "CELL_X1", 170, 120, "N"),
                       ("u_cool", "CELL_X1", 60, 60, "N")],
        "power_w": {"g_tile[0].u_tile": 0.0, "g_tile[1].u_tile": 0.0, "u_mem": 1e-4, "u_hot": 20e-3, "u_cool": 1e-3},
        "die": (0, 0, 240, 150), "blockages": [(130, 100, 170, 140)],
    }
    return {"tile": tile, "top": top, "macro_mw": {"ram_16x8": 2.0}, "tile_mw": None, "top_mw": None, "top_status": "pass",
            "note_mw": None, "extra_line": None}


def def_text(level):
    lines = ["VERSION 5.8 ;", "DESIGN test ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( {} {} ) ( {} {} ) ;".format(*(int(value * 1000) for value in level["die"])),
             f"COMPONENTS {len(level['components'])} ;"]
    for name, master, x, y, orient in level["components"]:
        lines.append(f"    - {name} {master} + PLACED ( {int(x * 1000)} {int(y * 1000)} ) {orient} ;")
    lines.append("END COMPONENTS")
    if level["blockages"]:
        lines.append(f"BLOCKAGES {len(level['blockages'])} ;")
        for box in level["blockages"]:
            lines.append("    - PLACEMENT RECT ( {} {} ) ( {} {} ) ;".format(*(int(value * 1000) for value in box)))
        lines.append("END BLOCKAGES")
    return "\n".join(lines + ["END DESIGN", ""])


def write_run(folder, name, level, power_mw, status, notes, extra_line=None):
    (folder / "power").mkdir(parents=True, exist_ok=True)
    rows = [HEADER] + [f"{instance}\tX\t0\t0\t0\t{watts:.6e}" for instance, watts in level["power_w"].items()]
    if extra_line:
        rows.append(extra_line)
    (folder / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    report = {"name": name, "top": name, "verdict": "PARTIAL", "not_run": ["timing"], "figures": {"power_mw": power_mw},
              "checks": {"power": {"status": status, "items": [], "figures": {"power_mw": {"value": power_mw}}, "notes": notes}}}
    (folder / "report.json").write_text(json.dumps(report))


def run_map(case, folder, options=()):
    tile_mw = case["tile_mw"] or sum(case["tile"]["power_w"].values()) * 1e3 + case["macro_mw"]["ram_16x8"]
    top_mw = case["top_mw"] or (sum(case["top"]["power_w"].values()) * 1e3 + case["macro_mw"]["ram_16x8"]
                                + 2 * tile_mw)
    note = f"each wre_tile counts with the {case['note_mw'] or tile_mw:.4g} mW of its own run"
    write_run(folder / "tile_run", "wre_tile", case["tile"], tile_mw, "pass", [])
    write_run(folder / "top_run", "wre_engine", case["top"], top_mw, case["top_status"], [note], case["extra_line"])
    (folder / "tile.def").write_text(def_text(case["tile"]))
    (folder / "top.def").write_text(def_text(case["top"]))
    (folder / "cells.lef").write_text(LEF)
    (folder / "limits.toml").write_text("[power.macro_mw]\n" + "".join(f"{name} = {mw}\n" for name, mw in case["macro_mw"].items()))
    command = [sys.executable, str(SCRIPT), "--top-run", str(folder / "top_run"), "--tile-run", str(folder / "tile_run"),
               "--top-def", str(folder / "top.def"), "--tile-def", str(folder / "tile.def"),
               "--lef", str(folder / "cells.lef"), "--macro-mw", str(folder / "limits.toml"),
               "--tile-config", "wre_tile", "--top-config", "wre_engine", "--neighbourhood", "60", "--png", str(folder / "map.png"), *options]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def drop_instance_power(case):
    del case["top"]["power_w"]["g_tile[1].u_tile"]


def power_check_failed(case):
    case["top_status"] = "fail"


def top_total_off(case):
    case["top_mw"] = 100.0


def keepout_missing(case):
    case["top"]["blockages"] = []


def unparsed_line(case):
    case["extra_line"] = "u_extra\tX\t0\t0\t0"


def tile_counted_otherwise(case):
    case["note_mw"] = 9.5


def master_without_size(case):
    case["top"]["components"][4] = ("u_cool", "CELL_X9", 60, 60, "N")


def tile_placed_off_its_layout(case):
    case["tile"]["power_w"]["u_ghost"] = 1e-3


# Plant each fault and name the line that must show it
FAULTS = [
    ("a tile without a row in the top's power table", drop_instance_power, r"wre_engine: 1 instances have no power"),
    ("a failed power check", power_check_failed, r"the power check in .* is fail"),
    ("a top total that the map does not reach", top_total_off, r"the map holds [\d.]+ mW and the run reports 100.00 mW"),
    ("no keep-out in the top's DEF", keepout_missing, r"0 placement blockages of 40 x 40 um"),
    ("a row of five fields", unparsed_line, r"instances.tsv:\d+: unparsed line"),
    ("the tile counted at another power", tile_counted_otherwise, r"counted wre_tile at \[9.5\] mW"),
    ("a master that no LEF sizes", master_without_size, r"no LEF gives the size of CELL_X9"),
    ("a tile power row with no instance", tile_placed_off_its_layout, r"wre_tile: 1 instances of the power table are not in the layout"),
]


def main():
    failed = 0
    passed = 0
    with tempfile.TemporaryDirectory() as scratch:
        print("Mapping the clean case")
        folder = Path(scratch) / "clean"
        code, output = run_map(clean_case(), folder)
        print(output.rstrip())
        hottest = re.search(r"^hottest 40 um window: \((\d+), (\d+)\) to \((\d+), (\d+)\)", output, re.M)
        if code != 0 or not hottest or not (folder / "map.png").read_bytes().startswith(b"\x89PNG"):
            print(f"FAIL  the clean case does not map (exit {code})")
            return 1
        left, bottom, right, top = map(int, hottest.groups())
        if not (left <= 170 <= right and bottom <= 120 <= top):
            print("FAIL  the hottest window misses the hot cell at (170, 120)")
            return 1
        print("  hottest window holds the hot cell")

        # Check that memories at 2 mW alone lose the top memory's own 0.1 mW
        print("Mapping the clean case with the memories at their specified power")
        code, output = run_map(clean_case(), Path(scratch) / "spec", ["--memories-at-spec", "--candidate", "60,60"])
        print(output.rstrip())
        if code != 0 or not re.search(r"^with memories at their specified power alone: wre_tile 5.000 mW, wre_engine 33.00 mW$", output, re.M):
            print(f"FAIL  the memories are not taken at their specified power (exit {code})")
            return 1
        if not re.search(r"^candidate at \(60, 60\), .* holding 1.00 mW of its own$", output, re.M):
            print("FAIL  the candidate position is not rated")
            return 1
        print("  memories and candidate as expected")

        for index, (name, plant, want) in enumerate(FAULTS):
            print(f"Planting: {name}")
            case = copy.deepcopy(clean_case())
            plant(case)
            code, output = run_map(case, Path(scratch) / f"fault{index}")
            line = re.search(want, output, re.M)
            if code == 1 and line:
                passed += 1
                print(f"  caught: {line.group(0)}")
            else:
                failed += 1
                print(output.rstrip())
                print(f"  not caught (exit {code})")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
