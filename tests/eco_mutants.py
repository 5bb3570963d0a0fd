#!/usr/bin/env python3
"""Mutants of the ECO's changed logic"""

import argparse
import concurrent.futures
import datetime
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RTL_PATCH = os.path.join(ROOT, "eco", "rtl.patch")
TB_PATCH = os.path.join(ROOT, "eco", "tb.patch")
ECO_DESIGN = os.path.join(ROOT, "eco", "design.json")

# What a copy needs to build and run the bench
COPIED = ["rtl", "tb", "models", "tests/cells", "tests/cases"]

# Mutants set aside as equivalent, by name, each with the reason that no
# port can see it. A name that the draw no longer makes is reported.
SET_ASIDE = {
    "csr_target_stuck0_b1": "TARGET_UNCONVERGED is 4'hC, whose bit 1 is already 0, so the mutant is the design",
    "window_seq_if_decide_go_invert": "the flags hold from the cycle before the decision until the next window's "
                                      "iteration start, which comes 8 cycles after the commit report at the earliest, "
                                      "so a copy taken in any cycle of that span names the same ports",
    "window_seq_if_decide_go_stuck1": "the flags hold from the cycle before the decision until the next window's "
                                      "iteration start, which comes 8 cycles after the commit report at the earliest, "
                                      "so a copy taken in any cycle of that span names the same ports",
}

BUILD_TIMEOUT = 900


# Read the added lines of a patch, by file and line number in the new file
def added_lines(patch):
    lines = []
    path = None
    number = 0
    with open(patch) as stream:
        for text in stream:
            text = text.rstrip("\n")
            if text.startswith("+++ "):
                path = re.sub(r"^[ab]/", "", text[4:].split("\t")[0].strip())
                continue
            if text.startswith("--- "):
                continue
            hunk = re.match(r"^@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@", text)
            if hunk:
                number = int(hunk.group(1))
                continue
            if path is None or not text:
                continue
            if text[0] == "+":
                lines.append((path, number, text[1:]))
                number += 1
            elif text[0] == " ":
                number += 1
    return lines


# Widths of signals and types
def signal_width(source, name):
    match = re.search(r"\b(?:logic|wire|reg)\s*\[(\d+):(\d+)\]\s*" + re.escape(name) + r"\b", source)
    if match:
        return abs(int(match.group(1)) - int(match.group(2))) + 1, None
    if re.search(r"\b(?:logic|wire|reg)\s+" + re.escape(name) + r"\b", source):
        return 1, None
    match = re.search(r"\b(\w+_t)\s+" + re.escape(name) + r"\s*;", source)
    if match:
        kind = match.group(1)
        typedef = re.search(r"typedef\s+enum\s+logic\s*\[(\d+):(\d+)\][^}]*\}\s*" + kind + r"\s*;", source, re.S)
        if typedef:
            return int(typedef.group(1)) - int(typedef.group(2)) + 1, kind
    return None, None


def mask(width, bits):
    value = 0
    for bit in bits:
        value |= 1 << bit
    return f"{width}'h{value:X}"


# Split at an operator outside every bracket
def split_top(text, operator):
    parts = []
    depth = 0
    start = 0
    i = 0
    while i < len(text):
        char = text[i]
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif depth == 0 and text.startswith(operator, i):
            before = text[i - 1] if i > 0 else ""
            after = text[i + len(operator)] if i + len(operator) < len(text) else ""
            doubled = operator in ("&", "|", "=") and (before == operator[0] or after == operator[0])
            compare = operator == "=" and before in "!<>="
            if not doubled and not compare:
                parts.append((start, i))
                start = i + len(operator)
                i += len(operator)
                continue
        i += 1
    parts.append((start, len(text)))
    return parts


# Bracketed groups of an expression, the expression itself first
def groups(text):
    found = [(0, len(text))]
    stack = []
    for i, char in enumerate(text):
        if char == "(":
            stack.append(i)
        elif char == ")" and stack:
            start = stack.pop()
            found.append((start + 1, i))
    return found


class Site:
    def __init__(self, path, number, text, module, source):
        self.path = path
        self.number = number
        self.text = text
        self.module = module
        self.source = source

    def key(self, rule):
        return f"{self.module}|{self.text.strip()}|{rule}"


