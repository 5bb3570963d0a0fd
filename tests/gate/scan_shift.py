#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LONGEST = 500
SIMULATION_SECONDS = 600


class Chain:
    def __init__(self, index):
        self.index = index
        self.origin = None
        self.flops = []
        self.inverters = 0
        self.domains = set()
        self.tiles = []
        self.errors = []

    @property
    def parity(self):
        return (len(self.flops) + self.inverters) % 2


class Tracer:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.driver_maps = {}
        self.chain_cache = {}
        self.clock_cache = {}

    def pin_direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].direction(pin)
        return self.directions.get(master, {}).get(pin)

    def pin_bits(self, instance, pin):
        if instance.master in self.modules:
            return self.modules[instance.master].bits(pin)
        return [(pin, None)]

    # Map every bit of a module to its driver: an input port, an instance's output pin or an assign
    def drivers(self, module):
        if module.name in self.driver_maps:
            return self.driver_maps[module.name]
        result = {}
        for port in module.ports:
            if module.direction(port) == "input":
                for bit in module.bits(port):
                    result[bit] = ("port", bit, None)
        for instance in module.instances:
            for pin, (bits, _span) in instance.pins.items():
                if self.pin_direction(instance.master, pin) != "output":
                    continue
                for bit, pin_bit in zip(bits, self.pin_bits(instance, pin)):
                    if isinstance(bit, tuple):
                        result[bit] = ("cell", instance, pin_bit)
        for target, source in module.assigns:
            for bit, driver in zip(target, source):
                result[bit] = ("assign", driver, None)
        self.driver_maps[module.name] = result
        return result

    def connection(self, instance, pin_bit):
        bits, _span = instance.pins.get(pin_bit[0], ([], None))
        pin_bits = self.pin_bits(instance, pin_bit[0])
        if len(bits) != len(pin_bits):
            return None
        return bits[pin_bits.index(pin_bit)]

    # Clock port of a module that reaches a clock pin, through buffers, inverters and clock gates
    def clock_port(self, module, bit):
        key = (module.name, bit)
        if key in self.clock_cache:
            return self.clock_cache[key]
        drivers = self.drivers(module)
        seen = set()
        result = None
        while isinstance(bit, tuple) and bit not in seen:
            seen.add(bit)
            driver = drivers.get(bit)
            if driver is None:
                break
            kind, source, _pin_bit = driver
            if kind == "port":
                result = source[0]
                break
            if kind == "assign":
                bit = source
                continue
            if re.match(r"(BUF|HB|INV|CKINV)", source.master):
                bit = source.pins["A"][0][0]
            elif source.master.startswith("ICG"):
                bit = source.pins["CLK"][0][0]
            else:
                break
        self.clock_cache[key] = result
        return result

    # Follow one scan output back to an input port, through flops, buffers, inverters and blocks
    def trace(self, module, out_bit):
        key = (module.name, out_bit)
        if key in self.chain_cache:
            return self.chain_cache[key]
        chain = Chain(out_bit[1])
        drivers = self.drivers(module)
        bit = out_bit
        seen = set()
        while True:
            if not isinstance(bit, tuple):
                chain.errors.append(f"tied to constant {bit}")
                break
            if bit in seen:
                chain.errors.append(f"loop at {netlist.bit_name(bit)}")
                break
            seen.add(bit)
            driver = drivers.get(bit)
            if driver is None:
                chain.errors.append(f"{netlist.bit_name(bit)} has no driver")
                break
            kind, source, pin_bit = driver
            if kind == "port":
                chain.origin = source
                break
            if kind == "assign":
                bit = source
                continue
            instance = source
            master = instance.master
            if master in self.modules:
                inner = self.trace(self.modules[master], pin_bit)
                if inner.errors or inner.origin is None or inner.origin[0] != "scan_in":
                    reason = "; ".join(inner.errors) or "does not start at scan_in"
                    chain.errors.append(f"through {instance.name}.{netlist.bit_name(pin_bit)}: {reason}")
                    break
                chain.flops.extend(f"{instance.name}/{name}" for name in reversed(inner.flops))
                chain.inverters += inner.inverters
                chain.tiles.append((instance.name, pin_bit[1], inner.origin[1]))
                for domain in inner.domains:
                    parent = self.connection(instance, (domain, None))
                    chain.domains.add(self.clock_port(module, parent) if parent else None)
                bit = self.connection(instance, inner.origin)
                continue
            if master.startswith("SDF"):
                if pin_bit[0] != "QN":
                    chain.errors.append(f"reaches {instance.name} pin {pin_bit[0]}")
                    break
                chain.flops.append(instance.name)
                chain.domains.add(self.clock_port(module, instance.pins["CLK"][0][0]))
                scan_input = instance.pins.get("SI", ([], None))[0]
                if not scan_input:
                    chain.errors.append(f"{instance.name} has no SI connection")
                    break
                bit = scan_input[0]
                continue
            if re.match(r"(BUF|HB)", master):
                bit = instance.pins["A"][0][0]
                continue
            if re.match(r"(INV|CKINV)", master):
                chain.inverters += 1
                bit = instance.pins["A"][0][0]
                continue
            chain.errors.append(f"reaches {master} {instance.name} pin {pin_bit[0]}, which is no chain link")
            break

        # Flops in shift order, from scan_in to scan_out
        chain.flops.reverse()
        chain.tiles.reverse()
        self.chain_cache[key] = chain
        return chain


