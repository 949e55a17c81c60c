#!/usr/bin/env python3
# ==============================================================================
# vt_share.py : share of SLVT cells in a netlist or DEF
# ==============================================================================

import argparse
import collections
import pathlib
import re
import sys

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
    cells = def_cells(text) if re.search(r"^DESIGN\s", text, re.MULTILINE) else netlist_cells(text)

    # Spare cells and tie cells carry no function, so the functional share
    # leaves them out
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
        if SPARE_PATTERN.match(name):
            counts["spare"] += 1
        elif TIE_PATTERN.match(master):
            counts["tie"] += 1
        else:
            functional[kind] += 1

    for name in list(FLAVOURS.values()) + ["physical", "other", "spare", "tie"]:
        print(f"{name:<9} {counts[name]:>7}")

    shares = {"cells": share(counts, "cells"), "functional cells": share(functional, "functional cells")}
    print(f"FIGURE slvt_pct {shares['cells'][0]:.1f}")
    print(f"FIGURE functional_slvt_pct {shares['functional cells'][0]:.1f}")

    failed = False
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
