#!/usr/bin/env python3
"""Frozen testbench on the patched RTL"""

import argparse
import filecmp
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROW = "eco-frozen-bench."

# Expected verdicts of listed runs, by run name: the test that fails and the
# run's verdict line from tb/run.sh. The verdict names the run's whole test
# list, so the failing test is read from the run's own log.
EXPECTED = {
    "workload": ("reconfig",
                 "FAIL (exit 0): BENCH FAIL workload,backpressure,restart,reconfig: "
                 "access of 001c (write 1) ended with apb_pslverr 0, expected 1 (engine ENGINE_STOPPED)"),
}


# Read the listed misses of the frozen bench, by run name
def listed_misses(path):
    misses = {}
    if not os.path.exists(path):
        return misses
    with open(path) as stream:
        for line in stream:
            words = line.split(None, 1)
            if words and words[0].startswith(ROW):
                misses[words[0][len(ROW):]] = words[1].strip() if len(words) > 1 else ""
    return misses


# Find the test that was running at the run's BENCH FAIL line
def failing_test(path):
    if not os.path.exists(path):
        return None
    test = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("BENCH FAIL"):
                return test
            match = re.match(r"\[[\d.]+ ns\] \S+: test (\S+)$", line)
            if match:
                test = match.group(1)
    return None


# Lay out a copy of the project with the frozen tb/ and the patched rtl/
def prepare(work, sources):
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "tests"))
    os.symlink(os.path.join(sources, "rtl"), os.path.join(work, "rtl"))
    shutil.copytree(os.path.join(ROOT, "tb"), os.path.join(work, "tb"))
    for name in ("models", "tests/cells", "tests/cases"):
        os.symlink(os.path.join(ROOT, name), os.path.join(work, name))
    frozen = filecmp.dircmp(os.path.join(ROOT, "tb"), os.path.join(work, "tb"))
    if frozen.diff_files or frozen.left_only or frozen.right_only:
        raise SystemExit("ERROR the copied testbench differs from tb/")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources", default=os.path.join(ROOT, "build", "eco", "src"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "eco_frozen"))
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    parser.add_argument("--reuse", action="store_true", help="judge the last run's log again")
    args = parser.parse_args()

    sources = os.path.abspath(args.sources)
    work = os.path.abspath(args.work)
    log = os.path.join(os.path.dirname(work), os.path.basename(work) + ".log")
    if not os.path.exists(os.path.join(sources, "applied")):
        print(f"ERROR no patched sources in {sources}: run make eco-sources")
        return 2

    # Run every run of the frozen tb/run.sh
    if not args.reuse:
        prepare(work, sources)
        print(f"Running tb/run.sh unchanged against {sources}/rtl", flush=True)
        with open(log, "w") as stream:
            subprocess.run([os.path.join(work, "tb", "run.sh")], cwd=work, stdout=stream, stderr=subprocess.STDOUT,
                           env=dict(os.environ, TB_BUILD=os.path.join(work, "build")), timeout=3600)
    if not os.path.exists(log):
        print(f"ERROR no log {log}")
        return 2
    with open(log) as stream:
        text = stream.read()

    # Judge each run against the listed misses
    results = dict(re.findall(r"^(\S+) +[\d.]+ s  (PASS|FAIL.*)$", text, re.M))
    summary = re.search(r"^(\d+) passed, (\d+) failed$", text, re.M)
    if not results or not summary or len(results) != int(summary.group(1)) + int(summary.group(2)):
        print(text[-2000:])
        print(f"ERROR the run's log {log} does not list every run")
        return 2
    misses = listed_misses(args.pending)
    failures = 0
    listed = 0
    for name, verdict in results.items():
        failed = verdict != "PASS"
        if failed and name in misses:
            test = failing_test(os.path.join(work, "build", name + ".log"))
            if name not in EXPECTED:
                print(f"FAIL  {name}: {verdict}, listed, but the script holds no expected verdict for it")
                failures += 1
            elif (test, verdict) != EXPECTED[name]:
                print(f"FAIL  {name}: test {test or '(none found in its log)'}, {verdict}")
                print(f"      unexpected verdict, the listed miss is test {EXPECTED[name][0]}, {EXPECTED[name][1]}")
                failures += 1
            else:
                print(f"MISS  {name}: test {test}, {verdict}, listed: {misses[name]}")
                listed += 1
        elif failed:
            print(f"FAIL  {name}: {verdict}, not listed in {os.path.relpath(args.pending, ROOT)}")
            failures += 1
        elif name in misses:
            print(f"FAIL  {name} passes but is listed as a miss: remove its row")
            failures += 1
        else:
            print(f"PASS  {name}")
    for name in sorted(set(misses) - set(results)):
        print(f"FAIL  {name} is listed but the bench has no such run")
        failures += 1
    passed = sum(1 for verdict in results.values() if verdict == "PASS")
    verdict = "FAIL" if failures else "PASS"
    print(f"FROZEN BENCH {verdict}: {passed} passed, {listed} listed misses, {failures} unexpected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
