#!/usr/bin/env python3
# Compare the pins of two LEF abstracts
import re
import sys


def pins(path):
    """Each pin's direction, use and shapes, by name."""
    with open(path) as file:
        text = file.read()
    found = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        name, body = match.groups()
        found[name] = [" ".join(line.split()) for line in body.splitlines() if line.strip()]
    if not found:
        sys.exit(f"FAIL lef_pins: no pin read from {path}")
    return found


reference, candidate = (pins(path) for path in sys.argv[1:3])
missing = sorted(set(reference) - set(candidate))
added = sorted(set(candidate) - set(reference))
differ = sorted(name for name in set(reference) & set(candidate) if reference[name] != candidate[name])
print(f"lef_pins: {len(reference)} pins in {sys.argv[1]}, {len(candidate)} in {sys.argv[2]}")
for label, names in (("missing", missing), ("added", added), ("changed", differ)):
    for name in names:
        print(f"lef_pins: {label} {name}")
if missing or added or differ:
    print(f"FAIL lef_pins: {len(missing)} missing, {len(added)} added, {len(differ)} changed")
    sys.exit(1)
print("PASS lef_pins: every pin equal")
