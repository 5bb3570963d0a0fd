#!/usr/bin/env python3
"""Path-group check against planted faults"""

import os
import re
import sys

from faults import ROOT, Tally, edit, run_sta, scratch_folder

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


# Each fault, with the exit code and the line that must show it
FAULTS = [
    ("rf_bypass group removed from the constraints", drop_bypass_group, 1, r"^FAIL  rf_bypass .* not defined"),
    ("rf_bypass group pointed at registers it never reaches", empty_bypass_group, 1, r"^FAIL  rf_bypass .* empty"),
    ("extraction with a hundred times its capacitance", capacitance_hundredfold, 1, r"^FAIL  rf_\w+ .* setup +-"),
    ("parasitics file missing", missing_parasitics, 2, r"^ERROR missing SPEF"),
]


def main():
    clean = {name: os.environ[name] for name in ("NETLIST", "SPEF", "SDC", "LIBS")}
    clean.update(MODE=os.environ.get("MODE", "func"), CORNER=os.environ.get("CORNER", "slow"))
    tally = Tally(shown=lambda output: output[-3000:])

    print(f"Checking the clean tile ({clean['MODE']} at {clean['CORNER']})")
    code, output = run_sta(SCRIPT, clean, 1800)
    print("\n".join(line for line in output.splitlines() if re.match(r"(PASS|FAIL|ERROR)", line)))
    if code != 0:
        print(f"FAIL  the clean tile does not pass (exit {code}), so no fault can be shown")
        return 1

    with scratch_folder() as folder:
        for name, plant, want_code, want_line in FAULTS:
            print(f"Planting: {name}", flush=True)
            files = dict(clean)
            plant(files, folder)
            code, output = run_sta(SCRIPT, files, 1800)
            tally.judge(code, output, want_code, want_line)

    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
