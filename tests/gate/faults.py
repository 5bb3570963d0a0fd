#!/usr/bin/env python3
# Planted faults for the scan and reset checks

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import scan_shift  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def verilog_name(bit):
    if not isinstance(bit, tuple):
        return f"1'b{bit}"
    name, index = bit
    text = name if SIMPLE_NAME.match(name) else f"\\{name} "
    return text if index is None else f"{text}[{index}]"


class Design:
    def __init__(self, level, path, tile_path, cells):
        self.level = level
        self.path = path
        self.modules = {}
        if tile_path:
            netlist.read_file(tile_path, self.modules)
        netlist.read_file(path, self.modules)
        with open(path) as stream:
            self.text = stream.read()
        directions = netlist.model_ports(cells)
        folder = os.path.join(scan_shift.ROOT, "models")
        for name in sorted(os.listdir(folder)):
            if name.endswith(".sv"):
                directions.update(netlist.model_ports(os.path.join(folder, name)))
        self.tracer = scan_shift.Tracer(self.modules, directions)
        self.module = self.modules[level]
        self.instances = {instance.name: instance for instance in self.module.instances}

    def chain(self, index):
        return self.tracer.trace(self.module, ("scan_out", index))

    def output_pin(self, instance, pin):
        return instance.pins[pin][0][0]

    # Flop that drives an output port, through buffers and inverters
    def port_flop(self, port):
        drivers = self.tracer.drivers(self.module)
        bit = (port, None)
        while True:
            kind, source, _pin_bit = drivers[bit]
            if kind != "cell":
                raise SystemExit(f"faults: {port} is not driven by a cell")
            if source.master.startswith("SDF"):
                return source
            if not re.match(r"(BUF|HB|INV)", source.master):
                raise SystemExit(f"faults: {port} reaches {source.master} before a flop")
            bit = source.pins["A"][0][0]

    # Text edits: one pin's connection, or an instance's cell
    def pin_edit(self, instance, pin, replacement):
        _bits, span = instance.pins[pin]
        return (span[0], span[1], replacement)

    def master_edit(self, instance, master):
        return (instance.start, instance.start + len(instance.master), master)

    def edited(self, edits):
        text = self.text
        for start, end, replacement in sorted(edits, reverse=True):
            text = text[:start] + replacement + text[end:]
        return text


def run(command, log):
    with open(log, "w") as stream:
        try:
            code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=900).returncode
        except subprocess.TimeoutExpired:
            code = None
    with open(log) as stream:
        return code, stream.read()


