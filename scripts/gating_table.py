#!/usr/bin/env python3
# ==============================================================================
# gating_table.py : clock gates with their enables, registers and power
# ==============================================================================

import argparse
import collections
import csv
import pathlib
import re
import sys

UNITS = [("u_ingest", "ingest"), ("u_refgen", "reference generator"), ("gen_lane[0]", "lane 0"),
         ("gen_lane[1]", "lane 1"), ("u_combiner", "combiner"), ("u_peak", "peak search"), ("u_ctrl", "control")]

# Escaped names run to the next white space, plain names may carry a bit select
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"
INSTANCE = re.compile(rf"^(\w+)\s+({NAME})\s*\((.*)\)$", re.DOTALL)
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)\s*(,|$)", re.DOTALL)
CONSTANT = re.compile(r"^\d*'[bhd][0-9a-fA-FxXzZ_]+$")

OUTPUT_PIN = re.compile(r"^(Y|Q|QN|GCLK|CON|SN|H|L)$|_out$")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake")
MACRO_CLOCK_PINS = ("clk", "rclk", "wclk")

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SAMPLE = re.compile(r"^(\w+) (\d+) ([01xzXZ]+)$")
SAMPLE_PHASES = ("idle", "armed")


def fail(text):
    print(f"GATING TABLE FAIL: {text}")
    sys.exit(1)


def plain(name):
    return re.sub(r"\s+", "", name).removeprefix("\\")


def existing(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path


def short_cell(cell):
    return re.sub(r"x(p?\d+)\w*$", "", cell.split("_ASAP7")[0])


def register_name(instance):
    return re.sub(r"\$_.*$", "", instance)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        text = existing(path).read_text()
        body = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.DOTALL)
        self.path = path
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        modules = 0
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword == "module":
                modules += 1
                continue
            if keyword == "endmodule":
                continue
            if keyword in ("input", "output", "inout", "wire"):
                if keyword == "input":
                    names = re.sub(r"\[\d+:\d+\]", " ", statement[len(keyword):]).replace(",", " ").split()
                    self.inputs.update(plain(name) for name in names)
                continue
            if keyword == "assign":
                fail(f"{path}: assign statements are not traced: {statement[:120]}")
            match = INSTANCE.match(statement)
            if not match:
                fail(f"{path}: statement not parsed: {statement[:120]}")
            cell, instance, connections = match.group(1), plain(match.group(2)), match.group(3)
            pins = {}
            used = 0
            for found in CONNECTION.finditer(connections):
                used += len(found.group(0))
                value = found.group(2)
                if value.startswith("{"):
                    nets = [plain(net) for net in value[1:-1].split(",")]
                else:
                    nets = [plain(value)] if value else []
                pins[found.group(1)] = [net for net in nets if not CONSTANT.match(net)]
            if used != len(connections):
                fail(f"{path}: connections of {instance} not parsed: {connections[:120]}")
            self.cells[instance] = cell
            self.pins[instance] = pins
        if modules != 1:
            fail(f"{path}: {modules} modules, a flat netlist of one module is expected")
        if not self.cells:
            fail(f"{path}: no instances")

        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for instance, pins in self.pins.items():
            for pin, nets in pins.items():
                for net in nets:
                    if OUTPUT_PIN.search(pin):
                        if net in self.drivers:
                            fail(f"{path}: net {net} has two drivers")
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))

    def net(self, instance, pin):
        nets = self.pins[instance].get(pin, [])
        if len(nets) != 1:
            fail(f"{self.path}: pin {pin} of {instance} is not connected to one net")
        return nets[0]

    def through_repeaters(self, net):
        """Net behind buffers and inverters, with its inversion."""
        inverted = False
        while net in self.drivers:
            instance, _ = self.drivers[net]
            cell = self.cells[instance]
            if not REPEATER.match(cell):
                break
            inverted ^= INVERTER.match(cell) is not None
            net = self.net(instance, "A")
        return net, inverted

    def describe(self, net, depth, sources):
        """Logic behind a net, depth gates deep, with the registers it reads."""
        net, inverted = self.through_repeaters(net)
        if net not in self.drivers:
            if re.sub(r"\[\d+\]$", "", net) not in self.inputs:
                fail(f"{self.path}: enable logic reads net {net}, which nothing drives")
            return ("~" if inverted else "") + net
        instance, pin = self.drivers[net]
        cell = self.cells[instance]
        if REGISTER.match(cell):
            sources.add(instance)
            return ("~" if inverted ^ (pin == "QN") else "") + register_name(instance)
        if cell.startswith("TIE"):
            return str(int((cell.startswith("TIEHI")) ^ inverted))
        if depth == 0:
            return ("~" if inverted else "") + f"{net}<{short_cell(cell)}>"
        inputs = [self.describe(nets[0], depth - 1, sources)
                  for input_pin, nets in sorted(self.pins[instance].items())
                  if not OUTPUT_PIN.search(input_pin) and len(nets) == 1]
        return ("~" if inverted else "") + f"{short_cell(cell)}({', '.join(inputs)})"