def package_constants():
    with open(os.path.join(ROOT, "rtl", "wre_pkg.sv")) as stream:
        text = stream.read()
    values = {}
    for name in ("TILES", "TILE_SCAN_CHAINS", "TOP_SCAN_CHAINS"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise SystemExit(f"scan: {name} not found in rtl/wre_pkg.sv")
        values[name] = int(match.group(1))
    values["SCAN_CHAINS"] = values["TOP_SCAN_CHAINS"] + values["TILES"] * values["TILE_SCAN_CHAINS"]
    return values


# Instance names of an RTL module, from every file in rtl/
def rtl_instances(module):
    names = set()
    for name in sorted(os.listdir(os.path.join(ROOT, "rtl"))):
        with open(os.path.join(ROOT, "rtl", name)) as stream:
            text = stream.read()
        names.update(re.findall(rf"^\s*{module}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, re.M | re.S))
    if not names:
        raise SystemExit(f"scan: no {module} instance found in rtl/")
    return names


# First stages of the two-flop synchronizers
def synchronizer_pattern():
    names = rtl_instances("wre_sync2")
    return names, re.compile(rf"(^|[./])({'|'.join(sorted(names))})(\[\d+\])?\.first\$")


# Flops of the reset synchronizers, which stay out of the chains
def reset_synchronizer_pattern():
    names = rtl_instances("wre_reset_sync")
    return names, re.compile(rf"(^|[./])({'|'.join(sorted(names))})\.\w+\$")


def design_ports():
    with open(os.path.join(ROOT, "design.json")) as stream:
        design = json.load(stream)
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]] + design.get("more_resets", [])
    return clocks, {reset["port"]: reset["active"] for reset in resets}


def check_chains(tracer, module, constants, level, first_stage):
    errors = []
    expected = constants["SCAN_CHAINS"] if level == "wre_engine" else constants["TILE_SCAN_CHAINS"]
    width = len(module.bits("scan_in"))
    if width != expected or len(module.bits("scan_out")) != width:
        errors.append(f"{level} has {width} scan_in and {len(module.bits('scan_out'))} scan_out bits, "
                      f"rtl/wre_pkg.sv gives {expected}")

    chains = [tracer.trace(module, bit) for bit in sorted(module.bits("scan_out"), key=lambda bit: bit[1])]
    own = set()
    for chain in chains:
        problems = list(chain.errors)
        if chain.origin is not None and chain.origin != ("scan_in", chain.index):
            problems.append(f"starts at {netlist.bit_name(chain.origin)}, not scan_in[{chain.index}]")
        if not chain.flops and not chain.errors:
            problems.append("holds no flop")
        if len(chain.flops) > LONGEST:
            problems.append(f"holds {len(chain.flops)} flops, over {LONGEST}")
        if len(chain.domains) != 1 or None in chain.domains:
            problems.append(f"is clocked by {sorted(str(domain) for domain in chain.domains)}")
        if chain.flops and first_stage.search(chain.flops[-1]):
            problems.append(f"ends on the synchronizer first stage {chain.flops[-1]}")
        for flop in chain.flops:
            if "/" not in flop:
                if flop in own:
                    problems.append(f"{flop} is on two chains")
                own.add(flop)
        chain.errors = problems
        errors.extend(f"chain {chain.index}: {problem}" for problem in problems)

    # Every scan flop of the level's own logic is on a chain
    scan_flops = {instance.name for instance in module.instances if instance.master.startswith("SDF")}
    missing = scan_flops - own
    if missing:
        errors.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    plain = [instance.name for instance in module.instances if re.match(r"(DFF|DHL|DLL|ASYNC)", instance.master)]
    _names, reset_stage = reset_synchronizer_pattern()
    unscanned = [name for name in plain if not reset_stage.search(name)]
    if unscanned:
        errors.append(f"{len(unscanned)} flops outside the chains are no reset synchronizer, such as {unscanned[0]}")

    # At the top, chains stay inside one partition, and the tiles' chains reach the ports in the package's order
    if level == "wre_engine":
        for chain in chains:
            own_flops = [flop for flop in chain.flops if "/" not in flop]
            if chain.index < constants["TOP_SCAN_CHAINS"]:
                if chain.tiles:
                    errors.append(f"chain {chain.index}: passes through {chain.tiles[0][0]}, "
                                  "but is one of the top's own")
                continue
            if own_flops:
                errors.append(f"chain {chain.index}: holds {len(own_flops)} top flops, such as {own_flops[0]}, "
                              "on the way to a tile")
            offset = chain.index - constants["TOP_SCAN_CHAINS"]
            tile, inner = divmod(offset, constants["TILE_SCAN_CHAINS"])
            wanted = [(f"g_tile[{tile}].u_tile", inner, inner)]
            if not chain.errors and chain.tiles != wanted:
                errors.append(f"chain {chain.index}: runs through {chain.tiles}, expected {wanted}")
    return chains, errors, len(scan_flops), len(plain)


def write_bench_files(module, chains, work):
    clocks, resets = design_ports()
    with open(os.path.join(work, "scan_chains.svh"), "w") as stream:
        stream.write(f"localparam int CHAINS = {len(chains)};\n")
    lines = [f"{module.name} dut ("]
    connections = []
    for port in module.ports:
        direction = module.direction(port)
        if port in clocks:
            value = "shift_clock"
        elif port in resets:
            value = "1'b1" if resets[port] == "low" else "1'b0"
        elif port == "scan_en":
            value = "scan_enable"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"  .{port}({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(os.path.join(work, "scan_dut.svh"), "w") as stream:
        stream.write("// Netlist instance for the scan shift bench\n")
        stream.write("\n".join(lines) + "\n")
    with open(os.path.join(work, "chains.hex"), "w") as stream:
        for chain in chains:
            value = (len(chain.flops) << 1 | chain.parity) if not chain.errors else 0
            stream.write(f"{value:08x}\n")


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist and shift a pattern through it")
    parser.add_argument("level", choices=("wre_tile", "wre_engine"))
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--tile-netlist", help="netlist of wre_tile, for the top")
    parser.add_argument("--cells", required=True, help="cell models written by cells.py")
    parser.add_argument("--work", required=True, help="build folder of this run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flip", help="CHAIN:BIT, drive that pattern bit inverted (fault runs)")
    parser.add_argument("--trace-only", action="store_true", help="trace and check the chains, without simulation")
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.work, exist_ok=True)

    # Read the netlists and the pin directions of cells and memories
    files = [args.netlist]
    if args.level == "wre_engine":
        if not args.tile_netlist:
            print("scan: the top needs --tile-netlist")
            print("SCAN FAIL")
            return 1
        files.insert(0, args.tile_netlist)
    for path in files + [args.cells]:
        if not os.path.exists(path):
            print(f"scan: {path} is missing")
            print("SCAN FAIL")
            return 1
    modules = {}
    try:
        for path in files:
            print(f"scan: reading {path}")
            netlist.read_file(path, modules)
    except netlist.NetlistError as error:
        print(f"scan: {error}")
        print("SCAN FAIL")
        return 1
    if args.level not in modules or (args.level == "wre_engine" and "wre_tile" not in modules):
        print(f"scan: the netlists do not define {args.level} and the modules it needs")
        print("SCAN FAIL")
        return 1
    models_folder = os.path.join(ROOT, "models")
    models = sorted(os.path.join(models_folder, name) for name in os.listdir(models_folder) if name.endswith(".sv"))
    directions = netlist.model_ports(args.cells)
    for path in models:
        directions.update(netlist.model_ports(path))
    for module in modules.values():
        for instance in module.instances:
            if instance.master not in directions and instance.master not in modules:
                print(f"scan: no model for {instance.master} ({instance.name} in {module.name})")
                print("SCAN FAIL")
                return 1

    # Trace and check the chains
    constants = package_constants()
    synchronizers, first_stage = synchronizer_pattern()
    tracer = Tracer(modules, directions)
    top = modules[args.level]
    chains, errors, scan_flops, plain = check_chains(tracer, top, constants, args.level, first_stage)
    if args.level == "wre_engine":
        tile_chains, tile_errors, tile_flops, tile_plain = check_chains(
            tracer, modules["wre_tile"], constants, "wre_tile", first_stage)
        errors = [f"wre_tile {error}" for error in tile_errors] + errors
        print(f"scan: wre_tile holds {tile_flops} scan flops and {tile_plain} other flops, in chains of "
              f"{', '.join(str(len(chain.flops)) for chain in tile_chains)}")
    print(f"scan: {args.level} holds {scan_flops} scan flops of its own and {plain} other flops")
    print(f"scan: synchronizer first stages are the flops 'first' of {', '.join(sorted(synchronizers))}")
    print(f"scan: flops of {', '.join(sorted(reset_synchronizer_pattern()[0]))} may stay out of the chains")
    print(f"{'chain':>5} {'flops':>5} {'inverters':>9} {'parity':>6}  {'clock':<5}  {'last flop':<40}  through")
    for chain in chains:
        tiles = ", ".join(f"{name} chain {inner}" for name, inner, _origin in chain.tiles) or "-"
        domains = ",".join(sorted(str(domain) for domain in chain.domains))
        last = chain.flops[-1] if chain.flops else "-"
        print(f"{chain.index:>5} {len(chain.flops):>5} {chain.inverters:>9} {chain.parity:>6}  {domains:<5}  "
              f"{last[:40]:<40}  {tiles}")
    for error in errors:
        print(f"FAIL trace: {error}")
    longest = max((len(chain.flops) for chain in chains), default=0)
    print(f"scan: {len(chains)} chains, longest {longest} flops, {len(errors)} trace errors, "
          f"traced in {time.time() - started:.1f} s")
    if args.trace_only:
        print("scan: simulation left out (--trace-only)")
        print("SCAN FAIL" if errors else "SCAN TRACE PASS")
        return 1 if errors else 0

    # Shift a pattern through every chain in the four-state simulator
    write_bench_files(top, chains, args.work)
    sources = [os.path.abspath(path) for path in [args.cells] + models + files]
    sources.append(os.path.join(ROOT, "tests", "gate", "scan_shift_tb.sv"))
    with open(os.path.join(args.work, "files.f"), "w") as stream:
        stream.write(f"+incdir+{os.path.abspath(args.work)}\n")
        stream.write("\n".join(sources) + "\n")
    plusargs = [f"+chains={os.path.abspath(os.path.join(args.work, 'chains.hex'))}"]
    if args.flip:
        chain, bit = args.flip.split(":")
        plusargs += [f"+flip_chain={int(chain)}", f"+flip_bit={int(bit)}"]
    run_log = os.path.join(args.work, "run.log")
    print(f"scan: simulating in {args.work}")
    running = time.time()
    command = [os.path.join(ROOT, "tools", "sim_four_state.sh"), args.work, "files.f", "scan_shift_tb",
               str(args.seed)] + plusargs
    with open(run_log, "w") as stream:
        try:
            code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=SIMULATION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            code = None
    with open(run_log) as stream:
        lines = stream.read().splitlines()
    results = [line for line in lines if re.match(r"chain \d+: length", line)]
    for line in lines:
        if line.startswith("scan:") or re.match(r"chain \d+ bit", line) or line.endswith("chains failed"):
            print(line)
    wrong = [line for line in results if not line.endswith(" 0 wrong") or " length 0," in line]
    for line in wrong:
        print(f"FAIL {line}")
    print(f"scan: simulated in {time.time() - running:.1f} s, {len(results)} chain results, {len(wrong)} failing")
    if code != 0:
        print(f"scan: the simulation {'timed out' if code is None else f'ended with code {code}'}, see {run_log}")

    passed = (code == 0 and lines and lines[-1] == "SCAN PASS" and len(results) == len(chains)
              and not wrong and not errors)
    print(f"scan: {time.time() - started:.1f} s in all")
    print("SCAN PASS" if passed else "SCAN FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
