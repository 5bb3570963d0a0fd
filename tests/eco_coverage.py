#!/usr/bin/env python3
"""Coverage of the modules that the ECO changes"""

import argparse
import datetime
import os
import re
import subprocess
import sys
import time

from eco_mutants import ROOT, RTL_PATCH, added_lines, bench_runs, build, checksum, prepare, simulate

MODULES = ["wre_csr", "wre_window_seq", "wre_conv_check", "wre_engine"]



def read_points(path):
    points = {}
    with open(path, errors="replace") as stream:
        for text in stream:
            match = re.match(r"^C '(.*)' (\d+)$", text.rstrip("\n"))
            if not match:
                continue
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
            page = fields.get("page", "")
            module = page.split("/", 1)[1] if "/" in page else ""
            kind = page.split("/", 1)[0].replace("v_", "")

            # Instances of a module count as one
            key = (module, kind, fields.get("f", ""), fields.get("l", ""), fields.get("n", ""),
                   fields.get("o", ""), fields.get("S", ""))
            points[key] = points.get(key, 0) + int(match.group(2))
    return points


def span(text, line):
    lines = set()
    for part in text.split(","):
        bounds = part.split("-")
        if bounds[0].isdigit():
            lines.update(range(int(bounds[0]), int(bounds[-1]) + 1))
    return lines or {int(line)}


def figure(hit, total):
    if not total:
        return "-"
    return f"{100.0 * hit / total:.1f} % ({hit} of {total})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "eco_coverage"))
    parser.add_argument("--tb", help="testbench folder to use as it stands, in place of tb/ and eco/tb.patch")
    parser.add_argument("--runs", nargs="*", help="runs to use, by name, in place of all of them")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    started = time.time()

    # Patched sources
    base = os.path.join(args.work, "base")
    patches = prepare(base, os.path.abspath(args.tb) if args.tb else None)
    print(f"ECO coverage, {datetime.datetime.now():%Y-%m-%d %H:%M}", flush=True)
    for patch in patches:
        print(f"  {os.path.relpath(patch, ROOT)} sha256 {checksum(patch)}")
    runs, source, period = bench_runs(base)
    if args.runs:
        runs = [run for run in runs if run[0] in args.runs]
    print(f"  runs from {source}: {', '.join(name for name, _args in runs)}", flush=True)

    # Build with coverage
    built, seconds = build(base, ["--coverage-line", "--coverage-toggle"])
    if not built:
        print(f"FAIL  build, see {os.path.join(base, 'build.log')}")
        return 1
    print(f"  built in {seconds:.0f} s", flush=True)

    # Run every run into its own file
    files = []
    failed = 0
    for name, run_args in runs:
        data = os.path.join(base, f"coverage_{len(files)}.dat")
        passed, reason, seconds = simulate(base, name, run_args, period, 900, [f"+verilator+coverage+file+{data}"])
        print(f"  {'PASS' if passed else 'FAIL'}  {name}  {seconds:.1f} s  {'' if passed else reason}", flush=True)
        failed += not passed
        if os.path.exists(data):
            files.append(data)
    if failed or len(files) != len(runs):
        print(f"FAIL  {failed} of {len(runs)} runs failed or wrote no coverage, so the figures would be partial")
        return 1

    # Merge
    merged = os.path.join(args.work, "merged.dat")
    result = subprocess.run(["verilator_coverage", "-write", merged] + files, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(merged):
        print(f"FAIL  verilator_coverage: {result.stdout}{result.stderr}")
        return 1
    text = report(merged, patches, runs)
    if text is None:
        return 1
    with open(os.path.join(args.work, "coverage.txt"), "w") as stream:
        stream.write(text)
    print()
    print(text, end="")
    print(f"ECO COVERAGE: written to {os.path.relpath(os.path.join(args.work, 'coverage.txt'), ROOT)}"
          f" in {(time.time() - started) / 60:.1f} min")
    return 0


# Table of the modules and of the added lines
def report(merged, patches, runs):
    points = read_points(merged)

    # Lines that the patch adds, by file name
    added = {}
    for path, number, _text in added_lines(RTL_PATCH):
        added.setdefault(os.path.basename(path), set()).add(number)

    rows = []
    missed = {}
    for module in MODULES:
        counts = {}
        line_hits = {}
        for (name, kind, path, line, _column, comment, lines), count in points.items():
            if name != module:
                continue
            new_lines = added.get(os.path.basename(path), set())
            covered = span(lines, line) if kind == "line" else {int(line)}
            in_patch = bool(covered & new_lines)
            # Case items are line points, and count as branches as well
            groups = [kind]
            if kind == "line" and comment == "case":
                groups.append("branch")
            for group in groups:
                for scope in ("all", "added") if in_patch else ("all",):
                    hit, total = counts.get((group, scope), (0, 0))
                    counts[(group, scope)] = (hit + (count > 0), total + 1)
            if kind == "line":
                for number in covered:
                    line_hits[number] = line_hits.get(number, False) or count > 0
            if in_patch:
                signal = re.sub(r"\[.*", "", comment) if kind == "toggle" else comment
                place = (os.path.basename(path), int(line), kind, signal)
                reached, edges = missed.get(place, (0, 0))
                missed[place] = (reached + (count > 0), edges + 1)
        if not counts:
            print(f"FAIL  no coverage points of {module}")
            return None
        new_lines = added.get(module + ".sv", set())
        source_lines = (sum(line_hits.values()), len(line_hits))
        patch_lines = (sum(hit for number, hit in line_hits.items() if number in new_lines),
                       sum(1 for number in line_hits if number in new_lines))
        rows.append((module, figure(*source_lines), figure(*counts.get(("branch", "all"), (0, 0))),
                     figure(*counts.get(("toggle", "all"), (0, 0))), figure(*patch_lines),
                     figure(*counts.get(("branch", "added"), (0, 0))),
                     figure(*counts.get(("toggle", "added"), (0, 0)))))

    # Table
    heading = ("Module", "Lines", "Branches", "Toggles", "Added lines", "Added branches", "Added toggles")
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]
    table = [f"ECO coverage of {datetime.datetime.now():%Y-%m-%d %H:%M}, "
             + ", ".join(f"{os.path.basename(patch)} sha256 {checksum(patch)}" for patch in patches),
             f"runs: {', '.join(name for name, _args in runs)}", ""]
    for row in [heading] + rows:
        table.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    table.append("")
    # Points of the added lines that no run reached
    unreached = []
    for (path, line, kind, signal), (reached, edges) in sorted(missed.items()):
        if reached == edges:
            continue
        if kind == "toggle":
            unreached.append(f"  {path}:{line} toggle {signal}, {edges - reached} of {edges} edges")
        else:
            unreached.append(f"  {path}:{line} {kind} {signal}")
    table.append("Points on the added lines that no run reached:" if unreached else
                 "Every point on the added lines was reached.")
    table += unreached
    return "\n".join(table) + "\n"


if __name__ == "__main__":
    sys.exit(main())
