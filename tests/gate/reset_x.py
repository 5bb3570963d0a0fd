#!/usr/bin/env python3
# Unknown control outputs after reset

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SIMULATION_SECONDS = 600
BENCHES = {"wre_tile": "reset_x_tile_tb", "wre_engine": "reset_x_engine_tb"}
SHOWN = re.compile(r"^(reset:|checking|rst_n|resets|read |samples|data:|note:|FAIL|\d+ unknown)")


def scan_chains():
    with open(os.path.join(ROOT, "rtl", "wre_pkg.sv")) as stream:
        text = stream.read()
    values = {}
    for name in ("TILES", "TILE_SCAN_CHAINS", "TOP_SCAN_CHAINS"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise SystemExit(f"reset: {name} not found in rtl/wre_pkg.sv")
        values[name] = int(match.group(1))
    return values["TOP_SCAN_CHAINS"] + values["TILES"] * values["TILE_SCAN_CHAINS"]


def main():
    parser = argparse.ArgumentParser(description="Four-state run of a netlist from X through reset")
    parser.add_argument("level", choices=sorted(BENCHES))
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--tile-netlist", help="netlist of wre_tile, for the top")
    parser.add_argument("--cells", required=True, help="cell models written by cells.py")
    parser.add_argument("--work", required=True, help="build folder of this run")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    files = [args.netlist]
    if args.level == "wre_engine":
        if not args.tile_netlist:
            print("reset: the top needs --tile-netlist")
            print("X CHECK FAIL")
            return 1
        files.insert(0, args.tile_netlist)
    for path in files + [args.cells]:
        if not os.path.exists(path):
            print(f"reset: {path} is missing")
            print("X CHECK FAIL")
            return 1

    # Cells, memory models, netlists and the bench
    bench = BENCHES[args.level]
    models_folder = os.path.join(ROOT, "models")
    models = sorted(os.path.join(models_folder, name) for name in os.listdir(models_folder) if name.endswith(".sv"))
    sources = [os.path.abspath(path) for path in [args.cells] + models + files]
    sources.append(os.path.join(ROOT, "tests", "gate", f"{bench}.sv"))
    with open(os.path.join(args.work, "files.f"), "w") as stream:
        stream.write("\n".join(sources) + "\n")
    for path in files:
        print(f"reset: netlist {path}")

    parameters = []
    if args.level == "wre_engine":
        parameters.append(f"SCAN_CHAINS={scan_chains()}")
    command = [os.path.join(ROOT, "tools", "sim_four_state.sh"), args.work, "files.f", bench, str(args.seed)] + parameters
    log = os.path.join(args.work, "run.log")
    print(f"reset: simulating {bench} in {args.work}")
    with open(log, "w") as stream:
        try:
            code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=SIMULATION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            code = None
    with open(log) as stream:
        lines = stream.read().splitlines()
    for line in lines:
        if SHOWN.match(line):
            print(line)
    if code != 0:
        print(f"reset: the simulation {'timed out' if code is None else f'ended with code {code}'}, see {log}")

    passed = code == 0 and lines and lines[-1] == "X CHECK PASS" and not any(line.startswith("FAIL") for line in lines)
    print(f"reset: {time.time() - started:.1f} s in all")
    print("X CHECK PASS" if passed else "X CHECK FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