def draw_index(seed, site, rule, width, taken=()):
    digest = int(hashlib.sha256(f"{seed}|{site.key(rule)}".encode()).hexdigest(), 16)
    choices = [bit for bit in range(width) if bit not in taken]
    return choices[digest % len(choices)]


# Changes of one expression of a given width, each (rule, description, new text)
def expression_changes(expr, width, seed, site, kind=None):
    changes = []

    def cast(text):
        return f"{kind}'({text})" if kind else text

    # Output bits of the whole expression
    if width:
        bit = draw_index(seed, site, "stuck0", width)
        changes.append((f"stuck0_b{bit}", f"bit {bit} stuck at 0",
                        cast(f"({expr}) & ~{mask(width, [bit])}")))
        bit = draw_index(seed, site, "stuck1", width)
        changes.append((f"stuck1_b{bit}", f"bit {bit} stuck at 1", cast(f"({expr}) | {mask(width, [bit])}")))
        bit = draw_index(seed, site, "invert", width)
        changes.append((f"invert_b{bit}", f"bit {bit} inverted", cast(f"({expr}) ^ {mask(width, [bit])}")))
        if width > 1:
            low = draw_index(seed, site, "swap_low", width)
            high = draw_index(seed, site, "swap_high", width, taken=(low,))
            low, high = min(low, high), max(low, high)
            shift = high - low
            swapped = (f"(({expr}) & ~{mask(width, [low, high])}) | ((({expr}) >> {shift}) & {mask(width, [low])})"
                       f" | ((({expr}) << {shift}) & {mask(width, [high])})")
            changes.append((f"swap_b{low}_b{high}", f"bits {low} and {high} swapped", cast(swapped)))

    # Constants
    for literal in re.finditer(r"(\d+)'([bhdBHD])([0-9a-fA-F_]+)", expr):
        size = int(literal.group(1))
        value = int(literal.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[literal.group(2).lower()])
        bit = draw_index(seed, site, f"constant{literal.start()}", size)
        flipped = f"{size}'h{value ^ (1 << bit):X}"
        changes.append((f"constant_b{bit}", f"bit {bit} of {literal.group(0)} inverted",
                        expr[:literal.start()] + flipped + expr[literal.end():]))

    # Operators and terms within each bracketed group
    for start, end in groups(expr):
        inner = expr[start:end]
        if not inner.strip():
            continue
        question = split_top(inner, "?")
        if len(question) == 2:
            condition = inner[question[0][0]:question[0][1]].strip()
            rest = inner[question[1][0]:]
            for rule, description, replacement in (
                    ("cond_invert", f"condition {condition} inverted", f"!({condition}) ?{rest}"),
                    ("cond_stuck1", f"condition {condition} stuck at 1", f"1'b1 ?{rest}"),
                    ("cond_stuck0", f"condition {condition} stuck at 0", f"1'b0 ?{rest}")):
                changes.append((rule, description, expr[:start] + replacement + expr[end:]))
            continue
        for operator in ("&&", "||", "|", "&"):
            terms = split_top(inner, operator)
            if len(terms) < 2:
                continue
            for index, (term_start, term_end) in enumerate(terms):
                kept = [inner[a:b].strip() for n, (a, b) in enumerate(terms) if n != index]
                dropped = inner[term_start:term_end].strip()
                replacement = f" {operator} ".join(kept)
                name = re.sub(r"\W+", "_", dropped).strip("_")[:24]
                changes.append((f"drop_{name}", f"term {dropped} dropped from {operator}",
                                expr[:start] + replacement + expr[end:]))
            break
        equal = split_top(inner, "==")
        if len(equal) == 2:
            replacement = inner[:equal[0][1]] + "!=" + inner[equal[1][0]:]
            changes.append(("eq_invert", "== made !=", expr[:start] + replacement + expr[end:]))
        for negation in re.finditer(r"~\s*(\w+)", inner):
            if "(" not in inner[:negation.start()]:
                replacement = inner[:negation.start()] + negation.group(1) + inner[negation.end():]
                changes.append((f"not_drop_{negation.group(1)}", f"~ dropped before {negation.group(1)}",
                                expr[:start] + replacement + expr[end:]))
    return changes


