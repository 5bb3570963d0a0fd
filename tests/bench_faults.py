#!/usr/bin/env python3
"""Testbench checks against planted faults"""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PATCHES = os.path.join(ROOT, "tests", "cases", "bench_faults")

# What a scratch copy needs to build and run both benches
COPIED = ["rtl", "models", "tb", "tests/cells", "tests/unit", "tests/cases"]

# Start states of the tile bench
TILE_SEEDS = [1, 2, 3]

# Each fault, the run that must catch it and the line that shows the catch.
# The engine's runs are those of tb/run.sh, "tile" is the tile bench with
# three lanes from each start state of TILE_SEEDS, and "tile_lanes1" the same
# with one lane.
FAULTS = [
    ("restore_decision_stage", "workload",
     r"^BENCH FAIL .*decision: tile \d+ took restore data \d+ cycles after the last change word of step 31"),
    ("restore_prefetch_late", "workload",
     r"^BENCH FAIL .*decision: iteration \d+: the restore decision reached the last tile 11 cycles"),
    ("commit_step_end", "workload",
     r"^BENCH FAIL .*decision: iteration \d+: the commit decision reached the last tile 22 cycles"),
    ("change_stage", "workload",
     r"^BENCH FAIL .*decision: iteration \d+: the tiles hold a \w+ decision, the change words"),
    ("flags_stage", "saturate",
     r"^BENCH FAIL .*result word \d+ \(window 22, word 0\): .*not converged 0.*not converged 1"),
    ("lane_gate_reset", "tile", r"^FAIL edge \d+: after frozen reset"),
    ("memory_gate_open", "tile", r"^FAIL edge \d+: \d+ memory clock edges without their enable"),
    ("save_held_kind", "tile_lanes1",
     r"^FAIL edge \d+: .*held word: got kind 2 data [0-9a-f]{16}, expected kind 3 data [0-9a-f]{16}$"),
]

TILE_RUNS = {"tile": 3, "tile_lanes1": 1}


def scratch_copy(work, name, patch):
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    for part in COPIED:
        shutil.copytree(os.path.join(ROOT, part), os.path.join(folder, part))
    if patch:
        with open(patch) as stream:
            result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch"], cwd=folder, stdin=stream,
                                    capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"bench_faults: {patch} does not apply:\n{result.stdout}{result.stderr}")
    return folder


# Run some runs of tb/run.sh after one build
def run_engine(folder, runs):
    build = os.path.join(folder, "build", "tb")
    env = dict(os.environ, TB_BUILD=build, TB_RUNS=" ".join(runs))
    result = subprocess.run(["tb/run.sh"], cwd=folder, env=env, capture_output=True, text=True, timeout=1800)
    outcomes = []
    for name in runs:
        logs = [os.path.join(build, "build.log"), os.path.join(build, name + ".log")]
        passed = re.search(rf"^{name} +[0-9.]+ s +PASS$", result.stdout, re.M) is not None
        outcomes.append((name, passed, read_logs(logs) + result.stdout))
    return outcomes


# Run the tile bench with one lane count from each start state. Lint warnings
# do not stop its build here, so that the bench itself must catch the fault.
def run_tile(folder, name):
    lanes = TILE_RUNS[name]
    outcomes = []
    for seed in TILE_SEEDS:
        build = os.path.join(folder, "build", f"{name}_{seed}")
        env = dict(os.environ, TILE_BUILD=build, TILE_LANES=str(lanes), SEED=str(seed), TILE_LINT="warn")
        result = subprocess.run(["tests/unit/run_tile.sh"], cwd=folder, env=env, capture_output=True, text=True,
                                timeout=1800)
        text = read_logs([os.path.join(build, f"verilator-lanes{lanes}", "run.log")])
        passed = result.returncode == 0 and re.search(r"^BENCH PASS$", text, re.M) is not None
        outcomes.append((f"{name} seed {seed}", passed, text + result.stdout))
    return outcomes


def run(folder, names):
    engine_runs = [name for name in names if name not in TILE_RUNS]
    outcomes = run_engine(folder, engine_runs) if engine_runs else []
    for name in names:
        if name in TILE_RUNS:
            outcomes += run_tile(folder, name)
    return outcomes


def read_logs(paths):
    text = ""
    for path in paths:
        if os.path.exists(path):
            with open(path, errors="replace") as stream:
                text += stream.read()
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "bench_faults"))
    parser.add_argument("--only", nargs="*", help="faults to plant, by name")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    unknown = sorted(set(args.only or []) - {fault[0] for fault in FAULTS})
    if unknown or args.only == []:
        print(f"bench_faults: no such fault: {' '.join(unknown) or '(none named)'}")
        return 2
    faults = [fault for fault in FAULTS if not args.only or fault[0] in args.only]
    passed = 0
    failed = 0

    # Every run used must pass on a clean copy, or no catch means anything
    print("Clean copy", flush=True)
    folder = scratch_copy(args.work, "clean", None)
    for run_name, run_passed, text in run(folder, sorted({name for _fault, name, _line in faults})):
        if run_passed:
            print(f"  PASS  {run_name}", flush=True)
        else:
            print(text[-3000:])
            print(f"  FAIL  {run_name} fails without a fault, so no fault can be shown")
            print(f"{passed} passed, {failed + 1} failed")
            return 1

    for fault, name, want in faults:
        print(f"Planting {fault}", flush=True)
        folder = scratch_copy(args.work, fault, os.path.join(PATCHES, fault + ".patch"))
        for run_name, run_passed, text in run(folder, [name]):
            line = re.search(want + ".*", text, re.M)
            if not run_passed and line:
                passed += 1
                print(f"  FAIL as expected, {run_name}: {line.group(0)}", flush=True)
            else:
                failed += 1
                print(text[-3000:])
                verdict = "passed" if run_passed else "failed without the expected line"
                print(f"  NOT CAUGHT, {run_name} {verdict}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
