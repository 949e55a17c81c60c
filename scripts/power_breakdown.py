#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py : power of a sign-off run by class and unit
# ==============================================================================

import argparse
import collections
import json
import re
import sys

UNITS = ["u_ingest", "u_refgen", "gen_lane[0]", "gen_lane[1]", "u_combiner", "u_peak", "u_ctrl"]
UNIT_NAMES = {
    "u_ingest": "ingest",
    "u_refgen": "reference generator",
    "gen_lane[0]": "lane 0",
    "gen_lane[1]": "lane 1",
    "u_combiner": "combiner",
    "u_peak": "peak search",
    "u_ctrl": "control",
    "top": "clock roots and ports",
}
CLASSES = ["clock tree buffers", "clock gates", "register clock pins", "registers", "datapath",
           "repair buffers", "hold and delay cells", "spare and tie cells", "SRAMs"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj"]
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s+\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^)\s]*)\s*\)")


def fail(text):
    print(f"POWER BREAKDOWN FAIL: {text}")
    sys.exit(1)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_instances(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number} has {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} is not numeric")
            table[fields[0]] = (fields[1], *values)
    if not table:
        fail(f"no instances in {path}")
    return table


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            # The table ends where the code that applies it begins
            if line.startswith("foreach"):
                break
            found = pattern.match(line.strip())
            if not found:
                fail(f"{path} line {number} is not an activity line")
            rates[found.group(1).replace("\\", "")] = float(found.group(2))
        else:
            fail(f"{path} ends inside its table")
    if not rates:
        fail(f"no activity in {path}")
    return rates


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    cells = {}
    for found in INSTANCE.finditer(body):
        cell, name, connections = found.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        cells[unescape(name)] = (cell, {pin: unescape(net) for pin, net in PIN.findall(connections)})
    if not cells:
        fail(f"no instances in {path}")
    return cells


# ------------------------------------------------------------------------------
# Classification
# ------------------------------------------------------------------------------

def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return None


def clock_root(net):
    return re.sub(r"^clknet_(leaf_)?[0-9_]*(_f_)?", "", net)


def root_unit(root):
    for unit in UNITS:
        if root.startswith(unit.replace("[", "_").replace("]", "_").replace(".", "__")):
            return unit
    return "top"


def cell_class(name, cell):
    if cell.startswith("fake"):
        return "SRAMs"
    if name.startswith("spare_") or cell.startswith("TIE"):
        return "spare and tie cells"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith(("clkbuf_", "clkload", "sram_clock_buffer", "clock_trunk", "clock_tap")):
        return "clock tree buffers"
    if REGISTER.match(cell):
        return "registers"
    if name.startswith("hold") or cell.startswith(("HB", "DLY")):
        return "hold and delay cells"
    if name.startswith(("rebuffer", "split", "input", "output", "wire", "max_", "load_slew", "place")):
        return "repair buffers"
    return "datapath"


def buffer_units(cells, loads):
    # Buffers without a unit name take the unit of their first named load
    resolved = {}

    def follow(name, depth):
        if name in resolved:
            return resolved[name]
        if depth > 40:
            return "top"
        cell, pins = cells[name]
        for pin, net in pins.items():
            if pin not in ("Y", "Q", "QN", "GCLK"):
                continue
            for load in loads.get(net, []):
                unit = unit_of(load) or (follow(load, depth + 1) if load in cells else None)
                if unit and unit != "top":
                    resolved[name] = unit
                    return unit
        resolved[name] = "top"
        return "top"

    return follow


