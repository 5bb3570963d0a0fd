#!/usr/bin/env python3
"""Planted faults of the ECO patch script"""

import argparse
import filecmp
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "flow", "eco_patch.py")
THREADS = 4
TIME_LIMIT = 900


def flow_value(build, name):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("eco patch checks: FAIL  FLOW_HOME is not set, so the LEF and Liberty lists are unknown")
    grade = os.environ.get("GRADE", "")
    config = os.path.join(ROOT, "flow", "wre_engine" + (f"_{grade}" if grade else ""), "config.mk")
    run = subprocess.run(["make", "-s", "--no-print-directory", "-f", os.path.join(flow_home, "Makefile"),
                          f"DESIGN_CONFIG={config}", f"WORK_HOME={os.path.abspath(build)}/wre_engine",
                          f"print-{name}"], capture_output=True, text=True, cwd=ROOT)
    if run.returncode != 0 or ":" not in run.stdout:
        raise SystemExit(f"eco patch checks: FAIL  the flow did not print {name}")
    return run.stdout.split(":", 1)[1].split()


# Stand-in for ABC in the planted runs. It reuses the good run's result
# where the cones are the same, so that a planted run takes seconds, and
# then plants the miter fault if the case has one.
def abc_stand_in():
    print("stand-in for ABC", flush=True)
    script = sys.argv[sys.argv.index("-c") + 1]
    source = re.search(r"read_blif (\S+);", script).group(1)
    result = re.search(r"write_blif (\S+)", script).group(1)
    cache = os.environ["ECO_CHECK_CACHE"]
    if filecmp.cmp(source, os.path.join(cache, "cones.blif"), shallow=False):
        print(f"stand-in: miter result taken from {cache}")
        shutil.copy(os.path.join(cache, "miter.blif"), result)
    else:
        run = subprocess.run([os.environ["ECO_CHECK_ABC"]] + sys.argv[2:])
        if run.returncode != 0:
            return run.returncode
    fault = os.environ.get("ECO_CHECK_MITER")
    if fault:
        text = open(result).read().replace("\\\n", " ")
        open(result, "w").write(plant_miter(text, fault))
    return 0


def plant_miter(text, fault):
    lines = text.splitlines()
    index = next(i for i, line in enumerate(lines) if line.startswith(".outputs "))
    names = lines[index].split()[1:]

    # Drop the last output
    if fault == "dropped":
        lines[index] = ".outputs " + " ".join(names[:-1])

    # Name every output as the miter command of ABC does
    elif fault == "unnamed":
        return re.sub(r"\bo(\d{6})\b", lambda match: f"mitern{int(match.group(1)) + 6633}", text)

    # Take away the cover of the first output
    elif fault == "uncovered":
        start = next(i for i, line in enumerate(lines) if line.startswith(".names") and line.split()[-1] == names[0])
        end = start + 1
        while not lines[end].startswith("."):
            end += 1
        del lines[start:end]

    # Swap a proved output with one that is not proved, in the list of outputs
    elif fault == "swapped":
        constant = set()
        for number, line in enumerate(lines[:-1]):
            words = line.split()
            if words[0] == ".names" and len(words) == 2 and lines[number + 1].strip() == "0":
                constant.add(words[1])
        proved = names.index(next(name for name in names if name in constant))
        open_name = names.index(next(name for name in names if name not in constant))
        names[proved], names[open_name] = names[open_name], names[proved]
        lines[index] = ".outputs " + " ".join(names)
    return "\n".join(lines) + "\n"


# Planted netlists and DEF
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def written(name):
    return name if PLAIN.fullmatch(name) else "\\" + name + " "


def token(name):
    if PLAIN.fullmatch(name):
        return r"(?<![A-Za-z0-9_$\\.\[])" + re.escape(name) + r"(?![A-Za-z0-9_$\[])"
    return re.escape(written(name))


def swap_nets(text, first, second):
    pattern = re.compile(f"(?P<first>{token(first)})|(?P<second>{token(second)})")
    return pattern.sub(lambda match: written(second if match.lastgroup == "first" else first), text)


