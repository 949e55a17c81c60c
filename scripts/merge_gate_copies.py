#!/usr/bin/env python3
# ==============================================================================
# merge_gate_copies.py : clock-gate copies of a netlist merged into their gates
# ==============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^)\s]*)\s*\)")
COPY = re.compile(r"^clone_\d+_(\S+)$")


def fail(text):
    print(f"GATE COPIES FAIL: {text}")
    sys.exit(1)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def flattened(name):
    return re.sub(r"[.\[\]$]", "_", name)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instances[unescape(name)] = (cell, dict((pin, unescape(net)) for pin, net in PIN.findall(body)), match)
    if not instances:
        fail(f"{path} holds no instance")
    return text, instances


# Root of a net through buffers and inverters, with the count of inverters
# passed taken modulo 2, so that a pair of inverters counts as a buffer
def root(net, drivers, instances):
    inverted = 0
    for _ in range(64):
        if net not in drivers:
            return net, inverted
        name = drivers[net]
        cell, pins, _ = instances[name]
        if cell.startswith(("INV", "CKINV")):
            inverted ^= 1
        elif not cell.startswith(("BUF", "HB")):
            return net, inverted
        if "A" not in pins:
            fail(f"{cell} {name} has no input A")
        net = pins["A"]
    fail(f"more than 64 buffers and inverters ahead of {net}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text, instances = read_netlist(args.netlist)
    drivers = {}
    for name, (cell, pins, _) in instances.items():
        for pin in ("Y", "GCLK", "Q", "QN"):
            if pin in pins:
                drivers[pins[pin]] = name

    gates = {flattened(name): name for name, (cell, _, _) in instances.items()
             if cell.startswith("ICG") and not COPY.match(name)}
    copies = {}
    for name, (cell, pins, match) in instances.items():
        found = COPY.match(name)
        if not found or not cell.startswith("ICG"):
            continue
        original = gates.get(found.group(1))
        if original is None:
            fail(f"copy {name} matches no clock gate of the netlist")
        for pin in ("ENA", "SE", "CLK", "GCLK"):
            if pin not in pins or pin not in instances[original][1]:
                fail(f"{name} or {original} has no pin {pin}")
        copies[name] = original
    renamed = {instances[name][1]["GCLK"]: instances[original][1]["GCLK"] for name, original in copies.items()}

    # Both gates must take one enable and one test enable, through buffers,
    # and one clock through the buffers of its tree, where a copy of a gate
    # above counts as that gate
    removed = []
    for name, original in copies.items():
        pins = instances[name][1]
        original_pins = instances[original][1]
        for pin in ("ENA", "SE", "CLK"):
            copy_root = root(pins[pin], drivers, instances)
            original_root = root(original_pins[pin], drivers, instances)
            if pin == "CLK":
                copy_root = (renamed.get(copy_root[0], copy_root[0]), copy_root[1])
                original_root = (renamed.get(original_root[0], original_root[0]), original_root[1])
            if copy_root != original_root:
                fail(f"{name}.{pin} comes from {copy_root[0]}, {original}.{pin} from {original_root[0]}, "
                     f"with {copy_root[1]} and {original_root[1]} inversions")
        removed.append(instances[name][2])


    # Copies out, and their clock nets joined to their gates' nets
    pieces = []
    last = 0
    for match in sorted(removed, key=lambda item: item.start()):
        pieces.append(text[last:match.start()])
        last = match.end()
    pieces.append(text[last:])
    merged = "".join(pieces)

    def joined(found):
        net = unescape(found.group(2))
        if net not in renamed:
            return found.group(0)
        target = renamed[net]
        if not re.fullmatch(r"[A-Za-z_][\w$]*", target):
            target = "\\" + target + " "
        return f".{found.group(1)}({target})"

    merged = PIN.sub(joined, merged)
    with open(args.out, "w") as handle:
        handle.write(merged)
    print(f"GATE COPIES PASS: {len(removed)} copies of {len(set(renamed.values()))} of {len(gates)} clock gates "
          f"merged, each with its gate's enable, test enable and clock")


if __name__ == "__main__":
    main()