def main():
    parser = argparse.ArgumentParser(description="Show that each gate-level check fails on a planted fault")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    for path in (args.tile_netlist, args.top_netlist, args.cells):
        if not os.path.exists(path):
            print(f"faults: {path} is missing")
            print("0 passed, 1 failed")
            return 1

    print(f"faults: reading {args.tile_netlist}")
    tile = Design("wre_tile", args.tile_netlist, None, args.cells)
    print(f"faults: reading {args.top_netlist}")
    top = Design("wre_engine", args.top_netlist, args.tile_netlist, args.cells)
    faults = []

    # Broken link: one flop in the middle of tile chain 3 takes its scan input from a tie
    flops = tile.chain(3).flops
    victim = tile.instances[flops[100]]
    faults.append(("broken link", "scan", tile, [tile.pin_edit(victim, "SI", "1'b0")], [],
                   r"FAIL trace: chain 3: tied to constant 0"))

    # Inverted bit: one pattern bit of tile chain 2 is driven inverted
    faults.append(("inverted bit", "scan", tile, [], ["--flip", "2:37"],
                   r"FAIL chain 2: length \d+, parity \d, \d+ bits checked, 1 wrong"))

    # Flop out of shift: one flop of tile chain 4 has its scan enable tied low
    victim = tile.instances[tile.chain(4).flops[200]]
    faults.append(("scan enable tied low", "scan", tile, [tile.pin_edit(victim, "SE", "1'b0")], [],
                   r"FAIL chain 4: length \d+, parity \d, \d+ bits checked, [1-9]\d* wrong"))

    # Chain over 500: tile chain 1 starts behind the last flop of chain 0
    first = tile.instances[tile.chain(1).flops[0]]
    last = tile.instances[tile.chain(0).flops[-1]]
    faults.append(("chain over 500", "scan", tile,
                   [tile.pin_edit(first, "SI", verilog_name(tile.output_pin(last, "QN")))], ["--trace-only"],
                   r"FAIL trace: chain 1: holds \d+ flops, over 500"))

    # Synchronizer first stage last: scan_out[0] of the top is taken from one
    _names, first_stage = scan_shift.synchronizer_pattern()
    stage = next(instance for instance in top.module.instances
                 if instance.master.startswith("SDF") and first_stage.search(instance.name))
    drivers = top.tracer.drivers(top.module)
    buffer = drivers[("scan_out", 0)][1]
    faults.append(("chain ends on a synchronizer", "scan", top,
                   [top.pin_edit(buffer, "A", verilog_name(top.output_pin(stage, "QN")))], ["--trace-only"],
                   r"FAIL trace: chain 0: ends on the synchronizer first stage"))

    # Two clocks: the first clk chain of the top starts behind the pclk chain
    chains = {index: top.chain(index) for index in range(scan_shift.package_constants()["TOP_SCAN_CHAINS"])}
    slow = next(index for index, chain in chains.items() if chain.domains == {"pclk"})
    fast = next(index for index, chain in chains.items() if chain.domains == {"clk"})
    first = top.instances[chains[fast].flops[0]]
    last = top.instances[chains[slow].flops[-1]]
    faults.append(("two clocks on one chain", "scan", top,
                   [top.pin_edit(first, "SI", verilog_name(top.output_pin(last, "QN")))], ["--trace-only"],
                   rf"FAIL trace: chain {fast}: is clocked by \['clk', 'pclk'\]"))

    # Partition: a tile chain takes its scan input from a top flop
    constants = scan_shift.package_constants()
    tile_chain = constants["TOP_SCAN_CHAINS"]
    block = top.instances["g_tile[0].u_tile"]
    source = top.instances[chains[fast].flops[-1]]
    bits, _span = block.pins["scan_in"]
    wired = [verilog_name(bit) for bit in bits]
    wired[-1] = verilog_name(top.output_pin(source, "QN"))
    faults.append(("top flop on a tile chain", "scan", top,
                   [top.pin_edit(block, "scan_in", "{" + ", ".join(wired) + "}")], ["--trace-only"],
                   rf"FAIL trace: chain {tile_chain}: holds \d+ top flops"))

    # Flop left out: one scan flop of the top becomes a plain flop
    victim = top.instances[chains[fast].flops[-1]]
    faults.append(("plain flop outside the chains", "scan", top,
                   [top.master_edit(victim, re.sub(r"^SDFH", "DFFHQN", victim.master))], ["--trace-only"],
                   r"FAIL trace: 1 flops outside the chains are no reset synchronizer"))

    # Unknown control output: the flop of the tile's ex_valid and of the top's apb_pready lose their data input
    faults.append(("X on tile ex_valid", "reset", tile,
                   [tile.pin_edit(tile.port_flop("ex_valid"), "D", "fault_undriven")], [], r"FAIL ex_valid is"))
    faults.append(("X on top apb_pready", "reset", top,
                   [top.pin_edit(top.port_flop("apb_pready"), "D", "fault_undriven")], [], r"FAIL apb_pready is"))

    # Run each check on its fault
    seen = 0
    missed = 0
    for index, (name, check, design, edits, options, expected) in enumerate(faults):
        slug = re.sub(r"\W+", "_", name)
        folder = os.path.join(args.work, f"{index}_{slug}")
        os.makedirs(folder, exist_ok=True)
        path = design.path
        if edits:
            path = os.path.join(folder, f"{design.level}.v")
            with open(path, "w") as stream:
                stream.write(design.edited(edits))
        script = "scan_shift.py" if check == "scan" else "reset_x.py"
        command = [sys.executable, os.path.join(HERE, script), design.level, "--netlist", path,
                   "--cells", args.cells, "--work", os.path.join(folder, "run")] + options
        if design.level == "wre_engine":
            command += ["--tile-netlist", args.tile_netlist]
        code, output = run(command, os.path.join(folder, "check.log"))
        verdict = output.strip().splitlines()[-1] if output.strip() else ""
        match = re.search(expected, output)
        if code not in (0, None) and verdict.endswith("FAIL") and match:
            seen += 1
            print(f"fault {name}: {check} check failed as it should ({match.group(0)})")
        else:
            missed += 1
            print(f"FAIL fault {name}: {check} check gave '{verdict}' with exit {code}, "
                  f"expected a failure matching {expected!r}; log in {folder}/check.log")
    print(f"{seen} passed, {missed} failed")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