def module_of(source):
    match = re.search(r"^\s*(?:module|package)\s+(\w+)", source, re.M)
    return match.group(1) if match else "unknown"


def port_direction(rtl, module, port):
    path = os.path.join(rtl, module + ".sv")
    if not os.path.exists(path):
        return None
    with open(path) as stream:
        match = re.search(r"\b(input|output|inout)\b[^,;)]*?\b" + re.escape(port) + r"\b\s*[,)\n]", stream.read())
    return match.group(1) if match else None


def instance_module(lines, number):
    for index in range(number - 1, -1, -1):
        match = re.match(r"^\s*(\w+)\s+(?:#\(.*\)\s*)?(\w+)\s*\($", lines[index])
        if match and match.group(1) not in ("if", "for", "case", "always_ff", "always_comb"):
            return match.group(1)
    return None


def in_reset_branch(lines, number):
    for index in range(number - 2, -1, -1):
        line = lines[index].strip()
        if re.match(r"^(end\s+else\s+)?if\s*\(", line):
            return "rst_n" in line
        if line.startswith("always"):
            return False
    return False


# Every mutant of the patch, with a note for each logic line
def candidates(patch, rtl, seed):
    found = []
    notes = []
    sources = {}
    for path, number, text in added_lines(patch):
        if not path.startswith("rtl/") or not path.endswith(".sv"):
            continue
        if path not in sources:
            with open(os.path.join(rtl, os.path.basename(path))) as stream:
                sources[path] = stream.read()
        source = sources[path]
        lines = source.split("\n")
        site = Site(path, number, text, module_of(source), source)
        line = re.sub(r"//.*", "", text).strip()
        if not line or line in ("begin", "end") or line.startswith(("/*", "*", "always", "end else begin")):
            continue
        if re.match(r"^(input|output|inout|logic|wire|reg|typedef)\b", line) or re.match(r"^[A-Z_][A-Z0-9_]*,?$", line):
            continue
        changes = []

        # Constant of a package
        match = re.match(r"^localparam\s+.*?\b(\w+)\s*=\s*(.+);$", line)
        if match:
            subject = match.group(1)
            expr = match.group(2)
            changes = [(rule, description, text.replace(expr, new, 1))
                       for rule, description, new in expression_changes(expr, None, seed, site)
                       if rule.startswith("constant")]

        # Condition of an if
        condition = re.match(r"^(?:end\s+else\s+)?if\s*\((.*)\)\s*begin$", line)
        if not changes and condition:
            expr = condition.group(1)
            subject = "if_" + re.sub(r"\bwre_pkg::\w+|\W+", " ", expr).split()[0]
            if "rst_n" in expr:
                changes = [("lost_reset", "reset never applied", "1'b0"),
                           ("reset_stuck", "reset always applied", "1'b1")]
            else:
                changes = [("invert", f"condition {expr} inverted", f"!({expr})"),
                           ("stuck1", f"condition {expr} stuck at 1", "1'b1"),
                           ("stuck0", f"condition {expr} stuck at 0", "1'b0")]
                changes += [change for change in expression_changes(expr, None, seed, site)
                            if not change[0].startswith("cond_")]
            changes = [(rule, description, text.replace(f"({expr})", f"({new})", 1))
                       for rule, description, new in changes]

        # Assignment, case item or reset value
        assignment = re.match(r"^(?:(\w+)\s*:\s*)?(?:assign\s+)?(\w+)\s*(<=|=)\s*(.+);$", line)
        if not changes and assignment and not condition:
            subject = assignment.group(2)
            expr = assignment.group(4)
            width, kind = signal_width(source, subject)
            if assignment.group(3) == "<=" and in_reset_branch(lines, number) and re.fullmatch(r"\d+'[bhd]\w+", expr):
                changes = [change for change in expression_changes(expr, None, seed, site)
                           if change[0].startswith("constant")]
                changes = [("reset_" + rule, "reset value " + description, new) for rule, description, new in changes]
            else:
                changes = expression_changes(expr, width, seed, site, kind)
            old = assignment.group(4)
            changes = [(rule, description, text.replace(old, new, 1)) for rule, description, new in changes]

        # Port connection
        connection = re.match(r"^\.(\w+)\s*\((.+)\)\s*,?$", line)
        if not changes and connection:
            subject = connection.group(1)
            module = instance_module(lines, number)
            direction = port_direction(rtl, module, subject) if module else None
            if direction != "input":
                notes.append(f"{path}:{number}: {line}: {direction or 'unknown'} connection, left to the lines that drive and read its net")
                continue
            expr = connection.group(2).strip()
            width, _kind = signal_width(source, expr)
            changes = expression_changes(expr, width, seed, site)
            changes = [(rule, description, text.replace(f"({expr})", f"({new})", 1))
                       for rule, description, new in changes]

        if not changes:
            notes.append(f"{path}:{number}: {line}: no mutant rule matches")
            continue
        short = site.module.replace("wre_", "")
        for rule, description, new in changes:
            name = f"{short}_{subject}_{rule}"
            found.append({"name": name, "path": path, "line": number, "old": text, "new": new,
                          "change": description, "site": site})
    return found, notes


