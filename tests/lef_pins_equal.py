#!/usr/bin/env python3
"""Pins of two LEF abstracts"""

import re
import sys


# Read the macro's outline lines and its PIN blocks, by pin name
def read_pins(path):
    with open(path) as stream:
        text = stream.read()
    outline = re.findall(r"^  (?:CLASS|ORIGIN|FOREIGN|SIZE) .*$", text, re.M)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        pins[match.group(1)] = match.group(2)
    if not pins:
        raise SystemExit(f"ERROR no PIN block in {path}")
    return outline, pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: lef_pins_equal.py REFERENCE.lef NEW.lef")
    reference, new = sys.argv[1:]
    print(f"Comparing the pins of {new} with {reference}")
    old_outline, old_pins = read_pins(reference)
    new_outline, new_pins = read_pins(new)

    failures = []
    if old_outline != new_outline:
        failures.append(f"outline differs: {old_outline} against {new_outline}")
    for name in sorted(set(old_pins) - set(new_pins)):
        failures.append(f"pin {name} is missing")
    for name in sorted(set(new_pins) - set(old_pins)):
        failures.append(f"pin {name} is new")
    for name in sorted(set(old_pins) & set(new_pins)):
        if old_pins[name] != new_pins[name]:
            failures.append(f"pin {name} differs")
    if list(old_pins) != [name for name in new_pins if name in old_pins]:
        failures.append("pins are in another order")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"LEF PINS FAIL: {len(failures)} differences")
        return 1
    print(f"PASS  {len(old_pins)} pins and the outline are equal")
    print("LEF PINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
