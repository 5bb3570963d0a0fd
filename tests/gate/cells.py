#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import gzip
import itertools
import os
import re
import sys

GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVORS = ("LVT", "SLVT")
PHYSICAL = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.|\\\n)*")
  | (?P<word>[^\s(){};,:"\\]+)
  | (?P<punct>[(){};,:])
""", re.S | re.X)


def liberty_tokens(text):
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind == "string":
            yield "word", match.group(kind)[1:-1].replace("\\\n", " ")
        elif kind in ("word", "punct"):
            yield kind, match.group(kind)
        position = match.end()


def parse_liberty(text):
    items = list(liberty_tokens(text))
    position = 0

    def take():
        nonlocal position
        item = items[position]
        position += 1
        return item

    # Read the statements of one group until its closing brace
    def read_group(group):
        nonlocal position
        while position < len(items):
            kind, value = take()
            if value == "}":
                return group
            if value == ";":
                continue
            name = value
            following = take()[1]
            if following == ":":
                # The value is one word, and some files leave out the semicolon
                group.attributes[name] = take()[1]
                if items[position][1] == ";":
                    take()
                continue
            if following != "(":
                raise LibertyError(f"expected '(' or ':' after {name!r}, found {following!r}")
            arguments = []
            while items[position][1] != ")":
                item = take()[1]
                if item != ",":
                    arguments.append(item)
            take()
            if position < len(items) and items[position][1] == "{":
                take()
                group.groups.append(read_group(Group(name, arguments)))
            else:
                group.attributes[name] = " ".join(arguments)
        return group

    root = Group("root", [])
    read_group(root)
    return root


def liberty_files(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    names = sorted(os.listdir(folder))
    files = []
    for flavor in FLAVORS:
        for group in GROUPS:
            pattern = re.compile(rf"asap7sc7p5t_{group}_{flavor}_SS_nldm_\d+\.lib(\.gz)?$")
            found = [name for name in names if pattern.match(name)]
            if len(found) != 1:
                raise LibertyError(f"expected one {group} {flavor} SS library in {folder}, found {found}")
            files.append(os.path.join(folder, found[0]))
    return files


# Liberty Boolean expressions to Verilog
FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_]*)|(?P<constant>[01])|(?P<op>[!'()*&+|^]))")


def verilog_expression(text, pins):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise LibertyError(f"cannot read function {text!r}")
        items.append((match.lastgroup, match.group(match.lastgroup)))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return items[index] if index < len(items) else (None, None)

    def primary():
        nonlocal index
        kind, value = peek()
        if value == "!":
            index += 1
            result = f"~{primary()}"
        elif value == "(":
            index += 1
            result = f"({disjunction()})"
            if peek()[1] != ")":
                raise LibertyError(f"unbalanced function {text!r}")
            index += 1
        elif kind == "name":
            if value not in pins:
                raise LibertyError(f"function {text!r} names {value}, which is no pin")
            index += 1
            result = value
        elif kind == "constant":
            index += 1
            result = f"1'b{value}"
        else:
            raise LibertyError(f"unexpected {value!r} in function {text!r}")
        while peek()[1] == "'":
            index += 1
            result = f"~{result}"
        return result

    # Exclusive OR binds tighter than a product in Liberty
    def exclusive():
        nonlocal index
        terms = [primary()]
        while peek()[1] == "^":
            index += 1
            terms.append(primary())
        return f"({' ^ '.join(terms)})" if len(terms) > 1 else terms[0]

    # A product is written with '*', '&' or by juxtaposition
    def conjunction():
        nonlocal index
        terms = [exclusive()]
        while True:
            kind, value = peek()
            if value in ("*", "&"):
                index += 1
                terms.append(exclusive())
            elif kind in ("name", "constant") or value in ("!", "("):
                terms.append(exclusive())
            else:
                return " & ".join(terms)

    def disjunction():
        nonlocal index
        terms = [conjunction()]
        while peek()[1] in ("+", "|"):
            index += 1
            terms.append(conjunction())
        return " | ".join(terms)

    result = disjunction()
    if index != len(items):
        raise LibertyError(f"trailing text in function {text!r}")
    return result


# Smallest sum of products of a statetable column, with don't-care minterms
def minimal_cover(names, ones, dont_care):
    width = len(names)
    if not ones:
        return "1'b0"
    terms = {(minterm, 0) for minterm in ones | dont_care}
    primes = set()
    while terms:
        merged = set()
        used = set()
        for first, second in itertools.combinations(sorted(terms), 2):
            if first[1] != second[1]:
                continue
            difference = first[0] ^ second[0]
            if difference and difference & (difference - 1) == 0 and not difference & first[1]:
                merged.add((first[0] & ~difference, first[1] | difference))
                used.update((first, second))
        primes |= terms - used
        terms = merged

    def covers(prime, minterm):
        return (minterm & ~prime[1]) == prime[0]

    # Essential primes first, then the prime covering most of what is left
    chosen = []
    remaining = set(ones)
    while remaining:
        best = max(sorted(primes), key=lambda prime: sum(covers(prime, minterm) for minterm in remaining))
        chosen.append(best)
        remaining = {minterm for minterm in remaining if not covers(best, minterm)}
    products = []
    for value, free in chosen:
        literals = []
        for bit, name in enumerate(names):
            mask = 1 << (width - 1 - bit)
            if free & mask:
                continue
            literals.append(name if value & mask else f"~{name}")
        products.append(" & ".join(literals) if literals else "1'b1")
    return " | ".join(f"({product})" for product in products)


def statetable_model(table, pins):
    inputs = table.arguments[0].split()
    nodes = table.arguments[1].split()
    if len(nodes) != 1:
        raise LibertyError(f"statetable with {len(nodes)} internal nodes")
    node = nodes[0]
    rows = [row.strip() for row in table.attributes["table"].split(",") if row.strip()]
    enable = set()
    ones = set()
    for row in rows:
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise LibertyError(f"cannot read statetable row {row!r}")
        choices = [{"L": "0", "H": "1", "-": "01"}[value] for value in fields[0]]
        for combination in itertools.product(*choices):
            minterm = int("".join(combination), 2)
            output = fields[2][0]
            if output == "N":
                continue
            if output not in ("L", "H"):
                raise LibertyError(f"statetable output {output!r} is not modelled")
            enable.add(minterm)
            if output == "H":
                ones.add(minterm)
    everything = set(range(1 << len(inputs)))
    gate = minimal_cover(inputs, enable, set())
    value = minimal_cover(inputs, ones, everything - enable)
    return node, [f"  always @* if ({gate}) {node} = {value};"]


def preset_value(code, default):
    return {"L": "1'b0", "H": "1'b1", "X": "1'bx"}.get(code, default)


def cell_model(cell):
    name = cell.arguments[0]
    pins = {}
    for pin in cell.children("pin"):
        for pin_name in pin.arguments:
            pins[pin_name] = pin
    ports = [pin for pin in pins if pins[pin].attributes.get("direction") in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin].attributes['direction']} {pin};")
    known = set(ports)

    # Sequential state
    for ff in cell.children("ff"):
        state, inverse = ff.arguments
        known |= {state, inverse}
        lines.append(f"  reg {state};")
        lines.append(f"  reg {inverse};")
        clock = ff.attributes["clocked_on"]
        edge = "negedge" if re.fullmatch(r"\s*!\s*\w+\s*", clock) else "posedge"
        clock_pin = re.sub(r"[!\s]", "", clock)
        if clock_pin not in pins:
            raise LibertyError(f"{name}: clocked_on {clock!r} is not a single pin")
        events = [f"{edge} {clock_pin}"]
        body = []
        clear = ff.attributes.get("clear")
        preset = ff.attributes.get("preset")
        if clear:
            lines.append(f"  wire clear_active = {verilog_expression(clear, pins)};")
            events.append("posedge clear_active")
        if preset:
            lines.append(f"  wire preset_active = {verilog_expression(preset, pins)};")
            events.append("posedge preset_active")
        next_state = verilog_expression(ff.attributes["next_state"], pins)
        if clear and preset:
            first = preset_value(ff.attributes.get("clear_preset_var1"), "1'bx")
            second = preset_value(ff.attributes.get("clear_preset_var2"), "1'bx")
            body.append(f"    if (clear_active && preset_active) begin {state} <= {first}; {inverse} <= {second}; end")
            body.append("    else")
        if clear:
            body.append(f"    if (clear_active) begin {state} <= 1'b0; {inverse} <= 1'b1; end")
            body.append("    else")
        if preset:
            body.append(f"    if (preset_active) begin {state} <= 1'b1; {inverse} <= 1'b0; end")
            body.append("    else")
        body.append(f"    begin {state} <= {next_state}; {inverse} <= ~({next_state}); end")
        lines.append(f"  always @({' or '.join(events)}) begin")
        lines.extend(body)
        lines.append("  end")
    for latch in cell.children("latch"):
        state, inverse = latch.arguments
        known |= {state, inverse}
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        enable = verilog_expression(latch.attributes["enable"], pins)
        data = verilog_expression(latch.attributes["data_in"], pins)
        lines.append(f"  always @* if ({enable}) {state} = {data};")
    for table in cell.children("statetable"):
        node, body = statetable_model(table, pins)
        known.add(node)
        lines.append(f"  reg {node};")
        lines.extend(body)

    # Outputs
    names = dict.fromkeys(known, None)
    for pin in ports:
        if pins[pin].attributes["direction"] != "output":
            continue
        function = pins[pin].attributes.get("function")
        if function is None:
            function = pins[pin].attributes.get("state_function")
        if function is None:
            raise LibertyError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function, names)};")
    lines.append("endmodule")
    return lines


def write_models(platform, out):
    files = liberty_files(platform)
    modules = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            library = parse_liberty(stream.read())
        libraries = library.children("library")
        if len(libraries) != 1:
            raise LibertyError(f"{path}: expected one library group")
        for cell in libraries[0].children("cell"):
            modules[cell.arguments[0]] = cell_model(cell)
        print(f"cells: {os.path.basename(path)}, {len(libraries[0].children('cell'))} cells")

    with open(out, "w") as stream:
        stream.write("// Cell models written from the slow-corner Liberty functions\n")
        for path in files:
            stream.write(f"// {os.path.basename(path)}\n")
        stream.write("`timescale 1ns/1ps\n")
        for name in sorted(modules):
            stream.write("\n".join(modules[name]) + "\n")
        for flavor in FLAVORS:
            suffix = "L" if flavor == "LVT" else "SL"
            for name in PHYSICAL:
                stream.write(f"module {name}_ASAP7_75t_{suffix};\nendmodule\n")
    print(f"cells: {len(modules)} models in {out}")
    return modules


def main():
    parser = argparse.ArgumentParser(description="Write Verilog cell models from the kit's Liberty functions")
    parser.add_argument("--out", required=True, help="model file to write")
    args = parser.parse_args()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    try:
        write_models(platform, args.out)
    except (LibertyError, OSError, KeyError) as error:
        print(f"cells: {error}")
        print("CELLS FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
