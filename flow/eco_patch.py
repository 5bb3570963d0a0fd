#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists"""

import argparse
import hashlib
import json
import re
import sys
from collections import Counter, defaultdict

BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC)|^fakeram|^fakeregfile|^wre_tile$")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(\s*(.*?)\);", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(?:\{([^}]*)\}|(\\\S+\s|[^()\s{}]*))\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        header, _, body = text.partition(");")
        self.inputs = set()
        self.outputs = set()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for statement in body.split(";\n"):
            match = INSTANCE.match(statement + ";")
            if not match or match.group(1) in ("input", "output", "wire", "module", "endmodule"):
                continue
            master, name = match.group(1), clean(match.group(2))
            if master not in directions:
                raise SystemExit(f"eco patch: no LEF for {master} ({name}) in {path}")
            pins = {}
            for pin, bus, net in PIN.findall(match.group(3)):
                if bus:
                    bits = [clean(bit) for bit in bus.split(",") if bit.strip()]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net.strip():
                    pins[pin] = clean(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if directions[master].get(pin) == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco patch: {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions
        self.memo = {}

    def is_boundary(self, name):
        return bool(BOUNDARY.search(self.cells[name][0]))

    def input_pins(self, name):
        master, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if self.directions[master].get(pin) != "output")

    def signature(self, net):
        """Structure of a net's combinational cone, with registers, macros and ports as leaves"""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            if top in self.inputs or top not in self.driver:
                self.memo[top] = ("port", top) if top in self.inputs else ("undriven", top)
                stack.pop()
                continue
            cell, pin = self.driver[top]
            master = self.cells[cell][0]
            if self.is_boundary(cell):
                self.memo[top] = ("leaf", cell, pin)
                stack.pop()
                continue
            if TIE.match(master):
                self.memo[top] = ("tie", master[:5])
                stack.pop()
                continue
            pending = [n for _, n in self.input_pins(cell) if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            parts = [master, pin] + [f"{p}={self.memo[n][-1] if self.memo[n][0] == 'hash' else self.memo[n]}"
                                     for p, n in self.input_pins(cell)]
            digest = hashlib.sha1(repr(parts).encode()).hexdigest()
            self.memo[top] = ("hash", digest)
            stack.pop()
        return self.memo[net]

    def sinks(self):
        """Every boundary cell's input pins and every output port"""
        for name, (master, pins) in self.cells.items():
            if self.is_boundary(name):
                for pin, net in self.input_pins(name):
                    yield (name, pin), net
        for port in self.outputs:
            yield ("port", port), port


def read_functions(paths):
    """Output functions of the kit's combinational cells, from Liberty"""
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", " not ").replace("*", " and ").replace("+", " or ")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


def cone_cells(netlist, nets):
    """Combinational cells behind some nets, up to registers, macros, ties and ports"""
    seen = set()
    stack = list(nets)
    cells = []
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in netlist.driver:
            continue
        cell, _ = netlist.driver[net]
        if netlist.is_boundary(cell) or cell in cells:
            continue
        cells.append(cell)
        stack.extend(n for _, n in netlist.input_pins(cell))
    return cells


def proved_unchanged(old, new, old_sinks, new_sinks, candidates, functions, work):
    """Sinks whose old and new cones are proved equal, by a combinational miter"""
    import itertools
    import os
    import subprocess
    names = {}
    tables = {}

    def leaf(netlist, net):
        if net in netlist.inputs:
            return "P:" + net
        if net in netlist.driver:
            cell, pin = netlist.driver[net]
            if netlist.is_boundary(cell):
                return f"L:{cell}/{pin}"
            master = netlist.cells[cell][0]
            if TIE.match(master):
                return "T:" + master[:5]
        return None

    def ident(label):
        if label not in names:
            names[label] = f"s{len(names)}"
        return names[label]

    sinks = sorted(candidates)
    outputs = {sink: f"o{index:06d}" for index, sink in enumerate(sinks)}
    leaves_all = set()
    bodies = []
    for side, netlist in (("old", old), ("new", new)):
        lines = []
        nets = [(old_sinks if side == 'old' else new_sinks)[sink] for sink in sinks]
        internal = {}

        def net_name(net):
            label = leaf(netlist, net)
            if label is not None:
                leaves_all.add(label)
                return ident(label)
            if net not in netlist.driver:
                label = "U:" + net
                leaves_all.add(label)
                return ident(label)
            if net not in internal:
                internal[net] = f"{side}_n{len(internal)}"
            return internal[net]

        for cell in cone_cells(netlist, nets):
            master, pins = netlist.cells[cell]
            if TIE.match(master):
                continue
            inputs = netlist.input_pins(cell)
            for pin, net in pins.items():
                if netlist.directions[master].get(pin) != "output":
                    continue
                order = tuple(p for p, _ in inputs)
                if (master, pin, order) not in tables:
                    expression = compile(functions[master][pin].strip(), master, "eval")
                    tables[(master, pin, order)] = [
                        "".join(map(str, values)) + " 1"
                        for values in itertools.product((0, 1), repeat=len(order))
                        if eval(expression, {}, dict(zip(order, values)))]
                lines.append(".names " + " ".join(net_name(n) for _, n in inputs) + " " + net_name(net))
                lines.extend(tables[(master, pin, order)])
        for sink, net in zip(sinks, nets):
            lines.append(f".names {net_name(net)} {side}_{outputs[sink]}")
            lines.append("1 1")
        bodies.append(lines)
    tie_lines = []
    for label in sorted(leaves_all):
        if label.startswith("T:"):
            tie_lines.append(f".names {ident(label)}")
            if label == "T:TIEHI":
                tie_lines.append("1")

    # Build the miter here, one XOR a sink, because ABC's miter command
    # renames the outputs and each verdict must be read by its sink's name
    inputs = " ".join(ident(l) for l in sorted(leaves_all) if not l.startswith("T:"))
    source = os.path.join(work, "cones.blif")
    with open(source, "w") as out:
        out.write(f".model cones\n.inputs {inputs}\n.outputs {' '.join(outputs[s] for s in sinks)}\n")
        out.write("\n".join(tie_lines + bodies[0] + bodies[1]) + "\n")
        for sink in sinks:
            out.write(f".names old_{outputs[sink]} new_{outputs[sink]} {outputs[sink]}\n01 1\n10 1\n")
        out.write(".end\n")
    result = os.path.join(work, "miter.blif")
    script = f"read_blif {source}; strash; fraig -C 100000; write_blif {result}"
    run = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
    with open(os.path.join(work, "miter.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.exists(result):
        raise SystemExit("eco patch: the miter did not run, see miter.log")
    verdicts = read_verdicts(open(result).read(), {name: sink for sink, name in outputs.items()})
    return {sink for sink, equal in verdicts.items() if equal}


def read_verdicts(text, sinks):
    """Verdict of each miter output, found by its name: true where it is constant 0"""
    text = text.replace("\\\n", " ")
    declared = re.search(r"^\.outputs\s(.*)$", text, re.M)
    if not declared:
        raise SystemExit("eco patch: miter verdicts unparsed, the result has no .outputs line")
    names = declared.group(1).split()

    # Every compared sink once, and nothing else
    repeated = sorted(name for name, count in Counter(names).items() if count > 1)
    if repeated:
        raise SystemExit(f"eco patch: miter verdict repeated for {repeated[0]} ({len(repeated)} repeated)")
    unknown = [name for name in names if name not in sinks]
    if unknown:
        raise SystemExit(f"eco patch: miter verdict {unknown[0]} names no compared sink, so it is extra or "
                         f"unnamed ({len(unknown)} such)")
    listed = set(names)
    missing = [name for name in sinks if name not in listed]
    if missing:
        sink = sinks[missing[0]]
        raise SystemExit(f"eco patch: miter verdict missing for {sink[0]}/{sink[1]} ({missing[0]}), "
                         f"{len(missing)} missing")

    # Covers of the result
    covers = {}
    signals = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == ".names":
            signals = words[1:]
            if not signals or signals[-1] in covers:
                raise SystemExit(f"eco patch: miter verdict unparsed at line {number} of the result")
            covers[signals[-1]] = (len(signals) - 1, [])
            continue
        if words[0].startswith("."):
            signals = None
            continue
        width = len(signals) - 1 if signals else -1
        row = "".join(words)
        if width < 0 or len(row) != width + 1 or not re.fullmatch(r"[01-]*[01]", row):
            raise SystemExit(f"eco patch: miter verdict unparsed at line {number} of the result")
        covers[signals[-1]][1].append(row)

    verdicts = {}
    for name, sink in sinks.items():
        if name not in covers:
            raise SystemExit(f"eco patch: miter verdict unparsed, the result gives no function for {name} "
                             f"({sink[0]}/{sink[1]})")
        width, rows = covers[name]
        verdicts[sink] = width == 0 and all(row == "0" for row in rows)
    return verdicts


def key(signature):
    return signature[-1] if signature[0] == "hash" else repr(signature)


def source_of(netlist, net):
    """Driver of a net behind any buffers: a cell and pin, a port, or None where undriven"""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in netlist.inputs:
            return ("port", net)
        if net not in netlist.driver:
            return None
        cell, pin = netlist.driver[net]
        inputs = netlist.input_pins(cell)
        if not BUFFER.match(netlist.cells[cell][0]) or len(inputs) != 1:
            return cell, pin
        net = inputs[0][1]
    return None


def cell_function(netlist, cell, pin, functions):
    # A register keeps its name through scan insertion while its master
    # changes, so only its name is compared
    if netlist.is_boundary(cell):
        return "register or macro"
    master = netlist.cells[cell][0]
    return functions.get(master, {}).get(pin) or re.sub(r"x[0-9p]+[a-z]*_.*$", "", master)


def check_reused_net(old, routed, net, functions):
    """Stop unless the routed net of an old net's name has the old driver, behind buffers"""
    expected = source_of(old, net)
    found = source_of(routed, net)

    def described(source):
        if source is None:
            return "nothing"
        return f"port {source[1]}" if source[0] == "port" else f"{source[0]}/{source[1]}"

    if found != expected:
        raise SystemExit(f"eco patch: reused net {net} is driven by {described(found)} in the routed netlist, "
                         f"not by {described(expected)} as in the old netlist")
    if expected[0] != "port" and cell_function(old, *expected, functions) != cell_function(routed, *found, functions):
        raise SystemExit(f"eco patch: reused net {net} is driven by {found[0]} with another function in the "
                         f"routed netlist ({old.cells[expected[0]][0]} in the old netlist, "
                         f"{routed.cells[found[0]][0]} in the routed one)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--routed", required=True, help="routed netlist of the start layout")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the start layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--only")
    parser.add_argument("--liberty", nargs="*")
    parser.add_argument("--work", default=".")
    parser.add_argument("--longest-chain", type=int, default=500)
    args = parser.parse_args()

    print("eco patch: reading LEFs and netlists", flush=True)
    directions = read_lef_directions(args.lef)
    old = Netlist(args.old_synth, directions)
    new = Netlist(args.new_synth, directions)
    routed = Netlist(args.routed, directions)

    # Compare the cone of every sink; a sink that only the new netlist has is new
    old_sinks = dict(old.sinks())
    new_sinks = dict(new.sinks())
    changed = []
    for sink, net in sorted(new_sinks.items()):
        if sink not in old_sinks or key(old.signature(old_sinks[sink])) != key(new.signature(net)):
            changed.append(sink)
    functions = read_functions(args.liberty) if args.liberty else {}
    if args.liberty:
        candidates = [sink for sink in changed if sink in old_sinks]
        print(f"eco patch: proving {len(candidates)} sinks whose cones differ in structure", flush=True)
        same = proved_unchanged(old, new, old_sinks, new_sinks, candidates, functions, args.work)
        changed = [sink for sink in changed if sink not in same]
        print(f"eco patch: {len(same)} proved equal, {len(changed)} sinks changed", flush=True)
        for sink in changed:
            if sink in old_sinks:
                print(f"eco patch: changed {sink[0]}/{sink[1]}", flush=True)
    unchanged = {sink for sink in new_sinks if sink in old_sinks} - set(changed)
    if args.only:
        patterns = [re.compile(p) for p in open(args.only).read().split()]
        changed = [s for s in changed if s[0] not in old.cells or any(p.search(f"{s[0]}/{s[1]}") for p in patterns)]
    gone = [sink for sink in old_sinks if sink not in new_sinks]
    new_cells = [name for name in new.cells if name not in old.cells and new.is_boundary(name)]
    dropped = [name for name in old.cells if name not in new.cells and old.is_boundary(name)]
    print(f"eco patch: {len(changed)} of {len(new_sinks)} sinks changed, {len(new_cells)} new registers "
          f"or macros, {len(dropped)} dropped, {len(gone)} sinks gone", flush=True)
    if dropped:
        raise SystemExit(f"eco patch: registers dropped by the new RTL are not handled: {dropped[:5]}")
    if gone:
        raise SystemExit(f"eco patch: sink {gone[0][0]}/{gone[0][1]} of the old netlist is gone from the new one "
                         f"({len(gone)} gone)")
    for name in new_cells:
        if not new.cells[name][0].startswith("DFFHQN"):
            raise SystemExit(f"eco patch: new cell {name} is a {new.cells[name][0]}, only flops are handled")

    # Old nets whose cones match, by name in the routed netlist
    reusable = {}
    for net in old.driver:
        if net in routed.driver:
            reusable.setdefault(key(old.signature(net)), net)
    for port in old.inputs:
        reusable.setdefault(key(old.signature(port)), port)

    # Cells to copy: walk back from each changed sink until a net can be reused
    copies = {}
    made_nets = {}
    order = []
    checked = set()

    def take(net):
        signature = new.signature(net)
        if signature[0] == "leaf":
            cell, pin = signature[1], signature[2]
            if cell in new_cells:
                return {"new": f"eco_qn_{sorted(new_cells).index(cell)}"}
            routed_pins = routed.cells[cell][1] if cell in routed.cells else None
            if routed_pins is None or pin not in routed_pins:
                raise SystemExit(f"eco patch: {cell}/{pin} is not in the routed netlist")
            return {"db": routed_pins[pin]}
        found = reusable.get(key(signature))
        if found is not None:
            if found not in checked:
                check_reused_net(old, routed, found, functions)
                checked.add(found)
            return {"db": found}
        if signature[0] != "hash":
            raise SystemExit(f"eco patch: no match for {signature} at {net}")
        if net in made_nets:
            return made_nets[net]
        cell, pin = new.driver[net]
        made_nets[net] = {"new": f"eco_net_{len(made_nets)}"}
        if cell not in copies:
            copies[cell] = None
            inputs = {p: take(n) for p, n in new.input_pins(cell)}
            copies[cell] = {"master": new.cells[cell][0], "inputs": inputs, "outputs": {}}
            order.append(cell)
        copies[cell]["outputs"][pin] = made_nets[net]
        return made_nets[net]

    rewires = []
    flops = []
    for sink in changed:
        cell, pin = sink
        if cell == "port":
            raise SystemExit(f"eco patch: output port {pin} changed, which a functional ECO here must not do")
        if pin == "CLK":
            if cell in new_cells:
                continue
            raise SystemExit(f"eco patch: the clock cone of {cell} changed, and only new flops get a clock")
        target = take(new_sinks[sink])
        if cell in new_cells:
            continue
        if cell not in routed.cells:
            raise SystemExit(f"eco patch: {cell} is not in the routed netlist")
        if pin not in routed.cells[cell][1]:
            raise SystemExit(f"eco patch: changed sink {cell}/{pin} has no connection in the routed netlist")
        rewires.append({"inst": cell, "pin": pin, "net": target, "old": routed.cells[cell][1][pin]})
    for cell in sorted(new_cells):
        master, pins = new.cells[cell]
        clock = new.signature(pins["CLK"])
        if clock != ("port", "clk"):
            raise SystemExit(f"eco patch: new flop {cell} is clocked by {clock}, only clk is handled")
        flops.append({"name": cell, "master": master, "d": take(pins["D"]), "qn": {"new": f"eco_qn_{len(flops)}"}})

    # Every sink that a net of the edits reaches in the new netlist is
    # rewired, a new flop or proved unchanged. Logic that is not copied
    # may read such a net where its sinks are unchanged.
    covered = {(rewire["inst"], rewire["pin"]) for rewire in rewires} | unchanged
    covered.update((cell, "D") for cell in new_cells)
    made = [new.cells[cell][1].get("QN") for cell in sorted(new_cells)] + list(made_nets)
    reached = set()
    while made:
        net = made.pop()
        if net is None or net in reached:
            continue
        reached.add(net)
        if net in new.outputs and ("port", net) not in covered:
            raise SystemExit(f"eco patch: output port {net} reads a changed net and has no counterpart in the edits")
        for cell, pin in new.loads.get(net, []):
            master, pins = new.cells[cell]
            if new.is_boundary(cell):
                if (cell, pin) not in covered:
                    raise SystemExit(f"eco patch: sink {cell}/{pin} reads changed net {net} in the new netlist "
                                     f"and has no counterpart in the edits")
            elif cell not in copies:
                made.extend(n for p, n in pins.items() if directions[master].get(p) == "output")

    # Places of the cells in the start layout
    places = {}
    in_components = False
    with open(args.def_file) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))

    # Place each new cell at the mean of the start cells that it reads or feeds
    def anchors_of(net_reference, seen):
        if "db" in net_reference:
            net = net_reference["db"]
            users = [routed.driver[net][0]] if net in routed.driver else []
            return [places[u] for u in users if u in places]
        return seen.get(net_reference["new"], [])

    for rewire in rewires:
        if rewire["inst"] not in places:
            raise SystemExit(f"eco patch: changed sink {rewire['inst']}/{rewire['pin']} is not placed in the DEF")

    spots = {}
    for cell in order:
        copy = copies[cell]
        points = []
        for reference in copy["inputs"].values():
            points += anchors_of(reference, spots)
        for reference in copy["outputs"].values():
            spots[reference["new"]] = points
    for rewire in rewires:
        target = rewire["net"]
        if "new" in target:
            spots[target["new"]] = spots.get(target["new"], []) + [places[rewire["inst"]]] * 4

    def mean(points, fallback):
        if not points:
            return fallback
        return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    # Flops: a place, a clock leaf, a scan enable and a chain
    flop_masters = {name: master for name, (master, _) in routed.cells.items() if master.startswith("SDF")}
    old_clocked = {name for name, (master, pins) in old.cells.items()
                   if master.startswith("DFF") and old.signature(pins["CLK"]) == ("port", "clk")}
    leaves = [(name, places[name]) for name in flop_masters if name in old_clocked and name in places]
    if flops and not leaves:
        raise SystemExit("eco patch: no placed flop of the routed netlist is on the ungated clock")

    # Chains of the top: follow each scan_out port back to its scan_in port
    def driver_of(net):
        if net in routed.inputs:
            return None
        if net not in routed.driver:
            raise SystemExit(f"eco patch: scan path net {net} has no driver")
        return routed.driver[net]

    chains = {}
    for port in sorted(routed.outputs):
        match = re.match(r"scan_out\[(\d+)\]$", port)
        if not match:
            continue
        chain = []
        net = port
        tile = False
        while True:
            found = driver_of(net)
            if found is None:
                break
            cell, pin = found
            master, pins = routed.cells[cell]
            if master == "wre_tile":
                tile = True
                break
            if master.startswith("SDF"):
                chain.append(cell)
                net = pins["SI"]
            else:
                inputs = routed.input_pins(cell)
                if len(inputs) != 1:
                    raise SystemExit(f"eco patch: scan path of {port} meets {cell} ({master})")
                net = inputs[0][1]
        if tile:
            continue
        if net != f"scan_in[{match.group(1)}]":
            raise SystemExit(f"eco patch: {port} traces back to {net}")
        chains[int(match.group(1))] = chain[::-1]
    member = {flop: index for index, chain in chains.items() for flop in chain}
    print("eco patch: top chains " + ", ".join(f"{i}:{len(c)}" for i, c in sorted(chains.items())), flush=True)

    lengths = {index: len(chain) for index, chain in chains.items()}
    for flop in flops:
        anchor = mean(anchors_of(flop["d"], spots), None)
        readers = [n for n, (m, pins) in new.cells.items() if any(v == new.cells[flop["name"]][1]["QN"] for v in pins.values())]
        reader_places = [places[r] for r in readers if r in places]
        if reader_places:
            anchor = mean(reader_places + ([anchor] if anchor else []), anchor)
        if anchor is None:
            raise SystemExit(f"eco patch: no place for {flop['name']}")
        flop["place"] = anchor
        spots[flop["qn"]["new"]] = [anchor]
        nearest = min(leaves, key=lambda item: abs(item[1][0] - anchor[0]) + abs(item[1][1] - anchor[1]))[0]
        flop["clock"] = routed.cells[nearest][1].get("CLK")
        if flop["clock"] is None or source_of(routed, flop["clock"]) != ("port", "clk"):
            raise SystemExit(f"eco patch: clock leaf {flop['clock']} of {nearest}, for new flop {flop['name']}, "
                             f"does not trace back to port clk in the routed netlist")
        flop["scan_enable"] = routed.cells[nearest][1]["SE"]
        candidates = [(abs(places[f][0] - anchor[0]) + abs(places[f][1] - anchor[1]), f)
                      for f in member if f in places and lengths[member[f]] < args.longest_chain
                      and member[f] != min(chains)]
        distance, successor_flop = min(candidates)
        lengths[member[successor_flop]] += 1
        flop["before"] = successor_flop
        flop["chain"] = member[successor_flop]
    for cell in order:
        points = []
        for reference in copies[cell]["inputs"].values():
            points += anchors_of(reference, spots)
        for reference in copies[cell]["outputs"].values():
            points += spots.get(reference["new"], [])
        copies[cell]["place"] = mean(points, None)
        if copies[cell]["place"] is None:
            raise SystemExit(f"eco patch: no place for {cell}")

    # Take each reused net from the copy of it, through buffers alone, that
    # lies nearest the new cell. A root with a large buffer tree, such as the
    # synchronous reset, then gains no load on its critical trunk.
    def buffered_copies(net):
        found = [net]
        index = 0
        while index < len(found):
            for user, _ in routed.loads.get(found[index], []):
                master, pins = routed.cells[user]
                if master.startswith("BUF"):
                    found += [n for p, n in pins.items() if directions[master].get(p) == "output"]
            index += 1
        return found

    def nearest_copy(reference, anchor):
        if "db" not in reference or reference["db"] in routed.inputs:
            return reference
        choices = []
        for net in buffered_copies(reference["db"]):
            driver = routed.driver.get(net)
            if driver is None or driver[0] not in places:
                continue
            x, y = places[driver[0]]
            fanout = len(routed.loads.get(net, []))
            choices.append((abs(x - anchor[0]) + abs(y - anchor[1]) + 20000 * fanout, net))
        if len(choices) <= 1:
            return reference
        return {"db": min(choices)[1]}

    moved = 0
    for cell in order:
        for pin, reference in copies[cell]["inputs"].items():
            better = nearest_copy(reference, copies[cell]["place"])
            if better != reference:
                moved += 1
                copies[cell]["inputs"][pin] = better
    for flop in flops:
        flop["d"] = nearest_copy(flop["d"], flop["place"])
    print(f"eco patch: {moved} inputs taken from a nearer buffered copy", flush=True)

    # Sweep what the rewired pins leave without loads
    loads = {net: set(users) for net, users in routed.loads.items()}
    for rewire in rewires:
        loads[rewire["old"]].discard((rewire["inst"], rewire["pin"]))
    for copy in copies.values():
        for pin, net in copy["inputs"].items():
            if "db" in net:
                loads.setdefault(net["db"], set()).add(("eco", pin))
    for flop in flops:
        if "db" in flop["d"]:
            loads.setdefault(flop["d"]["db"], set()).add(("eco", "D"))
    removed = []
    work = [rewire["old"] for rewire in rewires]
    while work:
        net = work.pop()
        if loads.get(net) or net in routed.outputs or net not in routed.driver:
            continue
        cell, _ = routed.driver[net]
        master, pins = routed.cells[cell]
        if routed.is_boundary(cell) or cell in removed:
            continue
        outputs = [n for p, n in pins.items() if directions[master].get(p) == "output"]
        if any(loads.get(n) for n in outputs):
            continue
        removed.append(cell)
        for pin, input_net in routed.input_pins(cell):
            loads[input_net].discard((cell, pin))
            work.append(input_net)

    # Edits for the router's shell
    def net_expr(reference):
        if "db" in reference:
            return f'[net_named {{{reference["db"]}}}]'
        return f'[eco_net {reference["new"]}]'

    lines = ["# Functional ECO edits, written by flow/eco_patch.py", ""]
    lines.append("# Cells of the changed logic")
    for index, cell in enumerate(order):
        copy = copies[cell]
        name = f"eco_{index}"
        copy["name"] = name
        lines.append(f'eco_cell {name} {copy["master"]} {copy["place"][0]} {copy["place"][1]}')
        for pin, reference in sorted(copy["inputs"].items()) + sorted(copy["outputs"].items()):
            lines.append(f"eco_connect {name} {pin} {net_expr(reference)}")
    lines.append("")
    lines.append("# New flops, on a clock leaf beside them and stitched into a chain of the top")
    for flop in flops:
        name = flop["name"]
        master = flop["master"].replace("DFFHQN", "SDFH")
        lines.append(f'eco_cell {{{name}}} {master} {flop["place"][0]} {flop["place"][1]}')
        lines.append(f'eco_connect {{{name}}} D {net_expr(flop["d"])}')
        lines.append(f'eco_connect {{{name}}} QN {net_expr(flop["qn"])}')
        lines.append(f'eco_connect {{{name}}} CLK [net_named {{{flop["clock"]}}}]')
        lines.append(f'eco_connect {{{name}}} SE [net_named {{{flop["scan_enable"]}}}]')
        lines.append(f'eco_stitch {{{name}}} {{{flop["before"]}}}')
    lines.append("")
    lines.append("# Changed logic into the flops that stay")
    for rewire in rewires:
        lines.append(f'eco_connect {{{rewire["inst"]}}} {rewire["pin"]} {net_expr(rewire["net"])}')
    lines.append("")
    lines.append("# Logic that nothing reads any more")
    for cell in removed:
        lines.append(f"eco_remove {{{cell}}}")
    with open(args.tcl, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")

    summary = {
        "changed_sinks": [f"{c}/{p}" for c, p in changed],
        "new_flops": [f["name"] for f in flops],
        "cells_copied": len(order),
        "cells_removed": removed,
        "rewired": [f'{r["inst"]}/{r["pin"]}' for r in rewires],
        "chains": {str(f["name"]): f["chain"] for f in flops},
        "chain_lengths": {str(i): n for i, n in sorted(lengths.items())},
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"eco patch: {len(order)} cells copied, {len(flops)} flops added, {len(rewires)} pins rewired, "
          f"{len(removed)} cells removed", flush=True)


if __name__ == "__main__":
    sys.exit(main())
