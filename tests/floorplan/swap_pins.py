#!/usr/bin/env python3
# ==============================================================================
# swap_pins.py : copy of a DEF with two ports swapped
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("first")
parser.add_argument("second")
arguments = parser.parse_args()

text = open(arguments.source).read()


def placement(name):
    pattern = r"(\n    - " + re.escape(name) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+ -?\d+)( \))"
    match = re.search(pattern, text, re.S)
    if not match:
        sys.exit(f"swap_pins: no placed port {name} in {arguments.source}")
    return match


first = placement(arguments.first)
second = placement(arguments.second)
if first.group(2) == second.group(2):
    sys.exit(f"swap_pins: {arguments.first} and {arguments.second} stand at the same place")

# Later match first, so that the earlier offsets stay valid
for match, location in sorted([(first, second.group(2)), (second, first.group(2))], key=lambda pair: -pair[0].start(2)):
    text = text[:match.start(2)] + location + text[match.end(2):]

open(arguments.copy, "w").write(text)
print(f"swap_pins: {arguments.first} at {second.group(2)}, {arguments.second} at {first.group(2)}")
