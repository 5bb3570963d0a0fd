#!/usr/bin/env python3
"""Path-group check against planted faults"""

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "path_groups.tcl")


def drop_bypass_group(files, folder):
    files["SDC"] = edit(files["SDC"], r"^group_path -name rf_bypass .*$\n", "", folder)


def empty_bypass_group(files, folder):
    files["SDC"] = edit(files["SDC"], r"^(group_path -name rf_bypass) -from \$rf_writers -to \$rf_readers$",
                        r"\1 -from $rf_entries -to [get_cells {load_kind_q*}]", folder)


def capacitance_hundredfold(files, folder):
    files["SPEF"] = edit(files["SPEF"], r"^\*C_UNIT 1 (FF|PF)$", r"*C_UNIT 100 \1", folder)


def missing_parasitics(files, folder):
    files["SPEF"] = files["SPEF"] + ".missing"


def edit(path, pattern, replacement, folder):
    with open(path) as handle:
        text = handle.read()
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    assert count == 1, f"{pattern} not found in {path}"
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(changed)
    return copy


# Each fault, with the exit code and the line that must show it
FAULTS = [
    ("rf_bypass group removed from the constraints", drop_bypass_group, 1, r"^FAIL  rf_bypass .* not defined"),
    ("rf_bypass group pointed at registers it never reaches", empty_bypass_group, 1, r"^FAIL  rf_bypass .* empty"),
    ("extraction with a hundred times its capacitance", capacitance_hundredfold, 1, r"^FAIL  rf_\w+ .* setup +-"),
    ("parasitics file missing", missing_parasitics, 2, r"^ERROR missing SPEF"),
]


def run_check(files):
    env = dict(os.environ, **files)
    result = subprocess.run(["sta", "-threads", os.environ.get("CHECK_THREADS", "2"), "-no_init", "-exit", SCRIPT],
                            env=env, capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout + result.stderr


def main():
    clean = {name: os.environ[name] for name in ("NETLIST", "SPEF", "SDC", "LIBS")}
    clean.update(MODE=os.environ.get("MODE", "func"), CORNER=os.environ.get("CORNER", "slow"))
    failed = 0
    passed = 0

    print(f"Checking the clean tile ({clean['MODE']} at {clean['CORNER']})")
    code, output = run_check(clean)
    print("\n".join(line for line in output.splitlines() if re.match(r"(PASS|FAIL|ERROR)", line)))
    if code != 0:
        print(f"FAIL  the clean tile does not pass (exit {code}), so no fault can be shown")
        return 1

    with tempfile.TemporaryDirectory(dir=os.environ.get("TMPDIR", "/tmp")) as folder:
        for name, plant, want_code, want_line in FAULTS:
            print(f"Planting: {name}", flush=True)
            files = dict(clean)
            plant(files, folder)
            code, output = run_check(files)
            line = re.search(want_line + ".*", output, re.M)
            if code == want_code and line:
                passed += 1
                print(f"  caught: {line.group(0)}")
            else:
                failed += 1
                print(output[-3000:])
                print(f"  not caught (exit {code}, expected {want_code})")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
