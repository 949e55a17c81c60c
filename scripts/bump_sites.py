#!/usr/bin/env python3
# ==============================================================================
# bump_sites.py : parent bump sites of a level as sign-off power sources
# ==============================================================================

import argparse
import re
import subprocess
import sys

# A bump feeds the one M9 strap of its rail under its 16 um pad at four points
FEED_OFFSETS = (-6.0, -2.0, 2.0, 6.0)


def level_settings(path):
    script = f"source {path}; puts \"$bump_pitch\"; puts \"$bump_rows\""
    lines = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.split("\n")
    return float(lines[0]), [float(row) for row in lines[1].split()]


def strap_centres(def_path):
    units = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            for match in re.finditer(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line):
                left, bottom, right, top = (int(value) for value in match.groups())
                if net in straps and left == right:
                    straps[net].append(left)
    if units is None:
        sys.exit(f"bump_sites: no UNITS line in {def_path}")
    centres = {rail: sorted({x / units for x in xs}) for rail, xs in straps.items()}
    for rail, xs in centres.items():
        if len(xs) < 2:
            sys.exit(f"bump_sites: {len(xs)} vertical M9 straps of {rail} in {def_path}")
    return centres


def main():
    parser = argparse.ArgumentParser(description="Bump sites of a level from its grid and settings")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the level's power grid")
    parser.add_argument("--settings", required=True, help="the level's settings file")
    parser.add_argument("--generator", default="scripts/bump_sites.py", help="name written into the header")
    arguments = parser.parse_args()

    bump_pitch, rows = level_settings(arguments.settings)
    centres = strap_centres(arguments.def_path)
    strap_pitch = centres["VDD"][1] - centres["VDD"][0]
    step = round(bump_pitch / strap_pitch)
    if step < 2 or step % 2 or abs(step * strap_pitch - bump_pitch) > 1e-6:
        sys.exit(f"bump_sites: a bump pitch of {bump_pitch} um is no even number of {strap_pitch:.2f} um straps")

    # Rows alternate the straps that they feed, so that the bumps of one rail
    # stand staggered, and the two rails take opposite straps in each row
    sources = {"VDD": [], "VSS": []}
    for index, row in enumerate(rows):
        for rail, phase in (("VDD", 0), ("VSS", step // 2)):
            first = (index * step // 2 + phase) % step
            for x in centres[rail][first::step]:
                sources[rail] += [(x, row + offset) for offset in FEED_OFFSETS]

    print("# " + "=" * 78)
    print(f"# {arguments.settings.split('/')[-1].replace('.tcl', '_power.toml')} : bump sites of the parent")
    print("# " + "=" * 78)
    print()
    print(f"# Written by {arguments.generator} from the level's power grid and settings.")
    print(f"# Rows at y = {', '.join(f'{row:g}' for row in rows)} um. Each rail has a bump on every")
    print(f"# {step}th M9 strap of its own, staggered between the rows, so that bumps of")
    print(f"# one rail stand {bump_pitch:g} um apart in a row. A bump feeds the one strap of its")
    print("# rail under its 16 um pad at four points.")
    print("[power]")
    for rail in ("VDD", "VSS"):
        print(f"sources.{rail} = [")
        points = sources[rail]
        for start in range(0, len(points), 4):
            print("    " + " ".join(f'["M9", {x:.2f}, {y:.2f}],' for x, y in points[start:start + 4]))
        print("]")


if __name__ == "__main__":
    main()
