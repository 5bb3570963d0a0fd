#!/usr/bin/env python3
"""Static IR drop of the tile and the top against their shares of the rail"""

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Configurations and limits of the speed grade that the Makefile exports, if any
GRADE_SUFFIX = f"_{os.environ['GRADE']}" if os.environ.get("GRADE") else ""

RAILS = ("VDD", "VSS")

# The drops of the two levels add, so the rail's 3% is split between them
RAIL_MAX_PCT = 3.0
SHARES = {"wre_tile": 1.0, "wre_engine": 2.0}


class CannotJudge(Exception):
    pass


def read_limit(level, folder):
    path = os.path.join(folder, f"{level}{GRADE_SUFFIX}.limits.toml")
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotJudge(f"{level}: cannot read {path}: {error}")
    value = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise CannotJudge(f"{level}: {path} sets no [limits] ir_drop_pct")
    return float(value)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_drops(path, level, layout, name=None):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CannotJudge(f"{level}: cannot read {path}: {error}")
    if report.get("name") != (name or level):
        raise CannotJudge(f"{path} is the report of {report.get('name')!r}, not {name or level}")

    # Require the report to be of the layout that is judged
    if layout:
        folder = os.path.basename(os.path.dirname(os.path.abspath(layout)))
        recorded = {name: value for name, value in report.get("inputs", {}).items()
                    if name.endswith(f"{folder}/final.def")}
        if not recorded:
            raise CannotJudge(f"{level}: {path} records no final.def among its inputs")
        if sha256(layout) not in recorded.values():
            raise CannotJudge(f"{level}: {path} was made from another layout than {layout}")

    check = report.get("checks", {}).get("ir")
    if not check:
        raise CannotJudge(f"{level}: {path} has no ir check (not run: {report.get('not_run')})")
    if check.get("status") not in ("pass", "fail"):
        reasons = "; ".join(item.get("text", "") for item in check.get("items", [])) or "no reason given"
        raise CannotJudge(f"{level}: the ir check ended as {check.get('status')!r}: {reasons}")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise CannotJudge(f"{level}: {path} has no figure ir_drop_pct")

    # Read each rail's item, such as "0.37586 % (at most 1), 2.63 mV at INSTANCE (X, Y)"
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        found = re.match(r"([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV(?: at (.*))?$", item.get("text", ""))
        if not name.startswith("drop/") or not found:
            raise CannotJudge(f"{level}: unreadable ir item {item}")
        drops[name.removeprefix("drop/")] = (float(found.group(1)), float(found.group(2)), found.group(3) or "")
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise CannotJudge(f"{level}: no drop figure for {', '.join(missing)} in {path}")
    worst = max(drop[0] for drop in drops.values())
    if abs(worst - figure) > 0.001:
        raise CannotJudge(f"{level}: ir_drop_pct {figure:.4f} is not the worst rail's {worst:.4f}")
    print(f"Read {path}: {level}, verdict {report.get('verdict')}, ir {check['status']}, "
          f"ir_drop_pct {figure:.4f}")
    return drops


def judge(ok, item, text):
    print(f"{'PASS' if ok else 'FAIL'}  {item:24} {text}")
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", default=f"build/signoff/wre_tile{GRADE_SUFFIX}/report.json")
    parser.add_argument("--top", default=f"build/signoff/wre_engine{GRADE_SUFFIX}/report.json")
    parser.add_argument("--tile-def", help="the tile's routed DEF, which the report must be of")
    parser.add_argument("--top-def", help="the top's routed DEF, which the report must be of")
    parser.add_argument("--tile-config", default=f"wre_tile{GRADE_SUFFIX}", help="the tile's sign-off configuration")
    parser.add_argument("--top-config", default=f"wre_engine{GRADE_SUFFIX}", help="the top's sign-off configuration")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff"), help="folder of the limits files")
    args = parser.parse_args()

    try:
        limits = {level: read_limit(level, args.limits) for level in SHARES}
        drops = {"wre_tile": read_drops(args.tile, "wre_tile", args.tile_def, args.tile_config),
                 "wre_engine": read_drops(args.top, "wre_engine", args.top_def, args.top_config)}
    except CannotJudge as error:
        print(f"ERROR {error}")
        print("IR SPLIT FAIL: cannot judge")
        return 2

    # Check the limits files share out the rail
    failures = 0
    for level, share in SHARES.items():
        failures += judge(limits[level] <= share, f"limits/{level}",
                          f"ir_drop_pct = {limits[level]:g} in {level}{GRADE_SUFFIX}.limits.toml (share {share:g}%)")
    total = sum(limits.values())
    failures += judge(total <= RAIL_MAX_PCT, "limits/sum", f"{total:g}% (rail {RAIL_MAX_PCT:g}%)")

    # Check each level's drop and their sum on each rail
    for rail in RAILS:
        for level, share in SHARES.items():
            percent, millivolts, where = drops[level][rail]
            failures += judge(percent <= share, f"{level}/{rail}",
                              f"{percent:.3f}% (share {share:g}%), {millivolts:.2f} mV at {where or 'an unnamed place'}")
        total = sum(drops[level][rail][0] for level in SHARES)
        failures += judge(total <= RAIL_MAX_PCT, f"sum/{rail}", f"{total:.3f}% (rail {RAIL_MAX_PCT:g}%)")

    if failures:
        print(f"IR SPLIT FAIL: {failures} items")
        return 1
    print("IR SPLIT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
