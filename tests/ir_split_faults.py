#!/usr/bin/env python3
"""IR split check against planted faults"""

import argparse
import copy
import json
import os
import re
import shutil
import subprocess
import sys

from faults import ROOT, Tally, scratch_folder

CASES = os.path.join(ROOT, "tests", "cases", "ir_split")

# Limits of the speed grade that the Makefile exports, if any
GRADE_SUFFIX = f"_{os.environ['GRADE']}" if os.environ.get("GRADE") else ""
SCRIPT = os.path.join(ROOT, "scripts", "ir_split.py")


def set_drop(report, rail, percent):
    check = report["checks"]["ir"]
    for item in check["items"]:
        if item["name"] == f"drop/{rail}":
            item["text"] = re.sub(r"^[0-9.]+ %", f"{percent} %", item["text"])
    worst = max(float(item["text"].split()[0]) for item in check["items"])
    report["figures"]["ir_drop_pct"] = worst


def tile_over_share(run):
    set_drop(run["reports"]["wre_tile"], "VDD", 1.2)


def top_over_share(run):
    set_drop(run["reports"]["wre_engine"], "VSS", 2.3)


def tile_limit_loosened(run):
    run["limits"]["wre_tile"] = re.sub(r"^ir_drop_pct = .*$", "ir_drop_pct = 1.5", run["limits"]["wre_tile"],
                                       flags=re.M)


def top_figure_missing(run):
    del run["reports"]["wre_engine"]["figures"]["ir_drop_pct"]


def top_without_ground(run):
    items = run["reports"]["wre_engine"]["checks"]["ir"]["items"]
    items[:] = [item for item in items if item["name"] != "drop/VSS"]


def tile_ir_not_run(run):
    del run["reports"]["wre_tile"]["checks"]["ir"]
    run["reports"]["wre_tile"]["not_run"].append("ir")


def unreadable_item(run):
    run["reports"]["wre_tile"]["checks"]["ir"]["items"][0]["text"] = "no result"


def top_report_missing(run):
    run["reports"]["wre_engine"] = None


def tile_report_given_for_top(run):
    run["reports"]["wre_engine"] = copy.deepcopy(run["reports"]["wre_tile"])


def tile_report_of_another_layout(run):
    inputs = run["reports"]["wre_tile"]["inputs"]
    for name in inputs:
        if name.endswith("wre_tile/final.def"):
            inputs[name] = "0" * 64


# Each fault, with the exit code and the line that must show it
FAULTS = [
    ("tile drop of 1.2% on VDD", tile_over_share, 1, r"^FAIL  wre_tile/VDD"),
    ("top drop of 2.3% on VSS", top_over_share, 1, r"^FAIL  wre_engine/VSS"),
    ("tile limit loosened to 1.5%", tile_limit_loosened, 1, r"^FAIL  limits/wre_tile"),
    ("top report without its ir_drop_pct figure", top_figure_missing, 2,
     r"^ERROR wre_engine: .* has no figure ir_drop_pct"),
    ("top report without VSS", top_without_ground, 2, r"^ERROR wre_engine: no drop figure for VSS"),
    ("tile report without its ir check", tile_ir_not_run, 2, r"^ERROR wre_tile: .* has no ir check"),
    ("tile drop that cannot be read", unreadable_item, 2, r"^ERROR wre_tile: unreadable ir item"),
    ("top report missing", top_report_missing, 2, r"^ERROR wre_engine: cannot read"),
    ("tile report given for the top", tile_report_given_for_top, 2, r"^ERROR .* not wre_engine"),
]
LAYOUT_FAULTS = [
    ("tile report of another layout", tile_report_of_another_layout, 2,
     r"^ERROR wre_tile: .* made from another layout"),
]


def run_check(run, folder, layouts):
    limits = os.path.join(folder, "limits")
    os.makedirs(limits, exist_ok=True)
    for level, text in run["limits"].items():
        with open(os.path.join(limits, f"{level}{GRADE_SUFFIX}.limits.toml"), "w") as handle:
            handle.write(text)
    paths = {}
    for level, report in run["reports"].items():
        paths[level] = os.path.join(folder, f"{level}.json")
        if os.path.exists(paths[level]):
            os.remove(paths[level])
        if report is not None:
            with open(paths[level], "w") as handle:
                json.dump(report, handle)
    command = [sys.executable, SCRIPT, "--tile", paths["wre_tile"], "--top", paths["wre_engine"],
               "--limits", limits]
    for level, option in (("wre_tile", "--tile-def"), ("wre_engine", "--top-def")):
        if layouts.get(level):
            command += [option, layouts[level]]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", default=os.path.join(CASES, "wre_tile.json"))
    parser.add_argument("--top", default=os.path.join(CASES, "wre_engine.json"))
    parser.add_argument("--tile-def")
    parser.add_argument("--top-def")
    args = parser.parse_args()

    clean = {"reports": {}, "limits": {}}
    for level, path in (("wre_tile", args.tile), ("wre_engine", args.top)):
        try:
            with open(path) as handle:
                clean["reports"][level] = json.load(handle)
        except (OSError, ValueError) as error:
            print(f"FAIL  cannot read the real report of {level}: {error}")
            return 1
        with open(os.path.join(ROOT, "signoff", f"{level}{GRADE_SUFFIX}.limits.toml")) as handle:
            clean["limits"][level] = handle.read()
    layouts = {"wre_tile": args.tile_def, "wre_engine": args.top_def}
    faults = FAULTS + (LAYOUT_FAULTS if args.tile_def else [])
    tally = Tally()

    with scratch_folder() as folder:
        print(f"Checking the reports {args.tile} and {args.top}", flush=True)
        code, output = run_check(clean, folder, layouts)
        print(output.rstrip())
        if code != 0:
            print(f"FAIL  the real reports do not pass (exit {code})")
            return 1

        for name, plant, want_code, want_line in faults:
            print(f"Planting: {name}", flush=True)
            run = copy.deepcopy(clean)
            plant(run)
            shutil.rmtree(os.path.join(folder, "limits"), ignore_errors=True)
            code, output = run_check(run, folder, layouts)
            tally.judge(code, output, want_code, want_line)

    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
