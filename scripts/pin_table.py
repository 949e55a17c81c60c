#!/usr/bin/env python3
# ==============================================================================
# pin_table.py : pin table of a level from its abstract LEF
# ==============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--title", required=True)
parser.add_argument("--groups", default=str(Path(__file__).resolve().parent.parent / "flow" / "pin_groups.tcl"))
parser.add_argument("--check", help="committed table that must equal the one written")
arguments = parser.parse_args()

# Groups and edge order from the flow's own definition
tcl = f"source {{{arguments.groups}}}\n" \
      "foreach {edge groups} $edge_groups { foreach group $groups { puts \"$edge $group [join [dict get $pin_groups $group]]\" } }\n"
listing = subprocess.run(["tclsh"], input=tcl, capture_output=True, text=True)
if listing.returncode != 0 or not listing.stdout.strip():
    sys.exit(f"pin_table: cannot read the groups in {arguments.groups}: {listing.stderr.strip()}")
groups = []
for line in listing.stdout.splitlines():
    edge, group, *ports = line.split()
    groups.append((edge, group, ports))

# Pin centres and layers
text = Path(arguments.lef).read_text()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if not size:
    sys.exit(f"pin_table: no SIZE in {arguments.lef}")
width, height = float(size.group(1)), float(size.group(2))
pins = {}
for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
    name, body = match.groups()
    port = re.search(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)
    if not port:
        sys.exit(f"pin_table: pin {name} has no port rectangle")
    layer = port.group(1)
    left, bottom, right, top = (float(value) for value in port.groups()[1:])
    pins[name] = (layer, (left + right) / 2, (bottom + top) / 2, left, bottom, right, top)


def edge_of(pin):
    layer, x, y, left, bottom, right, top = pin
    if left <= 0.0:
        return "west"
    if right >= width:
        return "east"
    if bottom <= 0.0:
        return "south"
    if top >= height:
        return "north"
    return "inside"


rows = []
for edge, group, ports in groups:
    missing = [port for port in ports if port not in pins]
    if missing:
        sys.exit(f"pin_table: {len(missing)} ports of {group} not in the LEF, such as {missing[0]}")
    run = []
    for port in ports:
        pin = pins[port]
        if edge_of(pin) != edge:
            sys.exit(f"pin_table: {port} of {group} is on the {edge_of(pin)} edge, not the {edge}")
        position = pin[1] if edge in ("north", "south") else pin[2]
        step = round(position - run[-1][1], 3) if run else None
        if len(run) >= 2 and step != round(run[-1][1] - run[-2][1], 3):
            rows.append((edge, group, run, pin[0]))
            run = []
        run.append((port, position, pin[0]))
    rows.append((edge, group, run, run[0][2]))

lines = [
    f".. Written by scripts/pin_table.py from {Path(arguments.lef).name}, the abstract of {arguments.title}.",
    ".. Do not edit. Positions are pin centres in um from the lower left corner of the outline.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Edge",
    "     - Group",
    "     - First port",
    "     - Last port",
    "     - Pins",
    "     - First position",
    "     - Last position",
    "     - Pitch",
    "     - Layer",
]
for edge, group, run, layer in rows:
    layers = {entry[2] for entry in run}
    if len(layers) != 1:
        sys.exit(f"pin_table: group {group} mixes layers {sorted(layers)}")
    pitch = f"{abs(run[1][1] - run[0][1]):.3f}" if len(run) > 1 else ""
    lines += [
        f"   * - {edge}",
        f"     - {group}",
        f"     - ``{run[0][0]}``",
        f"     - ``{run[-1][0]}``",
        f"     - {len(run)}",
        f"     - {run[0][1]:.3f}",
        f"     - {run[-1][1]:.3f}",
        f"     - {pitch}",
        f"     - {layer}",
    ]
table = "\n".join(lines) + "\n"

if arguments.check:
    committed = Path(arguments.check).read_text()
    if committed != table:
        sys.stdout.write(table)
        sys.exit(f"pin_table: {arguments.check} differs from the table of {arguments.lef}")
    print(f"pin_table: {arguments.check} equals the table of {arguments.lef}")
else:
    sys.stdout.write(table)