def edit_statement(text, test, change):
    statements = text.split(";\n")
    hits = [index for index, statement in enumerate(statements) if test(statement)]
    if len(hits) != 1:
        raise SystemExit(f"eco patch checks: FAIL  {len(hits)} statements match where one was expected")
    statements[hits[0]] = change(statements[hits[0]])
    return ";\n".join(statements)


def drop_component(source, target, instance):
    dropped = 0
    skipping = False
    with open(source) as layout, open(target, "w") as out:
        for line in layout:
            words = line.split()
            if not skipping and len(words) > 1 and words[0] == "-" and words[1].replace("\\", "") == instance:
                skipping = True
                dropped += 1
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            out.write(line)
    if dropped != 1:
        raise SystemExit(f"eco patch checks: FAIL  {instance} is placed {dropped} times in the DEF")


def main():
    if sys.argv[1:2] == ["--stand-in"]:
        return abc_stand_in()

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/eco_patch_checks")
    parser.add_argument("--reference", help="edits.tcl and summary.json to match (default BUILD/wre_engine_eco/patch)")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--liberty", nargs="+")
    args = parser.parse_args()

    build = args.build
    reference = args.reference or os.path.join(build, "wre_engine_eco", "patch")
    inputs = {
        "old-synth": os.path.join(build, "wre_engine", "synth.v"),
        "new-synth": os.path.join(build, "wre_engine_eco", "synth.v"),
        "routed": os.path.join(build, "wre_engine", "final.v"),
        "def": os.path.join(build, "wre_engine", "final.def"),
    }
    needed = list(inputs.values()) + [os.path.join(reference, "edits.tcl"), os.path.join(reference, "summary.json")]
    missing = [path for path in needed if not os.path.exists(path)]
    if missing:
        raise SystemExit(f"eco patch checks: FAIL  missing {' '.join(missing)}")
    abc = shutil.which("yosys-abc")
    if not abc:
        raise SystemExit("eco patch checks: FAIL  yosys-abc is not on the path")
    lefs = args.lef or flow_value(build, "SC_LEF") + flow_value(build, "ADDITIONAL_LEFS")
    liberty = args.liberty or flow_value(build, "SLOW_LIB_FILES")

    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "bin"))
    stand_in = os.path.join(work, "bin", "yosys-abc")
    with open(stand_in, "w") as out:
        out.write(f'#!/bin/sh\nexec "{sys.executable}" "{os.path.abspath(__file__)}" --stand-in "$@"\n')
    os.chmod(stand_in, 0o755)
    good = os.path.join(work, "good")

    def run_patch(folder, replaced=None, miter_fault=None, extra=()):
        files = dict(inputs, **(replaced or {}))
        command = [sys.executable, SCRIPT, "--old-synth", files["old-synth"], "--new-synth", files["new-synth"],
                   "--routed", files["routed"], "--def", files["def"], "--lef", *lefs, "--liberty", *liberty,
                   "--work", folder, "--summary", os.path.join(folder, "summary.json"),
                   "--tcl", os.path.join(folder, "edits.tcl"), *extra]
        environment = dict(os.environ)
        if folder != good:
            environment.update(PATH=os.path.join(work, "bin") + os.pathsep + environment["PATH"],
                               ECO_CHECK_ABC=abc, ECO_CHECK_CACHE=good, ECO_CHECK_MITER=miter_fault or "")
        with open(os.path.join(folder, "patch.log"), "w") as log:
            try:
                run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                     timeout=TIME_LIMIT)
                code = run.returncode
            except subprocess.TimeoutExpired:
                code = None
        return code, open(os.path.join(folder, "patch.log")).read()

    def same_as_reference(folder):
        return all(filecmp.cmp(os.path.join(folder, name), os.path.join(reference, name), shallow=False)
                   for name in ("edits.tcl", "summary.json") if os.path.exists(os.path.join(folder, name)))

    def judge(name, expected, code, log, folder):
        if code is None:
            return f"FAIL  {name}: no result within {TIME_LIMIT} s"
        miter_log = os.path.join(folder, "miter.log")
        if folder != good and not (os.path.exists(miter_log) and "stand-in for ABC" in open(miter_log).read()):
            return f"FAIL  {name}: the stand-in for ABC did not run"
        if "Traceback" in log:
            return f"FAIL  {name}: the script crashed\n" + log[-2000:]
        if expected is None:
            written = all(os.path.exists(os.path.join(folder, n)) for n in ("edits.tcl", "summary.json"))
            if code != 0 or not written:
                return f"FAIL  {name}: exit {code}\n" + log[-2000:]
            if not same_as_reference(folder):
                return f"FAIL  {name}: edits.tcl or summary.json differs from {reference}"
            return f"PASS  {name}: edits.tcl and summary.json equal the reference"
        message = log.strip().splitlines()[-1] if log.strip() else ""
        if code == 0:
            return f"FAIL  {name}: the script passed"
        if not message.startswith("eco patch: ") or not re.search(expected, message):
            return f"FAIL  {name}: exit {code} with another message: {message}"
        return f"PASS  {name}: {message}"

    # Good run, with ABC itself; its miter result serves the planted runs
    os.makedirs(good)
    print(f"eco patch checks: good run into {good}", flush=True)
    start = time.time()
    code, log = run_patch(good)
    outcome = judge("good", None, code, log, good)
    print(f"eco patch checks: {outcome} ({time.time() - start:.0f} s)", flush=True)
    results = [outcome]
    if not outcome.startswith("PASS"):
        print("eco patch checks: FAIL  the planted runs need the good run", flush=True)
        return 1

    # Names from the good run and the three netlists
    sys.path.insert(0, os.path.dirname(SCRIPT))
    import eco_patch
    directions = eco_patch.read_lef_directions(lefs)
    old = eco_patch.Netlist(inputs["old-synth"], directions)
    routed = eco_patch.Netlist(inputs["routed"], directions)
    edits = open(os.path.join(good, "edits.tcl")).read()
    used = set(re.findall(r"net_named \{([^}]*)\}", edits))

    reused = next(net for net in sorted(used) if net in old.driver and old.driver[net] == routed.driver.get(net)
                  and not old.is_boundary(old.driver[net][0]))
    stranger = next(net for net, (cell, pin) in sorted(routed.driver.items())
                    if pin == "Y" and PLAIN.fullmatch(net) and net not in used and net not in old.driver
                    and net not in routed.outputs
                    and not re.match(r"(BUF|HB\d)", routed.cells[cell][0]) and cell != routed.driver[reused][0])
    other_family = {"AND": "OR", "OR": "AND", "NAND": "NOR", "NOR": "NAND"}

    def other_master(master):
        match = re.match(r"(AND|OR|NAND|NOR)(\d.*)$", master)
        return match and other_family[match.group(1)] + match.group(2)

    regated = next(net for net in sorted(used) if net in old.driver and old.driver[net] == routed.driver.get(net)
                   and other_master(routed.cells[routed.driver[net][0]][0]) in directions)
    regated_cell = routed.driver[regated][0]
    regated_master = routed.cells[regated_cell][0]
    leaf = sorted(set(re.findall(r" CLK \[net_named \{([^}]*)\}", edits)))[0]
    sink_cell, sink_pin = re.search(r"^eco_connect \{(\S+)\} (\S+) ", edits.split("# Changed logic")[1], re.M).groups()
    kept = next(cell for cell, (master, pins) in sorted(old.cells.items())
                if master.startswith("DFF") and pins.get("CLK") == "clk" and cell in routed.cells
                and not cell.startswith("u_csr"))
    other_port = sorted(port for port in old.inputs if port != "clk" and "[" not in port)[0]

    def plant(folder, name, source, change):
        path = os.path.join(folder, name)
        with open(path, "w") as out:
            out.write(change(open(source).read()))
        return path

    def connection(cell):
        return lambda statement: re.search(rf"\s{token(cell)}\s*\(", statement + " ") is not None

    def swapped_routed(folder):
        return {"routed": plant(folder, "final.v", inputs["routed"], lambda text: swap_nets(text, reused, stranger))}

    def regated_routed(folder):
        return {"routed": plant(folder, "final.v", inputs["routed"], lambda text: edit_statement(
            text, connection(regated_cell), lambda statement: statement.replace(
                regated_master, other_master(regated_master), 1)))}

    def leaf_cut(folder):
        return {"routed": plant(folder, "final.v", inputs["routed"], lambda text: edit_statement(
            text, lambda statement: f".Y({leaf})" in statement, lambda statement: ""))}

    def sink_cut(folder):
        return {"routed": plant(folder, "final.v", inputs["routed"], lambda text: edit_statement(
            text, connection(sink_cell), lambda statement: re.sub(rf"\.{sink_pin}\([^)]*\)", f".{sink_pin}()",
                                                                  statement)))}

    def sink_unplaced(folder):
        path = os.path.join(folder, "final.def")
        drop_component(inputs["def"], path, sink_cell)
        return {"def": path}

    def clock_moved(folder):
        return {"new-synth": plant(folder, "synth.v", inputs["new-synth"], lambda text: edit_statement(
            text, connection(kept), lambda statement: statement.replace(".CLK(clk)", f".CLK({other_port})")))}

    def sink_gone(folder):
        return {"new-synth": plant(folder, "synth.v", inputs["new-synth"], lambda text: edit_statement(
            text, connection(kept), lambda statement: re.sub(r"\.D\([^)]*\)", ".D()", statement)))}

    def only_one(folder):
        with open(os.path.join(folder, "only.txt"), "w") as out:
            out.write(r"ack_rdata\[0\]\$" + "\n")
        return {}

    only = ("--only", "{folder}/only.txt")

    # Case, planted input, miter fault, extra arguments, expected message
    cases = [
        ("miter-swapped", None, "swapped", (), None),
        ("miter-dropped", None, "dropped", (), r"miter verdict missing for \S+ \(o\d{6}\), 1 missing"),
        ("miter-unnamed", None, "unnamed", (), r"miter verdict mitern\d+ names no compared sink"),
        ("miter-uncovered", None, "uncovered", (), r"miter verdict unparsed, the result gives no function for o\d{6}"),
        ("reused-net-renamed", swapped_routed, None, (),
         rf"reused net {re.escape(reused)} is driven by .* in the routed netlist, not by"),
        ("reused-net-regated", regated_routed, None, (),
         rf"reused net {re.escape(regated)} is driven by {re.escape(regated_cell)} with another function"),
        ("clock-leaf-cut", leaf_cut, None, (), rf"clock leaf {re.escape(leaf)} of .* does not trace back to port clk"),
        ("clock-cone-changed", clock_moved, None, (), rf"the clock cone of {re.escape(kept)} changed"),
        ("sink-unconnected", sink_cut, None, (),
         rf"changed sink {re.escape(sink_cell)}/{sink_pin} has no connection in the routed netlist"),
        ("sink-unplaced", sink_unplaced, None, (),
         rf"changed sink {re.escape(sink_cell)}/{sink_pin} is not placed in the DEF"),
        ("sink-gone", sink_gone, None, (), rf"sink {re.escape(kept)}/D of the old netlist is gone from the new one"),
        ("sink-left-out", only_one, None, only, r"sink \S+ reads changed net \S+ in the new netlist and has no "
                                                r"counterpart in the edits"),
    ]
    print(f"eco patch checks: reused net {reused} renamed with {stranger}, {regated_cell} changed to "
          f"{other_master(regated_master)}, clock leaf {leaf}, "
          f"sink {sink_cell}/{sink_pin}, register {kept}", flush=True)

    def run_case(case):
        name, planter, miter_fault, extra, expected = case
        folder = os.path.join(work, name)
        os.makedirs(folder)
        start = time.time()
        try:
            replaced = planter(folder) if planter else {}
        except SystemExit as error:
            return f"FAIL  {name}: the planted input was not made ({error})"
        extra = tuple(argument.format(folder=folder) for argument in extra)
        code, log = run_patch(folder, replaced, miter_fault, extra)
        outcome = judge(name, expected, code, log, folder)
        print(f"eco patch checks: {outcome} ({time.time() - start:.0f} s)", flush=True)
        return outcome

    with ThreadPoolExecutor(THREADS) as pool:
        results += list(pool.map(run_case, cases))

    failed = [result for result in results if not result.startswith("PASS")]
    print(f"eco patch checks: {len(results) - len(failed)} of {len(results)} cases as expected", flush=True)
    for result in failed:
        print(f"eco patch checks: {result.splitlines()[0]}", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