# Draw a count of mutants, every line first once, each in order of its hash
def draw(found, count, seed):
    by_line = {}
    seen = set()
    for mutant in found:
        if (mutant["path"], mutant["line"], mutant["new"]) in seen:
            continue
        seen.add((mutant["path"], mutant["line"], mutant["new"]))
        mutant["rank"] = hashlib.sha256(f"{seed}|{mutant['site'].key(mutant['name'])}".encode()).hexdigest()
        by_line.setdefault((mutant["path"], mutant["line"]), []).append(mutant)
    for entries in by_line.values():
        entries.sort(key=lambda entry: entry["rank"])
    chosen = []
    depth = 0
    while len(chosen) < count and any(len(entries) > depth for entries in by_line.values()):
        layer = [entries[depth] for entries in by_line.values() if len(entries) > depth]
        layer.sort(key=lambda entry: entry["rank"])
        chosen += layer[:count - len(chosen)]
        depth += 1
    chosen.sort(key=lambda entry: (entry["path"], entry["line"], entry["name"]))
    names = {}
    for mutant in chosen:
        names[mutant["name"]] = names.get(mutant["name"], 0) + 1
        if names[mutant["name"]] > 1:
            mutant["name"] += f"_{names[mutant['name']]}"
    return chosen


# Patched sources in a folder
def prepare(folder, tb_folder=None):
    shutil.rmtree(folder, ignore_errors=True)
    for part in COPIED:
        shutil.copytree(os.path.join(ROOT, part), os.path.join(folder, part))
    patches = [RTL_PATCH] + ([TB_PATCH] if os.path.exists(TB_PATCH) and not tb_folder else [])
    for patch in patches:
        with open(patch) as stream:
            result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch"], cwd=folder, stdin=stream,
                                    capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"{patch} does not apply:\n{result.stdout}{result.stderr}")
    if tb_folder:
        shutil.rmtree(os.path.join(folder, "tb"))
        shutil.copytree(tb_folder, os.path.join(folder, "tb"))
    return patches


# Runs of the bench: sign-off's plusargs in eco/design.json, named as in the
# patched tb/run.sh where an entry there matches, else tb/run.sh's own
def bench_runs(folder):
    with open(os.path.join(folder, "tb", "run.sh")) as stream:
        script = stream.read()
    period = re.search(r"^period_ns=(\S+)", script, re.M)
    period = period.group(1) if period else "0.9009"
    named = {args: name for name, args in re.findall(r'^\s*"(\w+)\|([^"]+)"', script, re.M)}
    if os.path.exists(ECO_DESIGN):
        with open(ECO_DESIGN) as stream:
            plusargs = json.load(stream).get("bench", {}).get("plusargs", [])
        runs = []
        for args in plusargs:
            name = named.get(args) or ",".join(arg.lstrip("+") for arg in args.split()
                                               if not arg.startswith("+verilator"))
            runs.append((name, args))
        if runs:
            return runs, os.path.relpath(ECO_DESIGN, ROOT), period
    return [(name, args) for args, name in named.items()], "tb/run.sh", period


def verilator_command(obj, extra=()):
    return (["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-j", "2",
             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--x-initial", "unique", "--x-assign", "unique",
             "--output-split-cfuncs", "1000"] + list(extra)
            + ["--top-module", "wre_engine_tb", "-f", "tb/files.f", "tb/wre_decision_monitor.sv",
               "--Mdir", obj, "-o", "wre_engine_tb"])


