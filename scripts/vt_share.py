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
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        sys.exit("vt_share: no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.MULTILINE)
    if len(masters) != int(section.group(1)):
        sys.exit(f"vt_share: COMPONENTS gives {section.group(1)} cells, {len(masters)} read")
    return masters


def netlist_masters(text):
    body = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.DOTALL)
    masters = []
    for statement in body.split(";"):
        words = statement.split()
        if words and words[0] not in KEYWORDS:
            if not re.match(r"^[A-Za-z_]\w*$", words[0]):
                sys.exit(f"vt_share: statement not understood: {statement.strip()[:120]}")
            masters.append(words[0])
    return masters


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold flavour and check the SLVT share.")
    parser.add_argument("design", type=pathlib.Path, help="Verilog netlist or DEF")
    options = parser.parse_args()

    text = options.design.read_text()
    masters = def_masters(text) if re.search(r"^DESIGN\s", text, re.MULTILINE) else netlist_masters(text)

    counts = collections.Counter()
    for master in masters:
        match = FLAVOUR_PATTERN.search(master)
        if PHYSICAL_PATTERN.match(master):
            counts["physical"] += 1
        elif match:
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            counts["other"] += 1

    logic_cells = sum(counts[name] for name in FLAVOURS.values())
    for name in list(FLAVOURS.values()) + ["physical", "other"]:
        print(f"{name:<9} {counts[name]:>7}")
    if logic_cells == 0:
        sys.exit("vt_share: no cell of any threshold flavour")

    share = 100.0 * counts["SLVT"] / logic_cells
    print(f"FIGURE slvt_pct {share:.1f}")
    if share > LIMIT_PCT:
        print(f"VT SHARE FAIL: {share:.1f}% SLVT of {logic_cells} cells, limit {LIMIT_PCT:.0f}%")
        sys.exit(1)
    print(f"VT SHARE PASS: {share:.1f}% SLVT of {logic_cells} cells, limit {LIMIT_PCT:.0f}%")


if __name__ == "__main__":
    main()