# ------------------------------------------------------------------------------
# Sign-off run inputs
# ------------------------------------------------------------------------------

def read_activity(path):
    rates = {}
    with open(existing(path)) as handle:
        for number, line in enumerate(handle, 1):
            # The table ends where the code that applies it begins
            if line.startswith("foreach"):
                break
            found = ACTIVITY.match(line.strip())
            if not found:
                fail(f"{path} line {number} is not an activity line: {line.strip()[:100]}")
            try:
                rates[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                fail(f"{path} line {number} is not numeric")
        else:
            fail(f"{path} ends inside its table")
    if not rates:
        fail(f"no activity in {path}")
    return rates


def read_instances(path):
    table = {}
    with open(existing(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            fail(f"unexpected header in {path}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number} has {len(fields)} fields")
            try:
                table[fields[0]] = (float(fields[2]), float(fields[5]))
            except ValueError:
                fail(f"{path} line {number} is not numeric")
    if not table:
        fail(f"no instances in {path}")
    return table


class Grade:
    def __init__(self, run, mhz, sweep_fraction):
        self.run = pathlib.Path(run)
        self.mhz = mhz
        self.label = f"{int(mhz)}"
        self.sweep_fraction = sweep_fraction
        self.activity = read_activity(self.run / "activity" / "activity.tcl")
        self.power = read_instances(self.run / "power" / "instances.tsv")

        # A run of the other grade gives itself away by its clock rate
        clock = self.activity.get("clk")
        if clock is None:
            fail(f"{self.run}: no activity of port clk")
        measured = clock[0] / 2e6
        if abs(measured - mhz) > 1e-3 * mhz:
            fail(f"{self.run}: clk runs at {measured:.2f} MHz in the workload, not {mhz:.2f} MHz")

    def watts(self, instance, part=1):
        if instance not in self.power:
            fail(f"{self.run}: {instance} is not in the instance table")
        return self.power[instance][part]

    def duty(self, gate):
        key = f"{gate}.ENA"
        if key not in self.activity:
            fail(f"{self.run}: no activity for the enable of {gate} ({key})")
        return self.activity[key][1]


def read_idle(samples_path, names_path, gates):
    names = existing(names_path).read_text().split()
    if sorted(names) != sorted(gates):
        fail(f"{names_path} does not list the netlist's {len(gates)} clock gates ({len(names)} listed)")
    counts = {phase: [collections.Counter() for _ in names] for phase in SAMPLE_PHASES}
    lengths = collections.Counter()
    with open(existing(samples_path)) as handle:
        for number, line in enumerate(handle, 1):
            found = SAMPLE.match(line.strip())
            if not found or found.group(1) not in counts:
                fail(f"{samples_path} line {number} is not a sample line: {line.strip()[:100]}")
            bits = found.group(3).lower()
            if len(bits) != len(names):
                fail(f"{samples_path} line {number} holds {len(bits)} enables, not {len(names)}")
            lengths[found.group(1)] += 1
            # The first name is the vector's bit 0, printed last
            for index, bit in enumerate(reversed(bits)):
                counts[found.group(1)][index][bit] += 1
    for phase in SAMPLE_PHASES:
        if lengths[phase] < 100:
            fail(f"{samples_path} holds {lengths[phase]} samples of phase {phase}, at least 100 are needed")
    idle = {}
    for index, name in enumerate(names):
        idle[name] = {}
        for phase in SAMPLE_PHASES:
            count = counts[phase][index]
            total = sum(count.values())
            if count["x"] or count["z"]:
                idle[name][phase] = ("unknown", None)
            elif count["1"] == total:
                idle[name][phase] = ("1", 1.0)
            elif count["0"] == total:
                idle[name][phase] = ("0", 0.0)
            else:
                idle[name][phase] = (f"toggles {count['1'] / total:.3f}", count["1"] / total)
    return idle, lengths


# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix + "."):
            return unit
    return "top"


def module_of(gate):
    # An explicit gate sits in a wrapper, whose parent is the module, and a
    # generate scope below a unit is no module of its own
    parts = gate.split(".")[:-1]
    if gate.endswith(".u_icg"):
        parts = parts[:-1]
        if len(parts) > 1 and re.fullmatch(r"gen_\w+\[\d+\]", parts[-1]):
            parts = parts[:-1]
    return ".".join(parts)


def kind_of(gate):
    if gate.endswith(".u_clock_gate.u_icg"):
        return "unit"
    if gate.endswith(".u_icg"):
        return "explicit"
    return "synthesis"


def trace_clock(netlist, net, origin):
    """Registers, gates, macros and clock buffers behind a clock net."""
    registers, children, macros, buffers = [], [], [], []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if REGISTER.match(cell) and pin == "CLK":
                registers.append(instance)
            elif CLOCK_GATE.match(cell) and pin == "CLK":
                children.append(instance)
            elif MACRO.match(cell) and pin in MACRO_CLOCK_PINS:
                macros.append(instance)
            elif REPEATER.match(cell) and pin == "A":
                buffers.append(instance)
                pending.append(netlist.net(instance, "Y"))
            else:
                fail(f"clock of {origin} reaches pin {pin} of {instance} ({cell}), which cannot be traced")
    return registers, children, macros, buffers


def trace_gate(netlist, gate):
    traced = trace_clock(netlist, netlist.net(gate, "GCLK"), f"gate {gate}")
    if not any(traced[:3]):
        fail(f"no registers can be traced behind gate {gate}")
    return traced


def clock_source(netlist, gate):
    net = netlist.net(gate, "CLK")
    while net in netlist.drivers:
        instance, _ = netlist.drivers[net]
        cell = netlist.cells[instance]
        if CLOCK_GATE.match(cell):
            return instance
        if not REPEATER.match(cell):
            fail(f"clock of gate {gate} comes from {instance} ({cell})")
        net = netlist.net(instance, "A")
    if re.sub(r"\[\d+\]$", "", net) not in netlist.inputs:
        fail(f"clock of gate {gate} comes from net {net}, which nothing drives")
    return net


def register_pattern(registers, module):
    """Short pattern of register names: each vector with its bit range."""
    bits = collections.defaultdict(set)
    for instance in registers:
        name = register_name(instance).removeprefix(module + ".")
        found = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if found:
            bits[found.group(1)].add(int(found.group(2)))
        else:
            bits[name].add(None)
    words = []
    for base, indices in sorted(bits.items(), key=lambda item: (-len(item[1]), item[0])):
        if indices == {None}:
            words.append(base)
            continue
        numbers = sorted(index for index in indices if index is not None)
        ranges = []
        start = previous = numbers[0]
        for index in numbers[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            ranges.append(f"{previous}:{start}" if previous != start else f"{start}")
            if index is not None:
                start = previous = index
        words.append(f"{base}[{','.join(reversed(ranges))}]")
    if len(words) > 3:
        words = words[:3] + [f"+{len(words) - 3} more"]
    return " ".join(words)


# ------------------------------------------------------------------------------
# Rows and groups
# ------------------------------------------------------------------------------

def gate_rows(netlist, gates, grades, idle, synth_registers, valid_pattern):
    rows = []
    for gate in gates:
        registers, children, macros, buffers = trace_gate(netlist, gate)
        if synth_registers is not None and sorted(registers) != synth_registers[gate]:
            fail(f"registers behind gate {gate} differ between the synthesized and the final netlist "
                 f"({len(synth_registers[gate])} against {len(registers)})")
        sources = set()
        enable_net = netlist.net(gate, "ENA")
        logic = netlist.describe(enable_net, 2, sources).replace("~~", "")
        valids = sorted(register_name(source) for source in sources
                        if re.search(valid_pattern, register_name(source).rsplit(".", 1)[-1]))
        module = module_of(gate)
        row = {
            "unit": unit_of(gate), "module": module, "gate": gate, "kind": kind_of(gate),
            "cell": netlist.cells[gate], "clock": clock_source(netlist, gate),
            "enable_net": enable_net, "enable_logic": logic, "registers": len(registers),
            "register_pattern": register_pattern(registers, module), "gates_below": len(children),
            "macros_below": len(macros), "buffers": len(buffers), "valid_registers": " ".join(valids),
            "idle_reset": idle[gate]["idle"][0], "idle_armed": idle[gate]["armed"][0],
        }
        idle_duty = idle[gate]["idle"][1]
        for grade in grades:
            workload = grade.duty(gate)
            slot = None
            if idle_duty is not None:
                slot = grade.sweep_fraction * workload + (1 - grade.sweep_fraction) * idle_duty
            row[f"duty_workload_{grade.label}"] = workload
            row[f"duty_slot_{grade.label}"] = slot
            row[f"gate_uw_{grade.label}"] = 1e6 * grade.watts(gate)
            row[f"gate_internal_uw_{grade.label}"] = 1e6 * grade.watts(gate, 0)
            row[f"buffers_uw_{grade.label}"] = 1e6 * sum(grade.watts(buffer) for buffer in buffers)
            row[f"registers_uw_{grade.label}"] = 1e6 * sum(grade.watts(register) for register in registers)
        rows.append(row)
    return rows


def enable_groups(rows):
    """Gates of one unit whose enables are the same logic, largest group first."""
    by_logic = collections.defaultdict(list)
    for row in rows:
        by_logic[(row["unit"], row["enable_logic"])].append(row)
    groups = sorted(by_logic.values(), key=lambda members: (-len(members), members[0]["gate"]))
    for number, members in enumerate(groups, 1):
        for row in members:
            row["enable_group"] = f"E{number}"
    return groups


def write_csv(path, columns, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(columns)
        for row in rows:
            writer.writerow(["unknown" if row[column] is None else
                             f"{row[column]:.4f}" if isinstance(row[column], float) else row[column]
                             for column in columns])


# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

def modules_of(members):
    names = sorted({row["module"] for row in members})
    prefix = next((prefix for prefix, unit in UNITS if unit == members[0]["unit"]), "")
    return " ".join(name.removeprefix(prefix).lstrip(".") or "(unit)" for name in names)


def span(values, digits=3):
    values = [value for value in values if value is not None]
    if not values:
        return "unknown"
    low, high = min(values), max(values)
    return f"{low:.{digits}f}" if abs(high - low) < 0.5 * 10 ** -digits else f"{low:.{digits}f}-{high:.{digits}f}"


def milliwatts(members, key):
    return f"{1e-3 * sum(row[key] for row in members):.3f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:{width}s}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):{width}s}" for cell, width in zip(row, widths)).rstrip())
    return lines + [rule, ""]


def section(number, title):
    heading = f"{number} {title}"
    return [heading, "-" * len(heading), ""]


def summary(options, netlist, rows, groups, grades, lengths):
    base, fast = grades
    b, f = base.label, fast.label
    lines = ["Gating table", "============", ""]
    lines += [f"The table covers the {len(rows)} clock gates of {options.netlist} on the workload of the "
              f"sign-off runs in {base.run} ({base.mhz:g} MHz) and {fast.run} ({fast.mhz:g} MHz). Power is in "
              f"mW at TT over the whole workload. Gate power is the gate cell itself, buffer power that of the "
              f"clock tree buffers between the gate and its loads, and register power that of the registers "
              f"that the gate clocks directly.", ""]
    lines += [f"Slot duty is an enable's duty over a {options.slot_us:g} us slot in service. A blind sweep fills "
              f"{base.sweep_fraction:.3f} of the slot's {round(options.slot_us * base.mhz):,} cycles at "
              f"{base.mhz:g} MHz and {fast.sweep_fraction:.3f} of its {round(options.slot_us * fast.mhz):,} "
              f"cycles at {fast.mhz:g} MHz, at the workload's duty, and the block is idle and running for the "
              f"rest, at the idle duty. The idle duty was sampled at every falling clk edge of a simulation of "
              f"this netlist from X, over {lengths['idle']} cycles after both resets end, with no START and "
              f"res_tready high (idle), and then over {lengths['armed']} cycles after a START with no spectrum "
              f"beat (armed). Slot duty takes the idle value.", ""]

    # By unit and module
    def totals(members):
        return [len(members), sum(row["registers"] for row in members), sum(row["buffers"] for row in members),
                span(row[f"duty_workload_{b}"] for row in members), span(row[f"duty_slot_{b}"] for row in members),
                span(row[f"duty_slot_{f}"] for row in members)] + \
               [milliwatts(members, key) for key in (f"gate_uw_{b}", f"gate_uw_{f}", f"buffers_uw_{b}",
                                                     f"buffers_uw_{f}", f"registers_uw_{b}", f"registers_uw_{f}")]

    header = ["Gates", "Regs", "Bufs", f"Workload {b}", f"Slot {b}", f"Slot {f}", f"Gate {b}", f"Gate {f}",
              f"Buf {b}", f"Buf {f}", f"Regs {b}", f"Regs {f}"]
    unit_names = [unit for _, unit in UNITS] + ["top"]
    by_unit = collections.defaultdict(list)
    by_module = collections.defaultdict(list)
    for row in rows:
        by_unit[row["unit"]].append(row)
        by_module[(unit_names.index(row["unit"]), row["module"])].append(row)
    lines += section(1, "By unit") + ["The following table gives the gates of each unit.", ""]
    lines += rst_table(["Unit"] + header, [[unit] + totals(by_unit[unit]) for unit in unit_names if by_unit[unit]]
                       + [["total"] + totals(rows)])
    lines += section(2, "By module") + ["The following table gives the gates of each module instance.", ""]
    lines += rst_table(["Module"] + header, [[module] + totals(members)
                                             for (_, module), members in sorted(by_module.items())])

    # Equal enables
    shared = [members for members in groups if len(members) > 1]
    listed = shared[:options.list_groups]
    lines += section(3, "Equal enables")
    lines += [f"{len(shared)} groups of two or more gates of one unit have enables of the same logic, two gates "
              f"deep. The following table gives the {len(listed)} largest, and the groups file lists every "
              f"group. One gate of a group would remain.", ""]
    lines += rst_table(["Group", "Unit", "Modules", "Enable", "Gates", "Regs", f"Workload {b}", f"Slot {b}",
                        f"Gate {b}", f"Gate {f}", f"Internal {b}"],
                       [[members[0]["enable_group"], members[0]["unit"], modules_of(members),
                         shorten(members[0]["enable_logic"], 60), len(members),
                         sum(row["registers"] for row in members), span(row[f"duty_workload_{b}"] for row in members),
                         span(row[f"duty_slot_{b}"] for row in members), milliwatts(members, f"gate_uw_{b}"),
                         milliwatts(members, f"gate_uw_{f}"), milliwatts(members, f"gate_internal_uw_{b}")]
                        for members in listed])

    # Same stage valid
    by_valid = collections.defaultdict(set)
    for row in rows:
        for valid in row["valid_registers"].split():
            by_valid[(row["unit"], valid)].add(row["enable_group"])
    merged = collections.defaultdict(list)
    for (unit, valid), names in by_valid.items():
        if len(names) > 1:
            merged[(unit, tuple(sorted(names, key=lambda name: int(name[1:]))))].append(valid)
    valid_rows = []
    for (unit, names), valids in merged.items():
        members = [row for row in rows if row["unit"] == unit and row["enable_group"] in names]
        valid_rows.append([unit, " ".join(sorted(valid.rsplit(".", 1)[-1] for valid in valids)), modules_of(members),
                           " ".join(names), len(members), sum(row["registers"] for row in members),
                           milliwatts(members, f"gate_uw_{b}"), milliwatts(members, f"gate_uw_{f}")])
    valid_rows.sort(key=lambda row: (-row[4], row[0]))
    lines += section(4, "Same stage valid")
    lines += ["The following table gives the stage valids of each unit that the enables of two or more groups "
              "read within two gates, with those groups. A group can read more than one valid.", ""]
    lines += rst_table(["Unit", "Valid", "Modules", "Groups", "Gates", "Regs", f"Gate {b}", f"Gate {f}"], valid_rows)

    # High duty and few registers
    high = [members for members in groups if max(row[f"duty_workload_{b}"] for row in members) > options.high_duty]
    lines += section(5, "High duty")
    lines += [f"The following table gives the groups with a workload duty above {options.high_duty:.0%}, with "
              f"their idle value and slot duty.", ""]
    lines += rst_table(["Group", "Unit", "Modules", "Gates", "Regs", f"Workload {b}", "Idle", f"Slot {b}",
                        f"Slot {f}", f"Gate {b}"],
                       [[members[0]["enable_group"], members[0]["unit"], modules_of(members), len(members),
                         sum(row["registers"] for row in members), span(row[f"duty_workload_{b}"] for row in members),
                         members[0]["idle_reset"], span(row[f"duty_slot_{b}"] for row in members),
                         span(row[f"duty_slot_{f}"] for row in members), milliwatts(members, f"gate_uw_{b}")]
                        for members in high])
    few = [row for row in rows if row["registers"] < options.few_registers]
    small = [members for members in groups
             if sum(row["registers"] for row in members) < options.few_registers
             and not any(row["gates_below"] or row["macros_below"] for row in members)]
    lines += section(6, "Few registers")
    lines += [f"{len(few)} of the {len(rows)} gates clock fewer than {options.few_registers} registers each, "
              f"since synthesis spreads the registers of one enable over gates of a few registers. The following "
              f"table gives the groups that clock fewer than {options.few_registers} registers together and no "
              f"gate or macro.", ""]
    lines += rst_table(["Group", "Unit", "Modules", "Gates", "Regs", f"Workload {b}", f"Slot {b}", f"Gate {b}"],
                       [[members[0]["enable_group"], members[0]["unit"], modules_of(members), len(members),
                         sum(row["registers"] for row in members), span(row[f"duty_workload_{b}"] for row in members),
                         span(row[f"duty_slot_{b}"] for row in members), milliwatts(members, f"gate_uw_{b}")]
                        for members in small])

    # Notes
    lines += section(7, "Notes")
    values = collections.Counter(row["idle_reset"] for row in rows)
    notes = ["Idle values: " + ", ".join(f"{count} gates at {value}" for value, count in sorted(values.items())) + "."]
    for state, text in (("unknown", "is unknown when idle, so its slot duty is unknown"),
                        ("toggles", "toggles when idle, and its slot duty takes the sampled fraction")):
        named = collections.Counter(row["enable_group"] for row in rows if row["idle_reset"].startswith(state))
        if named:
            notes.append(f"The enable of {sum(named.values())} gates {text}: "
                         + ", ".join(f"{name} ({count} gates)" for name, count in sorted(named.items())) + ".")
    changed = collections.Counter((row["enable_group"], row["idle_reset"], row["idle_armed"])
                                  for row in rows if row["idle_reset"] != row["idle_armed"])
    if changed:
        notes.append(f"The enables of {sum(changed.values())} gates differ between idle and armed: "
                     + ", ".join(f"{name} ({count} gates) from {reset} to {armed}"
                                 for (name, reset, armed), count in sorted(changed.items())) + ".")
    for port in options.free_clocks:
        if port not in netlist.inputs:
            fail(f"{options.netlist}: no input port {port}")
        registers, children, macros, buffers = trace_clock(netlist, port, f"port {port}")
        notes.append(f"The free {port} tree clocks {len(children)} gates, {len(registers)} registers and "
                     f"{len(macros)} macros through {len(buffers)} buffers of "
                     + " and ".join(f"{1e3 * sum(grade.watts(buffer) for buffer in buffers):.3f}" for grade in grades)
                     + " mW, which the tables leave out.")
    notes.append(f"Of the gates' power, {milliwatts(rows, f'gate_internal_uw_{b}')} and "
                 f"{milliwatts(rows, f'gate_internal_uw_{f}')} mW are internal, and the rest is switching power "
                 f"of the gated clock nets, which follows their duty and load and stays with a shared gate.")
    spread = max(abs(row[f"duty_workload_{b}"] - row[f"duty_workload_{f}"]) for row in rows)
    notes.append(f"The workload duty of an enable differs by at most {spread:.4f} between the grades.")
    return lines + [" ".join(notes)]


def shorten(text, length):
    return text if len(text) <= length else text[:length - 3] + "..."


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Table of every clock gate: enable, registers, duty and power.")
    commands = parser.add_subparsers(dest="command", required=True)
    probes = commands.add_parser("probes", help="write the enable probes of the idle testbench")
    probes.add_argument("--netlist", required=True)
    probes.add_argument("--include", required=True, help="SystemVerilog include with one probe a gate")
    probes.add_argument("--names", required=True, help="gate names in probe order")
    table = commands.add_parser("table", help="write the gating table")
    table.add_argument("--netlist", required=True, help="final routed netlist")
    table.add_argument("--synth", help="synthesized netlist, whose registers behind each gate must agree")
    table.add_argument("--run", required=True, help="sign-off folder of the base grade")
    table.add_argument("--run-fast", required=True, help="sign-off folder of the fast grade")
    table.add_argument("--mhz", type=float, default=1105.92)
    table.add_argument("--mhz-fast", type=float, default=1351.68)
    table.add_argument("--idle", required=True, help="enable samples of the idle testbench")
    table.add_argument("--names", required=True, help="gate names in probe order")
    table.add_argument("--slot-us", type=float, default=500.0)
    table.add_argument("--sweep-fraction", type=float, default=0.39, help="share of a slot a sweep fills at --mhz")
    table.add_argument("--high-duty", type=float, default=0.95)
    table.add_argument("--few-registers", type=int, default=16)
    table.add_argument("--valid-pattern", default="valid", help="register names that mark a stage valid")
    table.add_argument("--free-clocks", nargs="+", default=["clk", "hclk"])
    table.add_argument("--list-groups", type=int, default=30, help="groups of equal enables in the summary")
    table.add_argument("--csv", required=True, help="one row a gate")
    table.add_argument("--groups", required=True, help="one row a group of equal enables")
    table.add_argument("--rst", required=True, help="summary by unit and module, candidates and notes")
    options = parser.parse_args()

    netlist = Netlist(options.netlist)
    gates = sorted(name for name, cell in netlist.cells.items() if CLOCK_GATE.match(cell))
    if not gates:
        fail(f"{options.netlist}: no clock gates")

    if options.command == "probes":
        lines = [f"localparam int GATES = {len(gates)};", "logic [GATES-1:0] enable;"]
        lines += [f"assign enable[{index}] = dut.\\{gate} .ENA;" for index, gate in enumerate(gates)]
        pathlib.Path(options.include).write_text("\n".join(lines) + "\n")
        pathlib.Path(options.names).write_text("\n".join(gates) + "\n")
        print(f"gating probes: {len(gates)} gates")
        return

    # A sweep takes the same cycles at each grade, so it fills less of a
    # slot at the fast grade
    base = Grade(options.run, options.mhz, options.sweep_fraction)
    fast = Grade(options.run_fast, options.mhz_fast, options.sweep_fraction * options.mhz / options.mhz_fast)
    grades = [base, fast]
    idle, lengths = read_idle(options.idle, options.names, gates)

    synth_registers = None
    if options.synth:
        synth = Netlist(options.synth)
        synth_gates = sorted(name for name, cell in synth.cells.items() if CLOCK_GATE.match(cell))
        if synth_gates != gates:
            fail(f"{options.synth} holds {len(synth_gates)} clock gates and the final netlist {len(gates)}, "
                 f"not the same gates")
        synth_registers = {gate: sorted(trace_gate(synth, gate)[0]) for gate in gates}

    rows = gate_rows(netlist, gates, grades, idle, synth_registers, options.valid_pattern)
    groups = enable_groups(rows)

    # Files
    def per_grade(*names):
        return [f"{name}_{grade.label}" for name in names for grade in grades]

    columns = ["unit", "module", "gate", "kind", "cell", "clock", "enable_group", "enable_net", "enable_logic",
               "registers", "register_pattern", "gates_below", "macros_below", "buffers"]
    columns += per_grade("duty_workload") + ["idle_reset", "idle_armed"] + per_grade("duty_slot")
    columns += per_grade("gate_uw", "gate_internal_uw", "buffers_uw", "registers_uw") + ["valid_registers"]
    write_csv(options.csv, columns, rows)

    group_rows = []
    for members in groups:
        first = members[0]
        group = {"enable_group": first["enable_group"], "unit": first["unit"], "modules": modules_of(members),
                 "enable_logic": first["enable_logic"], "gates": len(members),
                 "registers": sum(row["registers"] for row in members),
                 "gates_below": sum(row["gates_below"] for row in members),
                 "macros_below": sum(row["macros_below"] for row in members),
                 "idle_reset": first["idle_reset"], "idle_armed": first["idle_armed"]}
        for key in per_grade("duty_workload", "duty_slot"):
            values = [row[key] for row in members]
            group[key] = None if None in values else max(values)
        for key in per_grade("gate_uw", "gate_internal_uw", "buffers_uw", "registers_uw"):
            group[key] = sum(row[key] for row in members)
        group_rows.append(group)
    write_csv(options.groups, list(group_rows[0]), group_rows)

    lines = summary(options, netlist, rows, groups, grades, lengths)
    pathlib.Path(options.rst).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[lines.index("1 By unit"):lines.index("2 By module")]))
    print(f"gating table: {len(rows)} gates, {sum(row['registers'] for row in rows)} registers, "
          f"{len(groups)} enable groups, written to {options.csv}, {options.groups} and {options.rst}")


if __name__ == "__main__":
    main()