def build(folder, extra=()):
    obj = os.path.join(folder, "obj")
    log = os.path.join(folder, "build.log")
    start = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(verilator_command(obj, extra), cwd=folder, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
        passed = result.returncode == 0 and os.path.exists(os.path.join(obj, "wre_engine_tb"))
    except subprocess.TimeoutExpired:
        passed = False
    return passed, time.time() - start


def judge(text, code, timed_out):
    if timed_out:
        return False, "time-out"
    verdicts = re.findall(r"^BENCH (?:PASS|FAIL).*$", text, re.M)
    fail = re.search(r"^BENCH FAIL.*$", text, re.M)
    if fail:
        return False, fail.group(0)[:160]
    error = re.search(r"^.*(?:%Error|%Fatal|Assertion failed|Segmentation fault|Aborted).*$", text, re.M)
    if error:
        return False, error.group(0)[:160]
    if code != 0:
        return False, f"exit {code}"
    if not verdicts or verdicts[-1] != "BENCH PASS":
        return False, "no BENCH PASS"
    return True, "BENCH PASS"


def simulate(folder, name, args, period, limit, extra=()):
    log = os.path.join(folder, re.sub(r"[^\w.,=-]", "_", name) + ".log")
    command = [os.path.join(folder, "obj", "wre_engine_tb")] + shlex.split(args) + list(extra) + [
        f"+period_ns={period}"]
    start = time.time()
    timed_out = False
    with open(log, "w") as stream:
        process = subprocess.Popen(command, cwd=folder, stdout=stream, stderr=subprocess.STDOUT)
        try:
            code = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            process.kill()
            code = process.wait()
            timed_out = True
    with open(log, errors="replace") as stream:
        text = stream.read()
    passed, reason = judge(text, code, timed_out)
    return passed, reason, time.time() - start


# Build a mutant and run until a run fails
def try_mutant(work, base, mutant, runs, period, limits):
    folder = os.path.join(work, mutant["name"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    shutil.copytree(os.path.join(base, "rtl"), os.path.join(folder, "rtl"))
    for part in ("tb", "models", "tests"):
        os.symlink(os.path.join(base, part), os.path.join(folder, part))
    path = os.path.join(folder, "rtl", os.path.basename(mutant["path"]))
    with open(path) as stream:
        lines = stream.read().split("\n")
    if lines[mutant["line"] - 1] != mutant["old"]:
        return {"verdict": "ERROR", "by": "", "reason": "line not found in the patched copy", "seconds": 0}
    lines[mutant["line"] - 1] = mutant["new"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    start = time.time()
    built, _seconds = build(folder)
    if not built:
        return {"verdict": "ERROR", "by": "", "reason": "build failed, see build.log", "seconds": time.time() - start}
    for name, args in runs:
        passed, reason, _seconds = simulate(folder, name, args, period, limits[name])
        if not passed:
            shutil.rmtree(os.path.join(folder, "obj"), ignore_errors=True)
            return {"verdict": "caught", "by": name, "reason": reason, "seconds": time.time() - start}
    shutil.rmtree(os.path.join(folder, "obj"), ignore_errors=True)
    verdict = "set aside" if mutant["name"] in SET_ASIDE else "SURVIVED"
    return {"verdict": verdict, "by": "", "reason": SET_ASIDE.get(mutant["name"], "every run passed"),
            "seconds": time.time() - start}


def checksum(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "eco_mutants"))
    parser.add_argument("--count", type=int, default=30, help="mutants to draw")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3, help="mutants at a time, each building with -j 2")
    parser.add_argument("--only", nargs="*", help="mutants to run, by name")
    parser.add_argument("--tb", help="testbench folder to use as it stands, in place of tb/ and eco/tb.patch")
    parser.add_argument("--runs", nargs="*", help="runs to use, by name, in place of all of them")
    parser.add_argument("--list", action="store_true", help="print the drawn mutants and stop")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    started = time.time()

    # Patched sources
    base = os.path.join(args.work, "base")
    patches = prepare(base, os.path.abspath(args.tb) if args.tb else None)
    print(f"ECO mutants, {datetime.datetime.now():%Y-%m-%d %H:%M}", flush=True)
    for patch in patches:
        print(f"  {os.path.relpath(patch, ROOT)} sha256 {checksum(patch)}")
    if args.tb:
        print(f"  testbench {args.tb}, as it stands")
    elif not os.path.exists(TB_PATCH):
        print("  eco/tb.patch is not there, so the bench of tb/ stands in for the patched one")
    runs, source, period = bench_runs(base)
    if args.runs:
        runs = [run for run in runs if run[0] in args.runs]
    print(f"  runs from {source}: {', '.join(name for name, _args in runs)}")

    # Draw
    found, notes = candidates(RTL_PATCH, os.path.join(base, "rtl"), args.seed)
    for note in notes:
        print(f"  note: {note}")
    mutants = draw(found, args.count, args.seed)
    lines = sorted({(mutant["path"], mutant["line"]) for mutant in found})
    print(f"  {len(found)} candidate changes on {len(lines)} logic lines, {len(mutants)} drawn with seed {args.seed}")
    for name in sorted(set(SET_ASIDE) - {mutant["name"] for mutant in mutants}):
        print(f"  note: set-aside mutant {name} is no longer drawn")
    if args.only:
        mutants = [mutant for mutant in mutants if mutant["name"] in args.only]
    if args.list:
        for mutant in mutants:
            print(f"{mutant['name']:44} {mutant['path']}:{mutant['line']}  {mutant['change']}")
            print(f"    {mutant['new'].strip()}")
        return 0

    # Every run must pass without a mutant
    print("Clean copy", flush=True)
    built, seconds = build(base)
    if not built:
        print(f"  FAIL  build, see {os.path.join(base, 'build.log')}")
        print(f"ECO MUTANTS: 0 of {len(mutants)} caught, the clean copy did not build")
        return 1
    print(f"  built in {seconds:.0f} s", flush=True)
    limits = {}
    clean_failed = False
    for name, run_args in runs:
        passed, reason, seconds = simulate(base, name, run_args, period, 600)
        print(f"  {'PASS' if passed else 'FAIL'}  {name}  {seconds:.1f} s  {'' if passed else reason}", flush=True)
        clean_failed |= not passed
        limits[name] = max(60.0, 4 * seconds)
    if clean_failed:
        print(f"ECO MUTANTS: 0 of {len(mutants)} caught, a run fails without a mutant")
        return 1

    # Short runs first, so that a catch comes early
    runs.sort(key=lambda run: limits[run[0]])
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(try_mutant, args.work, base, mutant, runs, period, limits): mutant
                   for mutant in mutants}
        for future in concurrent.futures.as_completed(futures):
            mutant = futures[future]
            try:
                result = future.result()
            except Exception as error:
                result = {"verdict": "ERROR", "by": "", "reason": str(error), "seconds": 0}
            results[mutant["name"]] = result
            print(f"  [{len(results):2}/{len(mutants)}] {mutant['name']}: {result['verdict']}"
                  f"{' by ' + result['by'] if result['by'] else ''}, {result['seconds']:.0f} s", flush=True)

    # Table of every mutant
    print()
    print(f"{'Mutant':44} {'Place':28} {'Verdict':10} {'Run':40} Change, reason")
    for mutant in mutants:
        result = results[mutant["name"]]
        place = f"{os.path.basename(mutant['path'])}:{mutant['line']}"
        print(f"{mutant['name']:44} {place:28} {result['verdict']:10} {result['by'] or '-':40} "
              f"{mutant['change']}; {result['reason']}")
    caught = sum(1 for result in results.values() if result["verdict"] == "caught")
    aside = sum(1 for result in results.values() if result["verdict"] == "set aside")
    survived = sum(1 for result in results.values() if result["verdict"] == "SURVIVED")
    errors = sum(1 for result in results.values() if result["verdict"] == "ERROR")
    wrong = [name for name in SET_ASIDE if results.get(name, {}).get("verdict") == "caught"]
    for name in wrong:
        print(f"note: {name} is set aside as equivalent but a run caught it, so its reason is wrong")
    print(f"{survived} survived, {aside} set aside, {errors} could not run, in {(time.time() - started) / 60:.1f} min")
    print(f"ECO MUTANTS: {caught} of {len(mutants)} caught")
    return 1 if survived or errors or wrong else 0


if __name__ == "__main__":
    sys.exit(main())
