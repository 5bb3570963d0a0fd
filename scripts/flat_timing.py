#!/usr/bin/env python3
"""Flat timing of the engine against the top's own timing"""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Constraints of the speed grade that the Makefile exports, if any, unless
# --clock-suffix names another grade's
GRADE_SUFFIX = f"_{os.environ['GRADE']}" if os.environ.get("GRADE") else ""
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
VIEWS = ("flat", "abstract")


def run_session(args, view, mode, corner):
    libs = args.slow_libs if corner == "slow" else args.fast_libs
    env = dict(os.environ, VIEW=view, MODE=mode, CORNER=corner, LIBS=" ".join(libs),
               TOP_NETLIST=args.top_netlist, TOP_SPEF=args.top_spef,
               TILE_NETLIST=args.tile_netlist, TILE_SPEF=args.tile_spef,
               SDC=os.path.join(ROOT, f"constraints/wre_engine{args.clock_suffix}.{mode}.sdc"), OUT=args.out)
    log = os.path.join(args.out, f"{view}.{mode}.{corner}.log")
    command = ["sta", "-threads", str(args.threads), "-no_init", "-exit",
               os.path.join(ROOT, "scripts", "flat_timing.tcl")]
    print(f"Starting {view} {mode} {corner}\n", end="", flush=True)
    try:
        with open(log, "w") as handle:
            code = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"Timed out {view} {mode} {corner} after {args.timeout} s\n", end="", flush=True)
        return {"code": "time-out", "log": log, "text": ""}
    with open(log) as handle:
        text = handle.read()
    result = {"code": code, "log": log, "text": text}
    found = re.search(r"^RESULT (.*)$", text, re.M)
    if found:
        words = found.group(1).split()
        result.update(zip(words[0::2], words[1::2]))
    print(f"Finished {view} {mode} {corner}: exit {code}\n", end="", flush=True)
    return result


def signoff_figures(path):
    """Slack figures of the top's own sign-off run, in ps, or None"""
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, ValueError):
        return None
    corners = {"SS": "slow", "FF": "fast"}
    slacks = {}
    for key, value in figures.items():
        found = re.fullmatch(r"(setup|hold)_slack_(\w+)_(SS|FF)_ns", key)
        if found and isinstance(value, (int, float)):
            slacks[(found.group(1), found.group(2), corners[found.group(3)])] = 1000.0 * value
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--top-report", help="the top's sign-off report.json, for its own slack")
    parser.add_argument("--tile-report", help="the tile's sign-off report.json, for its own slack")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-suffix", default=GRADE_SUFFIX,
                        help="suffix of the top's constraints, empty for the base clock")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=list(MODES))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Run the flat sessions first, since they take longest
    sessions = [(view, mode, corner) for view in VIEWS for mode in args.modes for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {key: pool.submit(run_session, args, *key) for key in sessions}
    results = {key: future.result() for key, future in futures.items()}

    failures = []
    for (view, mode, corner), result in results.items():
        if "setup_wns" not in result:
            reason = re.findall(r"^(?:ERROR|Error).*$", result["text"], re.M)
            failures.append(f"{view} {mode} {corner} did not run (exit {result['code']}): "
                            f"{reason[0] if reason else 'no result'}, log {result['log']}")

    own = {}
    for level, path in (("top", args.top_report), ("tile", args.tile_report)):
        own[level] = signoff_figures(path) if path else None
        if path and own[level] is None:
            print(f"Note: no sign-off figures read from {path}")

    # Tabulate slack in ps
    def cell(value):
        return "-" if value is None else f"{value:.2f}"

    columns = ("mode", "corner", "check", "flat", "failing", "top", "top own", "flat, top ends",
               "top, top ends", "flat, tile ends", "tile own")
    rows = []
    for mode in args.modes:
        for corner in CORNERS:
            flat = results[("flat", mode, corner)]
            abstract = results[("abstract", mode, corner)]
            if "setup_wns" not in flat or "setup_wns" not in abstract:
                continue
            for check in ("setup", "hold"):
                flat_wns = float(flat[f"{check}_wns"])
                key = (check, mode, corner)
                rows.append((mode, corner, check, cell(flat_wns), flat[f"{check}_failing"],
                             cell(float(abstract[f"{check}_wns"])),
                             cell(own["top"].get(key) if own["top"] else None),
                             cell(float(flat[f"top_{check}_wns"])), cell(float(abstract[f"top_{check}_wns"])),
                             cell(float(flat[f"tile_{check}_wns"])),
                             cell(own["tile"].get(key) if own["tile"] else None)))
                if flat_wns < 0:
                    failures.append(f"flat {mode} {corner}: {check} WNS {flat_wns:.2f} ps")
    widths = [max(len(str(row[index])) for row in rows + [columns]) for index in range(len(columns))]
    lines = ["  ".join(str(value).rjust(width) for value, width in zip(row, widths)) for row in [columns] + rows]
    summary = "\n".join(lines)
    print()
    print("Worst slack in ps. 'flat' times the top with every tile's routed netlist and parasitics, 'top'")
    print("times it with the tile's Liberty views, and 'own' is each level's sign-off figure. 'Top ends' are")
    print("the top's registers and outputs, and 'tile ends' the registers inside the tiles.")
    print(summary)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(summary + "\n")
    print(f"Worst paths in {args.out}/VIEW.MODE.CORNER.setup.rpt and .hold.rpt")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"FLAT TIMING FAIL: {len(failures)} items")
        return 1
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