# ------------------------------------------------------------------------------
# Breakdown
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off output folder (power/, activity/, report.json)")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--json", help="write the tables here")
    options = parser.parse_args()

    report = json.load(open(f"{options.run}/report.json"))
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"report.json lacks {' '.join(missing)}")
    table = read_instances(f"{options.run}/power/instances.tsv")
    rates = read_activity(f"{options.run}/activity/activity.tcl")
    cells = read_netlist(options.netlist)

    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in ("Y", "Q", "QN", "GCLK", "CON", "SN"):
                loads[net].append(name)
    follow = buffer_units(cells, loads)

    # Energy of one clock edge at a register's clock pin, from registers of
    # the same cell whose data and outputs never toggle in the run. A cell
    # without such registers gets a least-squares fit of its internal power
    # to the clock and output rates of all its registers, or the energy of
    # its quietest register where the rates are in proportion.
    fitted = []
    static = collections.defaultdict(list)
    samples = collections.defaultdict(list)
    for name, (cell, internal, switching, leakage, total) in table.items():
        if not REGISTER.match(cell):
            continue
        clock = rates.get(f"{name}.CLK", 0.0)
        output = rates.get(f"{name}.QN", 0.0) + rates.get(f"{name}.Q", 0.0)
        moving = output + sum(rates.get(f"{name}.{pin}", 0.0) for pin in ("D", "SI", "SE"))
        if clock > 0 and moving == 0:
            static[cell].append(internal / clock)
        samples[cell].append((clock, output, internal))
    edge_energy = {cell: sorted(values)[len(values) // 2] for cell, values in static.items()}
    for cell, points in samples.items():
        if cell in edge_energy:
            continue
        cc = sum(c * c for c, o, p in points)
        co = sum(c * o for c, o, p in points)
        oo = sum(o * o for c, o, p in points)
        cp = sum(c * p for c, o, p in points)
        op = sum(o * p for c, o, p in points)
        determinant = cc * oo - co * co
        if determinant > 1e-9 * cc * oo:
            edge_energy[cell] = max(0.0, (cp * oo - op * co) / determinant)
        else:
            # Rates in proportion: the quietest register bounds the energy
            clocked = [p / c for c, o, p in points if c > 0]
            if not clocked:
                fail(f"no clock-pin energy can be taken for cell {cell}")
            edge_energy[cell] = min(clocked)
        fitted.append(cell)

    by_class = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    unmatched = 0
    for name, (cell, internal, switching, leakage, total) in table.items():
        if name not in cells:
            if total > 0:
                unmatched += 1
            continue
        kind = cell_class(name, cell)
        unit = unit_of(name)
        if kind in ("clock tree buffers", "clock gates") and unit is None:
            output = cells[name][1].get("Y") or cells[name][1].get("GCLK") or ""
            unit = root_unit(clock_root(output))
        if unit is None:
            unit = follow(name, 0)
        if kind == "registers":
            if cell not in edge_energy:
                fail(f"no static register of cell {cell} to take its clock-pin energy from")
            clock_part = min(internal, edge_energy[cell] * rates.get(f"{name}.CLK", 0.0))
            by_class["register clock pins"][1] += clock_part
            by_unit[unit]["register clock pins"] += clock_part
            total -= clock_part
        by_class[kind][0] += 1
        by_class[kind][1] += total
        by_unit[unit][kind] += total
    if unmatched:
        fail(f"{unmatched} instances with power are not in the netlist")
    by_class["register clock pins"][0] = by_class["registers"][0]

    fixed = figures["macro_power_mw"] - 1e3 * by_class["SRAMs"][1]
    listed = 1e3 * sum(value for _, value in by_class.values()) + fixed
    if abs(listed - figures["power_mw"]) > 0.01:
        fail(f"classes add to {listed:.3f} mW against the run's {figures['power_mw']:.3f} mW")

    # Tables
    label = options.label or options.run
    print(f"POWER BREAKDOWN {label}")
    print(f"{'Figure':28s} {'Value':>10s}")
    for name in FIGURES:
        print(f"{name:28s} {figures[name]:10.3f}")
    print()
    print(f"{'Class':28s} {'Cells':>7s} {'mW':>8s}")
    for kind in CLASSES:
        count, value = by_class[kind]
        print(f"{kind:28s} {count:7d} {1e3 * value:8.3f}")
    print(f"{'SRAMs, fixed in the limits':28s} {'':>7s} {fixed:8.3f}")
    print(f"{'total':28s} {'':>7s} {listed:8.3f}")
    print()
    columns = [kind for kind in CLASSES if kind != "spare and tie cells"]
    print(f"{'Unit':22s}" + "".join(f"{kind.split()[0][:10]:>11s}" for kind in columns) + f"{'total':>9s}")
    for unit in UNITS + ["top"]:
        row = [1e3 * by_unit[unit][kind] for kind in columns]
        print(f"{UNIT_NAMES[unit]:22s}" + "".join(f"{value:11.3f}" for value in row) + f"{sum(row):9.3f}")
    print("fitted clock-pin energies: " + (", ".join(sorted(fitted)) or "none"))
    print("clock-pin energy per edge (fJ): " +
          ", ".join(f"{cell} {1e15 * energy:.3f}" for cell, energy in sorted(edge_energy.items())))

    if options.json:
        json.dump({"figures": {name: figures[name] for name in FIGURES},
                   "classes": {kind: [by_class[kind][0], 1e3 * by_class[kind][1]] for kind in CLASSES},
                   "fixed_sram_mw": fixed,
                   "units": {UNIT_NAMES[unit]: {kind: 1e3 * by_unit[unit][kind] for kind in CLASSES}
                             for unit in UNITS + ["top"]}},
                  open(options.json, "w"), indent=1)


if __name__ == "__main__":
    main()
