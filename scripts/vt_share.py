#!/usr/bin/env python3
# ==============================================================================
# vt_share.py : share of SLVT cells in a netlist or DEF
# ==============================================================================

import argparse
import collections
import pathlib
import re
import sys

from scan_chains import OUTPUT_PIN_PATTERN, Netlist, spare_states

LIMIT_PCT = 32.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
FLAVOUR_PATTERN = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Taps, fillers and decaps hold no logic, so they count in no share
PHYSICAL_PATTERN = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE_PATTERN = re.compile(r"^spare_")
TIE_PATTERN = re.compile(r"^TIE(HI|LO)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def def_cells(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        sys.exit("vt_share: no COMPONENTS section")
    cells = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.MULTILINE)
    if len(cells) != int(section.group(1)):
        sys.exit(f"vt_share: COMPONENTS gives {section.group(1)} cells, {len(cells)} read")
    return [(name.removeprefix("\\"), master) for name, master in cells]


def def_connections(text):
    """Pins by instance, connections by net and the nets that reach an output port."""
    ports = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    nets_section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if not ports or not nets_section:
        sys.exit("vt_share: no PINS or NETS section")
    outputs = set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+[^;]*?\+\s+DIRECTION\s+OUTPUT\b", ports.group(2), re.MULTILINE))

    pins = collections.defaultdict(dict)
    nets = collections.defaultdict(list)
    port_loads = set()
    statements = 0
    for statement in nets_section.group(2).split(";"):
        # Connections come before the first option of a net
        match = re.match(r"\s*-\s+(\S+)(.*)", statement.split(" + ", 1)[0], re.DOTALL)
        if not match:
            continue
        statements += 1
        net = match.group(1)
        nets.setdefault(net, [])
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
            if instance == "PIN":
                if pin in outputs:
                    port_loads.add(net)
                else:
                    nets[net].append(("PIN", pin))
                continue
            instance = instance.removeprefix("\\")
            pins[instance][pin] = net
            nets[net].append((instance, pin))
    if statements != int(nets_section.group(1)):
        sys.exit(f"vt_share: NETS gives {nets_section.group(1)} nets, {statements} read")
    return pins, nets, port_loads


def netlist_cells(text):
    body = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.DOTALL)
    cells = []
    for statement in body.split(";"):
        words = statement.split()
        if words and words[0] not in KEYWORDS:
            if not re.match(r"^[A-Za-z_]\w*$", words[0]) or len(words) < 2:
                sys.exit(f"vt_share: statement not understood: {statement.strip()[:120]}")
            cells.append((words[1].removeprefix("\\"), words[0]))
    return cells


def share(counts, label):
    cells = sum(counts[name] for name in FLAVOURS.values())
    if cells == 0:
        sys.exit(f"vt_share: no {label} of any threshold flavour")
    return 100.0 * counts["SLVT"] / cells, cells


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold flavour and check the SLVT share.")
    parser.add_argument("design", type=pathlib.Path, help="Verilog netlist or DEF")
    parser.add_argument("--no-spares", action="store_true",
                        help="the design comes before the spare cells are placed, such as a synthesized netlist")
    options = parser.parse_args()

    text = options.design.read_text()
    is_def = re.search(r"^DESIGN\s", text, re.MULTILINE) is not None
    cells = def_cells(text) if is_def else netlist_cells(text)

    # A spare counts as used only once its inputs leave the tie net and its
    # output drives a load, and a tie cell goes with the spares while it
    # drives only unused spares
    used, unused, ties, faults = set(), set(), [], {}
    left_out = set()
    if any(SPARE_PATTERN.match(name) for name, _ in cells):
        if is_def:
            pins, nets, port_loads = def_connections(text)
        else:
            netlist = Netlist(text)
            pins, nets, port_loads = netlist.pins, netlist.nets, netlist.port_loads
        masters = dict(cells)
        used, unused, ties, faults = spare_states(masters, pins, nets, port_loads)
        used, unused = set(used), set(unused)
        for name, master in cells:
            if not TIE_PATTERN.match(master):
                continue
            loads = [load for net in pins.get(name, {}).values() for load, pin in nets[net] if not OUTPUT_PIN_PATTERN.search(pin)]
            reaches_port = any(net in port_loads for net in pins.get(name, {}).values())
            if not reaches_port and all(load in unused for load in loads) and (loads or SPARE_PATTERN.match(name)):
                left_out.add(name)

    # Unused spares and their tie cells carry no function, and neither do
    # the other tie cells, so the functional share leaves them out
    counts = collections.Counter()
    functional = collections.Counter()
    for name, master in cells:
        match = FLAVOUR_PATTERN.search(master)
        if PHYSICAL_PATTERN.match(master):
            kind = "physical"
        elif match:
            kind = FLAVOURS[match.group(1)]
        else:
            kind = "other"
        counts[kind] += 1
        if name in used:
            functional[kind] += 1
        elif name in left_out or (SPARE_PATTERN.match(name) and not TIE_PATTERN.match(master)):
            counts["spare"] += 1
        elif TIE_PATTERN.match(master):
            counts["tie"] += 1
        else:
            functional[kind] += 1

    for name in list(FLAVOURS.values()) + ["physical", "other", "spare", "tie"]:
        print(f"{name:<9} {counts[name]:>7}")
    print(f"spares: {len(used)} used, {len(unused)} unused, {len(ties)} tie cells")

    shares = {"cells": share(counts, "cells"), "functional cells": share(functional, "functional cells")}
    print(f"FIGURE slvt_pct {shares['cells'][0]:.1f}")
    print(f"FIGURE functional_slvt_pct {shares['functional cells'][0]:.1f}")

    failed = False
    for name, fault in faults.items():
        print(f"VT SHARE FAIL: spare {name} is neither used nor unused: {fault}")
        failed = True
    for label, (pct, count) in shares.items():
        verdict = "FAIL" if pct > LIMIT_PCT else "PASS"
        failed |= verdict == "FAIL"
        print(f"VT SHARE {verdict}: {pct:.1f}% SLVT of {count} {label}, limit {LIMIT_PCT:.0f}%")
    if counts["spare"] == 0 and not options.no_spares:
        print("VT SHARE FAIL: no spare cell in a placed design")
        failed = True
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
