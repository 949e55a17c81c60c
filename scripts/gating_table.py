#!/usr/bin/env python3
# ==============================================================================
# gating_table.py : clock gates with their enables, registers and power
# ==============================================================================

import argparse
import collections
import csv
import gzip
import pathlib
import re
import statistics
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
SAMPLE_PHASES = ("idle", "armed", "accumulating")

# A symbol of 139 beats takes at least two cycles a beat
SYMBOL_CYCLES = 278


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
                table[fields[0]] = tuple(float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path} line {number} is not numeric")
    if not table:
        fail(f"no instances in {path}")
    return table


POWER_PARTS = {"internal": 0, "switching": 1, "leakage": 2, "total": 3}


class Grade:
    def __init__(self, run, mhz, slot=None):
        self.run = pathlib.Path(run)
        self.mhz = mhz
        self.label = f"{int(mhz)}"
        self.activity = read_activity(self.run / "activity" / "activity.tcl")
        self.power = read_instances(self.run / "power" / "instances.tsv")
        self.slot = slot.shares(mhz) if slot else None

        # A run of the other grade gives itself away by its clock rate
        clock = self.activity.get("clk")
        if clock is None:
            fail(f"{self.run}: no activity of port clk")
        measured = clock[0] / 2e6
        if abs(measured - mhz) > 1e-3 * mhz:
            fail(f"{self.run}: clk runs at {measured:.2f} MHz in the workload, not {mhz:.2f} MHz")

    def watts(self, instance, part="total"):
        if instance not in self.power:
            fail(f"{self.run}: {instance} is not in the instance table")
        return self.power[instance][POWER_PARTS[part]]

    def rate(self, pin):
        if pin not in self.activity:
            fail(f"{self.run}: no activity for {pin}")
        return self.activity[pin][0]

    def duty(self, gate):
        key = f"{gate}.ENA"
        if key not in self.activity:
            fail(f"{self.run}: no activity for the enable of {gate} ({key})")
        return self.activity[key][1]


class Slot:
    """Shares of a slot in service: sweep, accumulation and armed wait."""

    def __init__(self, slot_us, sweep_cycles, busy_sweep_cycles, reps):
        self.slot_us = slot_us
        self.sweep_cycles = sweep_cycles
        self.busy_sweep_cycles = busy_sweep_cycles
        self.reps = reps
        self.accumulating_cycles = SYMBOL_CYCLES * reps

    def shares(self, mhz):
        cycles = self.slot_us * mhz
        sweep = self.sweep_cycles / cycles
        accumulating = self.accumulating_cycles / cycles
        if sweep + accumulating >= 1:
            fail(f"a sweep of {self.sweep_cycles} cycles and an accumulation of {self.accumulating_cycles} cycles "
                 f"do not fit in a {self.slot_us:g} us slot at {mhz:g} MHz")
        return {"cycles": cycles, "sweep": sweep, "accumulating": accumulating,
                "armed": 1 - sweep - accumulating, "busy_sweep": self.busy_sweep_cycles / cycles}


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
# Clock tree
# ------------------------------------------------------------------------------

class Element:
    """A clock gate or clock buffer with the net it drives."""

    def __init__(self, netlist, name, source):
        self.name = name
        self.cell = netlist.cells[name]
        self.gate = CLOCK_GATE.match(self.cell) is not None
        self.input_pin, self.output_pin = ("CLK", "GCLK") if self.gate else ("A", "Y")
        self.source = source
        self.net = netlist.net(name, self.output_pin)
        self.loads = netlist.loads.get(self.net, [])
        self.registers = []
        self.macros = []
        self.children = []
        self.original = name
        self.unit = None


class ClockTree:
    """Every gate, buffer, register and macro reached from the free clock ports."""

    def __init__(self, netlist, ports, original=None):
        self.netlist = netlist
        self.ports = ports
        self.elements = {}
        self.register_source = {}
        self.port_loads = {}
        for port in ports:
            if port not in netlist.inputs:
                fail(f"{netlist.path}: no input port {port}")
            self.port_loads[port] = netlist.loads.get(port, [])
            self.walk(port, port)

        for element in self.elements.values():
            if element.gate:
                element.original = original(element.name) if original else element.name
                element.unit = unit_of(element.original)
        below = {}
        for element in self.elements.values():
            if not element.gate:
                element.unit = self.buffer_unit(element, below)

    def walk(self, net, source):
        pending = [(net, source)]
        while pending:
            net, source = pending.pop()
            for instance, pin in self.netlist.loads.get(net, []):
                cell = self.netlist.cells[instance]
                if REGISTER.match(cell) and pin == "CLK":
                    self.register_source[instance] = source
                    if source in self.elements:
                        self.elements[source].registers.append(instance)
                elif MACRO.match(cell) and pin in MACRO_CLOCK_PINS:
                    if source in self.elements:
                        self.elements[source].macros.append(instance)
                elif (CLOCK_GATE.match(cell) and pin == "CLK") or (REPEATER.match(cell) and pin == "A"):
                    if instance in self.elements:
                        fail(f"{self.netlist.path}: {instance} is reached twice from the clock ports")
                    element = Element(self.netlist, instance, source)
                    self.elements[instance] = element
                    if source in self.elements:
                        self.elements[source].children.append(instance)
                    pending.append((element.net, instance))
                else:
                    fail(f"{self.netlist.path}: clock {net} reaches pin {pin} of {instance} ({cell}), "
                         f"which cannot be traced")

    def gate_above(self, element):
        source = element.source
        while source in self.elements:
            if self.elements[source].gate:
                return self.elements[source]
            source = self.elements[source].source
        return None

    def buffer_unit(self, element, below):
        gate = self.gate_above(element)
        if gate is not None:
            return gate.unit
        units = self.units_below(element, below)
        return units.pop() if len(units) == 1 else "top"

    def units_below(self, element, below):
        if element.name in below:
            return set(below[element.name])
        units = {unit_of(instance) for instance in element.registers + element.macros}
        for child in element.children:
            child_element = self.elements[child]
            units |= {child_element.unit} if child_element.gate else self.units_below(child_element, below)
        below[element.name] = frozenset(units)
        return set(units)

    def gates(self):
        return [element for element in self.elements.values() if element.gate]

    def by_original(self):
        copies = collections.defaultdict(list)
        for element in self.gates():
            copies[element.original].append(element)
        return copies


def clone_lookup(synth_gates):
    """Synthesized gate of a routed gate name, or None."""
    mangled = collections.defaultdict(list)
    for name in synth_gates:
        mangled[re.sub(r"\W", "_", name)].append(name)

    def lookup(name):
        if name in synth_gates:
            return name
        found = re.fullmatch(r"clone_\d+_(.+)", name)
        if not found or len(mangled.get(found.group(1), [])) != 1:
            return None
        return mangled[found.group(1)][0]

    return lookup


def clone_originals(synth_gates):
    """Map of routed gate names to the synthesized gates they copy."""
    lookup = clone_lookup(synth_gates)

    def original(name):
        found = lookup(name)
        if found is None:
            fail(f"routed gate {name} is no synthesized gate and no copy of exactly one")
        return found

    return original


def gate_copies(netlist, gates, synth_path, synth_gates):
    """Copies that the tree builder added to each synthesized gate. The gate
    itself must remain, since its enable gives the duty, and every copy must
    take that enable through buffers or inverters alone."""
    lookup = clone_lookup(set(synth_gates))
    copies = {gate: [] for gate in synth_gates}
    strangers = []
    for gate in gates:
        original = lookup(gate)
        if original is None:
            strangers.append(gate)
        elif original != gate:
            copies[original].append(gate)
    if strangers:
        fail(f"{synth_path} holds {len(synth_gates)} clock gates and the final netlist {len(gates)}, of which "
             f"{strangers[0]} is no synthesized gate and no copy of exactly one ({len(strangers)} in all)")
    missing = sorted(set(synth_gates) - set(gates))
    if missing:
        fail(f"{netlist.path} lacks {len(missing)} of the {len(synth_gates)} synthesized gates, first {missing[0]}")

    for gate, names in copies.items():
        enable = netlist.through_repeaters(netlist.net(gate, "ENA"))
        for name in names:
            if netlist.through_repeaters(netlist.net(name, "ENA")) != enable:
                fail(f"copy {name} is not enabled by the enable of gate {gate}")
    return copies


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

LIBRARY_NAME = re.compile(r'"([^"\s]+\.lib(?:\.gz)?)"')
CLOCK_LIBRARY = re.compile(r"SEQ|INVBUF|macro")
LOAD_UNIT = {"ff": 1.0, "pf": 1e3}


def run_libraries(run):
    """Liberty files that the power run read, from its own script."""
    text = existing(pathlib.Path(run) / "power" / "power.tcl").read_text()
    libraries = [name for name in LIBRARY_NAME.findall(text) if CLOCK_LIBRARY.search(pathlib.Path(name).name)]
    if not libraries:
        fail(f"{run}/power/power.tcl names no register, clock-gate, buffer or macro library")
    return libraries


def read_pin_caps(libraries, cells):
    """Input pin capacitance in fF of the given cells, and the nominal voltage."""
    caps = {}
    voltages = set()
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        unit = None
        cell = pin = None
        with opener(existing(library), "rt") as handle:
            for line in handle:
                found = re.match(r"\s*capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", line)
                if found:
                    if found.group(2).lower() not in LOAD_UNIT:
                        fail(f"{library}: load unit {found.group(2)} not known")
                    unit = float(found.group(1)) * LOAD_UNIT[found.group(2).lower()]
                    continue
                found = re.match(r"\s*nom_voltage\s*:\s*([\d.]+)", line)
                if found:
                    voltages.add(float(found.group(1)))
                    continue
                found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    cell = found.group(1) if found.group(1) in cells else None
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*capacitance\s*:\s*([\d.eE+-]+)\s*;", line)
                if found and pin and (cell, pin) not in caps:
                    if unit is None:
                        fail(f"{library}: capacitance of {cell} before the load unit")
                    caps[(cell, pin)] = float(found.group(1)) * unit
    if len(voltages) != 1:
        fail(f"the libraries give {len(voltages)} nominal voltages, one is expected")
    return caps, voltages.pop()


def tree_pin_caps(run, trees):
    cells = {tree.netlist.cells[instance] for tree in trees
             for loads in [*(element.loads for element in tree.elements.values()), *tree.port_loads.values()]
             for instance, _ in loads}
    caps, voltage = read_pin_caps(run_libraries(run), cells)
    for tree in trees:
        for element in tree.elements.values():
            for instance, pin in element.loads:
                if (tree.netlist.cells[instance], pin) not in caps:
                    fail(f"no capacitance of pin {pin} of {tree.netlist.cells[instance]} in the libraries")
    return caps, voltage


# ------------------------------------------------------------------------------
# Clock power model
# ------------------------------------------------------------------------------

def fit_two(points):
    """Least squares of y = a x1 + b x2, or None where the points fix no pair."""
    xx = sum(x1 * x1 for x1, _, _ in points)
    xy = sum(x1 * x2 for x1, x2, _ in points)
    yy = sum(x2 * x2 for _, x2, _ in points)
    xz = sum(x1 * z for x1, _, z in points)
    yz = sum(x2 * z for _, x2, z in points)
    determinant = xx * yy - xy * xy
    if len(points) < 3 or determinant <= 1e-6 * xx * yy:
        return None
    return (xz * yy - yz * xy) / determinant, (yz * xx - xz * xy) / determinant


def cell_key(cell):
    """Family, threshold flavour, DC variant and drive of a kit cell."""
    found = re.fullmatch(r"([A-Z]+)x(\d+)(?:p(\d+))?(f?)(DC)?_ASAP7_75t_(\w+)", cell)
    if not found:
        return None
    drive = int(found.group(2)) + (int(found.group(3)) / 100 if found.group(3) else 0)
    return found.group(1), found.group(6), bool(found.group(5)), drive


def nearest_cell(cell, known):
    """The fitted cell closest to one that the base build does not hold."""
    key = cell_key(cell)
    if key is None:
        return None
    family, flavour, dc, drive = key
    candidates = [(other, cell_key(other)) for other in known if cell_key(other)]
    for rule in (lambda k: k[:3] == (family, flavour, dc), lambda k: k[:2] == (family, flavour),
                 lambda k: k[0] == family):
        matching = [(abs(other_key[3] - drive), other) for other, other_key in candidates if rule(other_key)]
        if matching:
            return min(matching)[1]
    return None


class PowerModel:
    """Energies of clock gates, clock buffers, clock nets and register clock
    pins, fitted to one sign-off run of a build."""

    def __init__(self, tree, grade, caps, voltage):
        self.caps = caps
        self.half_square = 0.5 * voltage ** 2
        self.clock_rate = grade.rate("clk")
        self.borrowed = {}

        gate_points = collections.defaultdict(list)
        buffer_points = collections.defaultdict(list)
        leakage_points = collections.defaultdict(list)
        wire_points = []
        for element in tree.elements.values():
            internal = grade.watts(element.name, "internal")
            switching = grade.watts(element.name, "switching")
            rate_in = grade.rate(f"{element.name}.{element.input_pin}")
            rate_out = grade.rate(f"{element.name}.{element.output_pin}")
            leakage_points[element.cell].append(grade.watts(element.name, "leakage"))
            if element.gate:
                gate_points[element.cell].append((rate_in, rate_out, internal))
            elif rate_in > 0:
                buffer_points[element.cell].append(internal / rate_in)
            if rate_out > 0.01 * self.clock_rate and element.loads:
                wire = 1e15 * switching / (rate_out * self.half_square) - self.pin_caps(tree.netlist, element)
                wire_points.append((1.0, len(element.loads), wire))

        fitted = fit_two(wire_points)
        if fitted is None:
            fail(f"{grade.run}: the clock nets fix no wire capacitance")
        self.wire = fitted

        self.gate_energy = {}
        for cell, points in gate_points.items():
            fitted = fit_two(points)
            if fitted is not None and min(fitted) >= 0:
                self.gate_energy[cell] = fitted
        if not self.gate_energy:
            fail(f"{grade.run}: no clock-gate cell has enough gates to fit its energy")
        self.buffer_energy = {cell: statistics.median(values) for cell, values in buffer_points.items()}
        self.leakage_of = {cell: statistics.median(values) for cell, values in leakage_points.items()}
        self.register_edge = register_edge_energy(tree, grade)

    def pin_caps(self, netlist, element):
        return sum(self.caps[(netlist.cells[instance], pin)] for instance, pin in element.loads)

    def net_energy(self, netlist, element):
        """Energy of one transition of the net that an element drives."""
        wire = self.wire[0] + self.wire[1] * len(element.loads)
        return 1e-15 * self.half_square * (self.pin_caps(netlist, element) + wire)

    def lookup(self, table, cell, what):
        if cell in table:
            return table[cell]
        other = nearest_cell(cell, table)
        if other is None:
            fail(f"no {what} of cell {cell} and no cell of its kind in the base build")
        self.borrowed[(cell, what)] = other
        return table[other]

    def element(self, netlist, element, rate_in, rate_out):
        """Internal, switching and leakage power of a gate or buffer."""
        if element.gate:
            energy_in, energy_out = self.lookup(self.gate_energy, element.cell, "gate energy")
            internal = energy_in * rate_in + energy_out * rate_out
        else:
            internal = self.lookup(self.buffer_energy, element.cell, "buffer energy") * rate_in
        switching = self.net_energy(netlist, element) * rate_out
        return internal, switching, self.lookup(self.leakage_of, element.cell, "leakage")

    def register(self, cell, rate):
        return self.lookup(self.register_edge, cell, "clock-pin energy") * rate


def register_edge_energy(tree, grade):
    """Internal energy of one clock transition at a register's clock pin,
    taken from registers of the cell whose other pins never move, or else
    from the quietest register of the cell."""
    static = collections.defaultdict(list)
    ratios = collections.defaultdict(list)
    netlist = tree.netlist
    for register in tree.register_source:
        clock = grade.rate(f"{register}.CLK")
        if clock <= 0:
            continue
        cell = netlist.cells[register]
        internal = grade.watts(register, "internal")
        ratios[cell].append(internal / clock)
        if all(grade.activity.get(f"{register}.{pin}", (0.0,))[0] == 0 for pin in netlist.pins[register]
               if pin != "CLK"):
            static[cell].append(internal / clock)
    if not ratios:
        fail(f"{grade.run}: no clocked register")
    return {cell: statistics.median(static[cell]) if static[cell] else min(values)
            for cell, values in ratios.items()}


def measured_rates(tree, grade):
    rates = {}
    for element in tree.elements.values():
        rates[element.name] = (grade.rate(f"{element.name}.{element.input_pin}"),
                               grade.rate(f"{element.name}.{element.output_pin}"))
    return rates


def register_rates(tree, grade):
    return {register: grade.rate(f"{register}.CLK") for register in tree.register_source}


def reach(tree, element):
    """Registers, macros and gates that a gate or buffer clocks through buffers."""
    registers, macros, gates = [], [], []
    pending = [element]
    while pending:
        current = pending.pop()
        registers += current.registers
        macros += current.macros
        for child in current.children:
            child_element = tree.elements[child]
            (gates.append if child_element.gate else pending.append)(child_element)
    return registers, macros, gates


def enable_duty(tree, element, base_names, grade):
    """Share of cycles in which a gate's enable is high, where the enable is
    a register of the base build behind buffers and inverters."""
    netlist = tree.netlist
    net, inverted = netlist.through_repeaters(netlist.net(element.name, "ENA"))
    if net not in netlist.drivers:
        return None
    instance, pin = netlist.drivers[net]
    if not REGISTER.match(netlist.cells[instance]) or register_name(instance) not in base_names:
        return None
    base = base_names[register_name(instance)]
    if f"{base}.Q" in grade.activity:
        high = grade.activity[f"{base}.Q"][1]
    elif f"{base}.QN" in grade.activity:
        high = 1 - grade.activity[f"{base}.QN"][1]
    else:
        fail(f"{grade.run}: no activity for the output of register {base}")
    return high if (pin == "QN") == inverted else 1 - high


def estimated_rates(tree, base_tree, grade):
    """Clock rates of a new build's gates and buffers from the base build's
    activity. A gate whose enable is a register of the base build runs at
    that register's duty. Any other gate runs as often as the most often
    clocked of its registers did in the base build, which is a lower bound
    where its enable covers registers of several base enables."""
    base_netlist = base_tree.netlist
    base_names = {register_name(name): name for name, cell in base_netlist.cells.items() if REGISTER.match(cell)}
    base_registers = {register_name(register): grade.rate(f"{register}.CLK") for register in base_tree.register_source}
    base_gates = {element.original: grade.rate(f"{element.name}.GCLK") for element in base_tree.gates()}
    copies = tree.by_original()
    reached = {}
    for original, elements in copies.items():
        registers, macros, gates = set(), set(), set()
        for element in elements:
            found = reach(tree, element)
            registers |= {register_name(register) for register in found[0]}
            macros |= set(found[1])
            gates |= {gate.original for gate in found[2]}
        reached[original] = (registers, macros, gates)

    # Each gate's figure is a duty of its input clock or a rate
    sources = {}

    def gate_figure(original, depth=0):
        if original in sources:
            return sources[original]
        if depth > len(copies):
            fail(f"gate {original} is reached from itself")
        registers, macros, gates = reached[original]
        duty = enable_duty(tree, copies[original][0], base_names, grade)
        matched = [base_registers[register] for register in registers if register in base_registers]
        if duty is not None:
            sources[original] = ("duty", duty, "enable register")
        elif matched:
            sources[original] = ("rate", max(matched), "registers")
        elif original in base_gates:
            sources[original] = ("rate", base_gates[original], "gate of the same name")
        elif gates:
            below = [gate_figure(gate, depth + 1) for gate in gates]
            if any(kind == "duty" for kind, _, _ in below):
                fail(f"gate {original} takes its rate from the gates below it, and they give duties")
            sources[original] = ("rate", max(value for _, value, _ in below), "gates below")
        else:
            fail(f"gate {original} clocks no register, macro or gate of the base build and its enable is no "
                 f"register of it, so its rate is unknown")
        return sources[original]

    rates = {}
    pending = [(port, grade.rate(port)) for port in tree.ports]
    while pending:
        source, rate = pending.pop()
        loads = tree.port_loads[source] if source in tree.ports else \
            [(child, "") for child in tree.elements[source].children]
        for instance, _ in loads:
            if instance not in tree.elements:
                continue
            element = tree.elements[instance]
            output = rate
            if element.gate:
                kind, value, _ = gate_figure(element.original)
                output = rate * value if kind == "duty" else min(rate, value)
            rates[instance] = (rate, output)
            pending.append((instance, output))
    if len(rates) != len(tree.elements):
        fail(f"{tree.netlist.path}: {len(tree.elements) - len(rates)} clock elements get no rate")
    registers = {register: rates[source][1] if source in rates else grade.rate(source)
                 for register, source in tree.register_source.items()}
    how = collections.Counter(value[2] for value in sources.values())
    return rates, registers, how


def gate_status(tree, other_originals, base):
    """Removed or kept for a base build's gates; kept or added for a new
    build's gates and their copies."""
    status = {}
    for original, elements in tree.by_original().items():
        if original not in other_originals:
            for element in elements:
                status[element.name] = "removed" if base else "added"
            continue
        elements = sorted(elements, key=lambda element: (element.name != original, element.name))
        status[elements[0].name] = "kept"
        for element in elements[1:]:
            status[element.name] = "added"
    return status


EXPECT_PARTS = ["removed", "kept", "added", "buffers", "nets", "registers"]


def clock_parts(model, tree, rates, register_rate, status):
    """Modelled clock power by unit, in W, and the gate and buffer counts."""
    parts = collections.defaultdict(lambda: collections.defaultdict(float))
    for element in tree.elements.values():
        rate_in, rate_out = rates[element.name]
        internal, switching, leakage = model.element(tree.netlist, element, rate_in, rate_out)
        unit = parts[element.unit]
        kind = status[element.name] if element.gate else "buffers"
        unit[kind] += internal + leakage
        unit["nets"] += switching
        unit["gates" if element.gate else "buffer_count"] += 1
        if element.gate and status[element.name] != "kept":
            unit[f"{status[element.name]}_count"] += 1
    for register in tree.register_source:
        parts[unit_of(register)]["registers"] += model.register(tree.netlist.cells[register], register_rate[register])
    return parts


def measured_clock(tree, grade, model):
    """Measured clock power by unit: gates, buffers and register clock pins."""
    parts = collections.defaultdict(lambda: collections.defaultdict(float))
    for element in tree.elements.values():
        parts[element.unit]["gates" if element.gate else "buffers"] += grade.watts(element.name)
    for register in tree.register_source:
        clock = model.register(tree.netlist.cells[register], grade.rate(f"{register}.CLK"))
        parts[unit_of(register)]["registers"] += min(clock, grade.watts(register, "internal"))
    return parts


class GateCost:
    """A register's clock power at full duty and a gate's own power, from the
    medians of one build's registers and gates behind gates."""

    def __init__(self, tree, model, grade, gates):
        netlist = tree.netlist
        rate = model.clock_rate
        wire = model.wire[1]
        registers = [register for gate in gates for register in tree.elements[gate].registers]
        if not registers:
            fail("no register behind the table's gates")
        self.register_uw = 1e6 * rate * statistics.median(
            model.register_edge.get(netlist.cells[register], 0.0)
            + 1e-15 * model.half_square * (model.caps[(netlist.cells[register], "CLK")] + wire)
            for register in registers)
        self.internal = [model.lookup(model.gate_energy, netlist.cells[gate], "gate energy") for gate in gates]
        self.pin_uw = 1e6 * rate * statistics.median(
            1e-15 * model.half_square * (model.caps[(netlist.cells[gate], "CLK")] + wire) for gate in gates)
        self.leakage_uw = 1e6 * statistics.median(model.lookup(model.leakage_of, netlist.cells[gate], "leakage")
                                                  for gate in gates)
        self.rate = rate
        self.grade = grade

    def internal_uw(self, duty, pick=statistics.median):
        return 1e6 * self.rate * pick(energy_in + energy_out * duty for energy_in, energy_out in self.internal)

    def gate_uw(self, duty):
        return self.internal_uw(duty) + self.pin_uw + self.leakage_uw

    def break_even(self, duty):
        """Registers at which a gate of this duty saves its own cost."""
        if duty >= 1:
            return float("inf")
        return self.gate_uw(duty) / (self.register_uw * (1 - duty))


# ------------------------------------------------------------------------------
# Rows and groups
# ------------------------------------------------------------------------------

def gate_rows(netlist, copies, grades, idle, synth_registers, valid_pattern, original):
    rows = []
    for gate, names in copies.items():
        registers, children, macros, buffers = [], set(), [], []
        for name in [gate] + names:
            traced = trace_gate(netlist, name)
            registers += traced[0]
            children |= {original(child) for child in traced[1]}
            macros += traced[2]
            buffers += traced[3]
        if sorted(registers) != synth_registers[gate]:
            fail(f"registers behind gate {gate} and its {len(names)} copies differ from those behind it in the "
                 f"synthesized netlist ({len(registers)} against {len(synth_registers[gate])})")
        sources = set()
        enable_net = netlist.net(gate, "ENA")
        logic = netlist.describe(enable_net, 2, sources).replace("~~", "")
        valids = sorted(register_name(source) for source in sources
                        if re.search(valid_pattern, register_name(source).rsplit(".", 1)[-1]))
        module = module_of(gate)
        row = {
            "unit": unit_of(gate), "module": module, "gate": gate, "kind": kind_of(gate),
            "cell": netlist.cells[gate], "copies": len(names), "clock": clock_source(netlist, gate),
            "enable_net": enable_net, "enable_logic": logic, "registers": len(registers),
            "register_pattern": register_pattern(registers, module), "gates_below": len(children),
            "macros_below": len(macros), "buffers": len(buffers), "valid_registers": " ".join(valids),
            "idle": idle[gate]["idle"][0], "armed": idle[gate]["armed"][0],
            "accumulating": idle[gate]["accumulating"][0],
        }
        armed = idle[gate]["armed"][1]
        accumulating = idle[gate]["accumulating"][1]
        for grade in grades:
            workload = grade.duty(gate)
            slot = None
            if armed is not None and accumulating is not None:
                shares = grade.slot
                slot = shares["sweep"] * workload + shares["accumulating"] * accumulating + shares["armed"] * armed
            row[f"duty_workload_{grade.label}"] = workload
            row[f"duty_slot_{grade.label}"] = slot
            row[f"gate_uw_{grade.label}"] = 1e6 * sum(grade.watts(name) for name in [gate] + names)
            row[f"gate_internal_uw_{grade.label}"] = 1e6 * sum(grade.watts(name, "internal")
                                                               for name in [gate] + names)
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


def summary(options, netlist, rows, groups, grades, lengths, costs):
    base, fast = grades
    b, f = base.label, fast.label
    lines = ["Gating table", "============", ""]
    lines += [f"The table covers the {len(rows)} clock gates of {options.synth} as routed in {options.netlist}, "
              f"where the tree builder added {sum(row['copies'] for row in rows)} copies of them, on the workload "
              f"of the sign-off runs in {base.run} ({base.mhz:g} MHz) and {fast.run} ({fast.mhz:g} MHz). Power is "
              f"in mW at TT over the whole workload. Gate power is that of the gate cell and its copies, buffer "
              f"power that of the clock tree buffers between them and their loads, and register power that of "
              f"the registers that they clock directly. A copy takes the gate's enable through buffers, so duty "
              f"and idle values are those of the gate's own enable.", ""]
    slot = grades[0].slot
    fast_slot = grades[1].slot
    lines += [f"Slot duty is an enable's duty over a {options.slot_us:g} us slot in service, with one occasion a "
              f"slot. A blind sweep of 138 roots takes {options.sweep_cycles:,} cycles (specification, section "
              f"4), {slot['sweep']:.3f} of the slot's {round(slot['cycles']):,} cycles at {base.mhz:g} MHz and "
              f"{fast_slot['sweep']:.3f} of its {round(fast_slot['cycles']):,} cycles at {fast.mhz:g} MHz, and it "
              f"takes the workload's duty. The next occasion, held upstream during the sweep, then arrives at the "
              f"stream's full rate of one beat every second cycle, so its {options.reps} repetitions are "
              f"accumulated in {options.reps * SYMBOL_CYCLES:,} cycles ({slot['accumulating']:.4f} and "
              f"{fast_slot['accumulating']:.4f} of the slot) at the accumulating duty. Because software writes the "
              f"next START as soon as BUSY reads 0 (interface specification, section 8), the block is armed and "
              f"waits for the occasion's marked beat for the rest of the slot ({slot['armed']:.3f} and "
              f"{fast_slot['armed']:.3f}), at the armed duty, and the few hclk cycles between DONE and that START "
              f"are left out. A sweep with a detection in every zone takes {options.busy_sweep_cycles:,} cycles, "
              f"{slot['busy_sweep']:.3f} and {fast_slot['busy_sweep']:.3f} of the slot, and moves a slot duty by "
              f"at most {slot['busy_sweep'] - slot['sweep']:.3f} towards the workload duty.", ""]
    lines += [f"The idle, armed and accumulating values were sampled at every falling clk edge of a simulation of "
              f"this netlist from X: over {lengths['idle']} cycles after both resets end, with no START and "
              f"res_tready high (idle), then over {lengths['armed']} cycles after a START for {options.reps} "
              f"repetitions with no spectrum beat (armed), and then over the {lengths['accumulating']} cycles in "
              f"which that occasion was offered back to back (accumulating).", ""]

    # By unit and module
    def totals(members):
        return [len(members), sum(row["copies"] for row in members), sum(row["registers"] for row in members),
                sum(row["buffers"] for row in members),
                span(row[f"duty_workload_{b}"] for row in members), span(row[f"duty_slot_{b}"] for row in members),
                span(row[f"duty_slot_{f}"] for row in members)] + \
               [milliwatts(members, key) for key in (f"gate_uw_{b}", f"gate_uw_{f}", f"buffers_uw_{b}",
                                                     f"buffers_uw_{f}", f"registers_uw_{b}", f"registers_uw_{f}")]

    header = ["Gates", "Copies", "Regs", "Bufs", f"Workload {b}", f"Slot {b}", f"Slot {f}", f"Gate {b}", f"Gate {f}",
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

    # Break-even
    base_cost, fast_cost = costs
    lines += section(5, "Break-even")
    lines += [f"A gate below the unit gate saves its registers' clock power in the cycles in which it is shut, "
              f"N P_register (1 - d) for N registers at slot duty d, and costs its own internal power at duty d, "
              f"the switching of its clock pin and wire on the net above and its leakage, P_gate(d). The figures "
              f"are the medians over the gates and registers of this table, from the runs' own instance powers. A "
              f"register clocked in every cycle takes {base_cost.register_uw:.2f} uW at {base.mhz:g} MHz and "
              f"{fast_cost.register_uw:.2f} uW at {fast.mhz:g} MHz, its clock-pin energy with its pin and wire on "
              f"the gated net. A gate takes {base_cost.internal_uw(0):.2f} to {base_cost.internal_uw(1):.2f} uW of "
              f"internal power from duty 0 to 1 at {base.mhz:g} MHz (over its cells, "
              f"{base_cost.internal_uw(0, min):.2f} to {base_cost.internal_uw(1, max):.2f} uW), "
              f"{base_cost.pin_uw:.2f} uW at its clock pin and {base_cost.leakage_uw:.3f} uW of leakage, and "
              f"{fast_cost.internal_uw(0):.2f} to {fast_cost.internal_uw(1):.2f}, {fast_cost.pin_uw:.2f} and "
              f"{fast_cost.leakage_uw:.3f} uW at {fast.mhz:g} MHz. A gate therefore repays itself when "
              f"N (1 - d) is at least P_gate(d) / P_register. The following table gives that register count by "
              f"slot duty.", ""]
    duties = [0.0, 0.25, 0.5, 0.75, 0.9, 0.95, 0.98]
    lines += rst_table(["Slot duty", f"Registers {b}", f"Registers {f}"],
                       [[f"{duty:.2f}", f"{base_cost.break_even(duty):.1f}", f"{fast_cost.break_even(duty):.1f}"]
                        for duty in duties])

    # Groups below break-even
    def group_duty(members, label):
        values = [row[f"duty_slot_{label}"] for row in members]
        if None in values:
            return max(row[f"duty_workload_{label}"] for row in members), True
        return max(values), False

    below = []
    for members in groups:
        if any(row["gates_below"] or row["macros_below"] for row in members):
            continue
        registers = sum(row["registers"] for row in members)
        figures = []
        for cost, label in ((base_cost, b), (fast_cost, f)):
            duty, workload = group_duty(members, label)
            figures.append((duty, workload, cost.break_even(duty)))
        if any(registers < needed for _, _, needed in figures):
            below.append((members, registers, figures))
    lines += section(6, "Groups below break-even")
    lines += [f"The following table gives the {len(below)} groups that clock no gate or macro and hold fewer "
              f"registers than the break-even count at their slot duty at either grade, so that a gate of their "
              f"own below the unit gate costs more than it saves. A duty marked w is the workload duty of a group "
              f"whose idle value is unknown.", ""]
    lines += rst_table(["Group", "Unit", "Modules", "Gates", "Copies", "Regs", f"Slot {b}", f"Slot {f}",
                        f"Break-even {b}", f"Break-even {f}", f"Gate {b}"],
                       [[members[0]["enable_group"], members[0]["unit"], modules_of(members), len(members),
                         sum(row["copies"] for row in members), registers]
                        + [f"{duty:.3f}" + (" w" if workload else "") for duty, workload, _ in figures]
                        + [f"{needed:.1f}" if needed < float("inf") else "never" for _, _, needed in figures] + [milliwatts(members, f"gate_uw_{b}")]
                        for members, registers, figures in below])

    # Notes
    lines += section(7, "Notes")
    values = collections.Counter(row["idle"] for row in rows)
    notes = ["Idle values: " + ", ".join(f"{count} gates at {value}" for value, count in sorted(values.items())) + "."]
    for state, text in (("unknown", "is unknown when idle"),
                        ("toggles", "toggles when idle")):
        named = collections.Counter(row["enable_group"] for row in rows if row["idle"].startswith(state))
        if named:
            notes.append(f"The enable of {sum(named.values())} gates {text}: "
                         + ", ".join(f"{name} ({count} gates)" for name, count in sorted(named.items())) + ".")
    for phase, following in (("idle", "armed"), ("armed", "accumulating")):
        changed = collections.Counter((row["enable_group"], row[phase], row[following])
                                      for row in rows if row[phase] != row[following])
        if changed:
            notes.append(f"The enables of {sum(changed.values())} gates differ between {phase} and {following}: "
                         + ", ".join(f"{name} ({count} gates) from {before} to {after}"
                                     for (name, before, after), count in sorted(changed.items())) + ".")
    unknown = sum(1 for row in rows if row[f"duty_slot_{b}"] is None)
    if unknown:
        notes.append(f"The slot duty of {unknown} gates is unknown, because their armed or accumulating value is.")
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
# Expected and measured change
# ------------------------------------------------------------------------------

UNIT_ORDER = [unit for _, unit in UNITS] + ["top"]


def new_build(options, ports):
    synth = Netlist(options.new_synth)
    synth_gates = {name for name, cell in synth.cells.items() if CLOCK_GATE.match(cell)}
    if not synth_gates:
        fail(f"{options.new_synth}: no clock gates")
    tree = ClockTree(Netlist(options.new_netlist), ports, clone_originals(synth_gates))

    # Every synthesized gate must stand in the routed netlist, itself or in
    # copies, with the same registers behind them together
    copies = tree.by_original()
    missing = sorted(synth_gates - set(copies))
    if missing:
        fail(f"{options.new_netlist} holds no copy of {len(missing)} synthesized gates, first {missing[0]}")
    for gate in sorted(synth_gates):
        registers = sorted(trace_gate(synth, gate)[0])
        routed = sorted(register for element in copies[gate] for register in reach(tree, element)[0])
        if registers != routed:
            fail(f"registers behind gate {gate} differ between the synthesized netlist and its routed copies "
                 f"({len(registers)} against {len(routed)})")
    return tree


def base_build(options, ports):
    tree = ClockTree(Netlist(options.netlist), ports)
    copies = [element.name for element in tree.gates() if element.name.startswith("clone_")]
    if copies:
        fail(f"{options.netlist}: the base build holds copied gates ({copies[0]}), which the table cannot name")
    return tree


def unit_rows(values, total_keys):
    rows = {unit: values[unit] for unit in UNIT_ORDER if unit in values}
    total = collections.defaultdict(float)
    for parts in rows.values():
        for key in total_keys:
            total[key] += parts.get(key, 0.0)
    rows["total"] = total
    return rows


def expect(options):
    ports = options.free_clocks
    base_tree = base_build(options, ports)
    new_tree = new_build(options, ports)
    base_originals = {element.original for element in base_tree.gates()}
    new_originals = {element.original for element in new_tree.gates()}
    base_status = gate_status(base_tree, new_originals, True)
    new_status = gate_status(new_tree, base_originals, False)
    caps, voltage = tree_pin_caps(options.run, [base_tree, new_tree])

    rows = []
    notes = []
    for run, mhz in ((options.run, options.mhz), (options.run_fast, options.mhz_fast)):
        grade = Grade(run, mhz)
        model = PowerModel(base_tree, grade, caps, voltage)
        base = clock_parts(model, base_tree, measured_rates(base_tree, grade), register_rates(base_tree, grade),
                           base_status)
        rates, register_rate, how = estimated_rates(new_tree, base_tree, grade)
        new = clock_parts(model, new_tree, rates, register_rate, new_status)
        measured = measured_clock(base_tree, grade, model)

        keys = ["removed", "kept", "added", "buffers", "nets", "registers", "gates", "buffer_count",
                "added_count", "removed_count"]
        base_rows = unit_rows(base, keys)
        new_rows = unit_rows(new, keys)
        measured_rows = unit_rows(measured, ["gates", "buffers", "registers"])
        for unit in UNIT_ORDER + ["total"]:
            if unit not in base_rows and unit not in new_rows:
                continue
            old = base_rows.get(unit, {})
            fresh = new_rows.get(unit, {})
            row = {"grade": grade.label, "unit": unit,
                   "gates_base": int(old.get("gates", 0)), "gates_new": int(fresh.get("gates", 0)),
                   "gates_removed": int(old.get("removed_count", 0)), "gates_added": int(fresh.get("added_count", 0)),
                   "buffers_base": int(old.get("buffer_count", 0)), "buffers_new": int(fresh.get("buffer_count", 0))}
            row["removed_mw"] = 1e3 * old.get("removed", 0.0)
            row["added_mw"] = 1e3 * fresh.get("added", 0.0)
            row["kept_change_mw"] = 1e3 * (fresh.get("kept", 0.0) - old.get("kept", 0.0))
            row["buffers_change_mw"] = 1e3 * (fresh.get("buffers", 0.0) - old.get("buffers", 0.0))
            row["nets_change_mw"] = 1e3 * (fresh.get("nets", 0.0) - old.get("nets", 0.0))
            row["registers_change_mw"] = 1e3 * (fresh.get("registers", 0.0) - old.get("registers", 0.0))
            row["expected_saving_mw"] = row["removed_mw"] - row["added_mw"] - row["kept_change_mw"] - \
                row["buffers_change_mw"] - row["nets_change_mw"] - row["registers_change_mw"]
            row["base_model_mw"] = 1e3 * sum(old.get(key, 0.0) for key in EXPECT_PARTS)
            row["base_measured_mw"] = 1e3 * sum(measured_rows.get(unit, {}).values())
            rows.append(row)
        notes.append((grade, model, how))

    write_csv(options.csv, list(rows[0]), rows)
    lines = expect_summary(options, base_tree, new_tree, rows, notes)
    pathlib.Path(options.rst).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def expect_summary(options, base_tree, new_tree, rows, notes):
    lines = ["Expected saving of clock-gate sharing", "=====================================", ""]
    lines += [f"The expectation compares the clock network of {options.netlist} (base build, "
              f"{len(base_tree.gates())} gates) with that of {options.new_netlist} ({len(new_tree.gates())} gates, "
              f"copies of the {len(new_tree.by_original())} gates of {options.new_synth}). Every figure comes from "
              f"the base build's sign-off runs in {options.run} and {options.run_fast} and from the new build's "
              f"netlists, before the new build's power run. Power is in mW at TT over the whole workload, and a "
              f"positive saving is power that leaves.", ""]
    number = 0
    for grade, _, _ in notes:
        number += 1
        lines += section(number, f"{grade.mhz:g} MHz")
        lines += [f"The following table gives the expected saving of each unit at {grade.mhz:g} MHz.", ""]
        lines += rst_table(["Unit", "Gates", "Copies", "Buffers", "Removed", "Added", "Kept", "Tree buffers",
                            "Clock nets", "Registers", "Expected", "Base model", "Base measured"],
                           [[row["unit"], f"{row['gates_base']} to {row['gates_new']}", row["gates_added"],
                             f"{row['buffers_base']} to {row['buffers_new']}", f"{row['removed_mw']:.3f}",
                             f"{row['added_mw']:.3f}", f"{row['kept_change_mw']:+.3f}",
                             f"{row['buffers_change_mw']:+.3f}", f"{row['nets_change_mw']:+.3f}",
                             f"{row['registers_change_mw']:+.3f}", f"{row['expected_saving_mw']:.3f}",
                             f"{row['base_model_mw']:.3f}", f"{row['base_measured_mw']:.3f}"]
                            for row in rows if row["grade"] == grade.label])

    number += 1
    lines += section(number, "Model")
    lines += ["Each unit's expected saving is the internal and leakage power of the base build's gates that the "
              "new build no longer holds (Removed), less that of the new gates and of every copy that the tree "
              "builder placed (Added, with Copies counting the gates added), less the change of the gates kept "
              "under their names (Kept), of the clock buffers above and below the gates (Tree buffers), of the "
              "switching power of every net that a gate or buffer drives (Clock nets, which holds the clock pins "
              "of the removed and added gates on the nets above them), and of the internal power of the "
              "registers' clock pins (Registers). A net's switching power is booked to its driver, so the clock "
              "pins above a removed gate leave the power of the unit gate or buffer that drove them. A gate or "
              "buffer on the free clock trees above the unit gates belongs to a unit when everything below it "
              "does, and to top otherwise.", ""]
    (base_grade, base_model, how), (fast_grade, fast_model, _) = notes
    common = collections.Counter(element.cell for element in base_tree.gates()).most_common(1)[0][0]
    borrowed = collections.defaultdict(list)
    for (cell, what), other in sorted({**base_model.borrowed, **fast_model.borrowed}.items()):
        borrowed[cell].append(f"{what} from {other}")
    lines += [f"The same model is applied to both builds, so that its errors cancel in the difference. Base model "
              f"against Base measured gives its error on the base build's own clock network (gates, buffers and "
              f"register clock pins). Its figures are fitted to the base build's run at each grade. A gate's "
              f"internal energy is one figure for each clock transition at its input and one for each at its "
              f"output, fitted cell by cell ({len(base_model.gate_energy)} cells, for {common} "
              + " and ".join(f"{1e15 * model.gate_energy[common][0]:.3f} and {1e15 * model.gate_energy[common][1]:.3f}"
                             f" fJ at {grade.mhz:g} MHz" for grade, model in ((base_grade, base_model),
                                                                              (fast_grade, fast_model)))
              + f"). A buffer's internal energy is one figure a transition ({len(base_model.buffer_energy)} cells). "
              f"A net's switching energy is half the square of the supply times its pin capacitance from the "
              f"libraries and its wire, fitted as {base_model.wire[0]:.2f} fF plus {base_model.wire[1]:.3f} fF a "
              f"load ({fast_model.wire[0]:.2f} and {fast_model.wire[1]:.3f} fF at {fast_grade.mhz:g} MHz). A "
              f"register's clock pin takes the energy of a clock transition of the static registers of its "
              f"cell.", ""]
    if borrowed:
        lines += ["Cells of which the base build holds too few to fit take the figures of the nearest drive of "
                  "their kind: " + ", ".join(f"{cell} ({', '.join(sources)})" for cell, sources in borrowed.items())
                  + ".", ""]
    lines += [f"A new gate whose enable is a register of the base build, behind buffers or inverters, runs at "
              f"that register's duty of its input clock ({how['enable register']} gates). Any other new gate runs "
              f"as often as the most often clocked of its registers was in the base build ({how['registers']} "
              f"gates). That is a lower bound where its enable covers registers of several base enables, so "
              f"Registers and Clock nets are then lower bounds of the cost. A gate without such registers takes "
              f"the rate of the base gate of its name ({how['gate of the same name']} gates) or of the gates "
              f"below it ({how['gates below']} gates)."]
    return lines


def read_expected(path):
    with open(existing(path)) as handle:
        rows = list(csv.DictReader(handle))
    if not rows or "expected_saving_mw" not in rows[0]:
        fail(f"{path} is no table of expected savings")
    try:
        return {(row["grade"], row["unit"]): float(row["expected_saving_mw"]) for row in rows}
    except ValueError:
        fail(f"{path}: an expected saving is not numeric")


def unit_totals(tree, grade, breakdown):
    """Power of every instance by unit, attributed as the power breakdown does,
    with the clock gates and buffers in the units of the clock tree."""
    cells = breakdown.read_netlist(str(tree.netlist.path))
    loads = collections.defaultdict(list)
    for name, (_, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in ("Y", "Q", "QN", "GCLK", "CON", "SN"):
                loads[net].append(name)
    follow = breakdown.buffer_units(cells, loads)
    totals = collections.defaultdict(float)
    table = breakdown.read_instances(str(grade.run / "power" / "instances.tsv"))
    for name, (cell, _, _, _, total) in table.items():
        if name in tree.elements:
            totals[tree.elements[name].unit] += total
            continue
        if name not in cells:
            if total > 0:
                fail(f"{grade.run}: {name} has power and is not in {tree.netlist.path}")
            continue
        unit = breakdown.unit_of(name) or follow(name, 0)
        totals["top" if unit == "top" else breakdown.UNIT_NAMES[unit]] += total
    return totals


def measure(options):
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
    import power_breakdown as breakdown

    expected = read_expected(options.expected)
    ports = options.free_clocks
    base_tree = base_build(options, ports)
    new_tree = new_build(options, ports)
    caps, voltage = tree_pin_caps(options.run, [base_tree, new_tree])

    rows = []
    pairs = ((options.run, options.new_run, options.mhz), (options.run_fast, options.new_run_fast, options.mhz_fast))
    for base_run, new_run, mhz in pairs:
        base_grade = Grade(base_run, mhz)
        new_grade = Grade(new_run, mhz)
        base_model = PowerModel(base_tree, base_grade, caps, voltage)
        new_model = PowerModel(new_tree, new_grade, caps, voltage)
        base_clock = unit_rows(measured_clock(base_tree, base_grade, base_model), ["gates", "buffers", "registers"])
        new_clock = unit_rows(measured_clock(new_tree, new_grade, new_model), ["gates", "buffers", "registers"])
        base_total = unit_totals(base_tree, base_grade, breakdown)
        new_total = unit_totals(new_tree, new_grade, breakdown)
        base_total["total"] = sum(base_total.values())
        new_total["total"] = sum(new_total.values())
        for unit in UNIT_ORDER + ["total"]:
            if (base_grade.label, unit) not in expected:
                fail(f"{options.expected} has no expectation for {unit} at {mhz:g} MHz")
            old = base_clock.get(unit, {})
            fresh = new_clock.get(unit, {})
            row = {"grade": base_grade.label, "unit": unit,
                   "expected_saving_mw": expected[(base_grade.label, unit)]}
            for key in ("gates", "buffers", "registers"):
                row[f"{key}_saving_mw"] = 1e3 * (old.get(key, 0.0) - fresh.get(key, 0.0))
            row["clock_saving_mw"] = sum(row[f"{key}_saving_mw"] for key in ("gates", "buffers", "registers"))
            row["clock_base_mw"] = 1e3 * sum(old.values())
            row["clock_new_mw"] = 1e3 * sum(fresh.values())
            row["unit_saving_mw"] = 1e3 * (base_total.get(unit, 0.0) - new_total.get(unit, 0.0))
            row["unit_base_mw"] = 1e3 * base_total.get(unit, 0.0)
            rows.append(row)

    write_csv(options.csv, list(rows[0]), rows)
    lines = ["Expected and measured saving of clock-gate sharing", "=" * 50, ""]
    lines += [f"The measured saving is the power of {options.netlist} in {options.run} and {options.run_fast} less "
              f"that of {options.new_netlist} in {options.new_run} and {options.new_run_fast}, by unit, at TT over "
              f"the whole workload. The expectation is that of {options.expected}, written before these runs.", ""]
    for number, mhz in enumerate((options.mhz, options.mhz_fast), 1):
        label = f"{int(mhz)}"
        lines += section(number, f"{mhz:g} MHz")
        lines += [f"The following table sets the measured saving beside the expected one at {mhz:g} MHz.", ""]
        lines += rst_table(["Unit", "Expected", "Measured clock", "Gates", "Buffers", "Register clock pins",
                            "Clock base", "Clock new", "Unit base", "Unit saving"],
                           [[row["unit"], f"{row['expected_saving_mw']:.3f}", f"{row['clock_saving_mw']:.3f}",
                             f"{row['gates_saving_mw']:.3f}", f"{row['buffers_saving_mw']:.3f}",
                             f"{row['registers_saving_mw']:.3f}", f"{row['clock_base_mw']:.3f}",
                             f"{row['clock_new_mw']:.3f}", f"{row['unit_base_mw']:.3f}",
                             f"{row['unit_saving_mw']:.3f}"]
                            for row in rows if row["grade"] == label])
    lines += section(3, "Notes")
    lines += ["Measured clock is the saving of the unit's clock network, its gates and clock buffers with the "
              "switching power of the nets they drive and the internal power of its registers' clock pins, "
              "which the expectation covers. Unit saving is the change of every instance of the unit, the "
              "datapath, repair buffers and memories included, attributed as the power breakdown does, except "
              "that copied gates and the buffers around them are given the unit of their clock tree rather than "
              "top."]
    pathlib.Path(options.rst).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def grade_options(command):
    command.add_argument("--run", required=True, help="sign-off folder of the base grade")
    command.add_argument("--run-fast", required=True, help="sign-off folder of the fast grade")
    command.add_argument("--mhz", type=float, default=1105.92)
    command.add_argument("--mhz-fast", type=float, default=1351.68)
    command.add_argument("--free-clocks", nargs="+", default=["clk", "hclk"])


def main():
    parser = argparse.ArgumentParser(description="Table of every clock gate: enable, registers, duty and power.")
    commands = parser.add_subparsers(dest="command", required=True)
    probes = commands.add_parser("probes", help="write the enable probes of the idle testbench")
    probes.add_argument("--netlist", required=True)
    probes.add_argument("--include", required=True, help="SystemVerilog include with one probe a gate")
    probes.add_argument("--names", required=True, help="gate names in probe order")

    table = commands.add_parser("table", help="write the gating table")
    table.add_argument("--netlist", required=True, help="final routed netlist")
    table.add_argument("--synth", required=True,
                       help="synthesized netlist, whose gates the table lists with their copies")
    grade_options(table)
    table.add_argument("--idle", required=True, help="enable samples of the idle testbench")
    table.add_argument("--names", required=True, help="gate names in probe order")
    table.add_argument("--slot-us", type=float, default=500.0)
    table.add_argument("--sweep-cycles", type=int, default=250609, help="cycles of a blind 138-root sweep")
    table.add_argument("--busy-sweep-cycles", type=int, default=301531,
                       help="cycles of a 138-root sweep with a detection in every zone")
    table.add_argument("--reps", type=int, default=12, help="repetitions of the occasion accumulated in a slot")
    table.add_argument("--valid-pattern", default="valid", help="register names that mark a stage valid")
    table.add_argument("--list-groups", type=int, default=30, help="groups of equal enables in the summary")
    table.add_argument("--csv", required=True, help="one row a gate")
    table.add_argument("--groups", required=True, help="one row a group of equal enables")
    table.add_argument("--rst", required=True, help="summary by unit and module, candidates and notes")

    expected = commands.add_parser("expect", help="write the expected saving of a new build by unit")
    expected.add_argument("--netlist", required=True, help="base build's final routed netlist")
    grade_options(expected)
    expected.add_argument("--new-netlist", required=True, help="new build's final routed netlist")
    expected.add_argument("--new-synth", required=True, help="new build's synthesized netlist")
    expected.add_argument("--csv", required=True, help="one row a unit and grade")
    expected.add_argument("--rst", required=True, help="tables by grade and the model")

    measured = commands.add_parser("measure", help="set the measured saving beside the expected one")
    measured.add_argument("--netlist", required=True, help="base build's final routed netlist")
    grade_options(measured)
    measured.add_argument("--new-netlist", required=True, help="new build's final routed netlist")
    measured.add_argument("--new-synth", required=True, help="new build's synthesized netlist")
    measured.add_argument("--new-run", required=True, help="new build's sign-off folder of the base grade")
    measured.add_argument("--new-run-fast", required=True, help="new build's sign-off folder of the fast grade")
    measured.add_argument("--expected", required=True, help="table of the expect command")
    measured.add_argument("--csv", required=True, help="one row a unit and grade")
    measured.add_argument("--rst", required=True, help="tables by grade")
    options = parser.parse_args()

    if options.command == "expect":
        expect(options)
        return
    if options.command == "measure":
        measure(options)
        return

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

    slot = Slot(options.slot_us, options.sweep_cycles, options.busy_sweep_cycles, options.reps)
    grades = [Grade(options.run, options.mhz, slot), Grade(options.run_fast, options.mhz_fast, slot)]
    idle, lengths = read_idle(options.idle, options.names, gates)

    # Gate copies
    synth = Netlist(options.synth)
    synth_gates = sorted(name for name, cell in synth.cells.items() if CLOCK_GATE.match(cell))
    if not synth_gates:
        fail(f"{options.synth}: no clock gates")
    copies = gate_copies(netlist, gates, options.synth, synth_gates)
    original = clone_originals(set(synth_gates))
    synth_registers = {gate: sorted(trace_gate(synth, gate)[0]) for gate in synth_gates}

    rows = gate_rows(netlist, copies, grades, idle, synth_registers, options.valid_pattern, original)
    groups = enable_groups(rows)

    tree = ClockTree(netlist, options.free_clocks, original)
    caps, voltage = tree_pin_caps(options.run, [tree])
    costs = [GateCost(tree, PowerModel(tree, grade, caps, voltage), grade, gates) for grade in grades]

    # Files
    def per_grade(*names):
        return [f"{name}_{grade.label}" for name in names for grade in grades]

    columns = ["unit", "module", "gate", "kind", "cell", "copies", "clock", "enable_group", "enable_net",
               "enable_logic", "registers", "register_pattern", "gates_below", "macros_below", "buffers"]
    columns += per_grade("duty_workload") + ["idle", "armed", "accumulating"] + per_grade("duty_slot")
    columns += per_grade("gate_uw", "gate_internal_uw", "buffers_uw", "registers_uw") + ["valid_registers"]
    write_csv(options.csv, columns, rows)

    group_rows = []
    for members in groups:
        first = members[0]
        group = {"enable_group": first["enable_group"], "unit": first["unit"], "modules": modules_of(members),
                 "enable_logic": first["enable_logic"], "gates": len(members),
                 "copies": sum(row["copies"] for row in members),
                 "registers": sum(row["registers"] for row in members),
                 "gates_below": sum(row["gates_below"] for row in members),
                 "macros_below": sum(row["macros_below"] for row in members),
                 "idle": first["idle"], "armed": first["armed"], "accumulating": first["accumulating"]}
        for key in per_grade("duty_workload", "duty_slot"):
            values = [row[key] for row in members]
            group[key] = None if None in values else max(values)
        for key in per_grade("gate_uw", "gate_internal_uw", "buffers_uw", "registers_uw"):
            group[key] = sum(row[key] for row in members)
        for cost, grade in zip(costs, grades):
            duty = group[f"duty_slot_{grade.label}"]
            group[f"break_even_{grade.label}"] = None if duty is None else cost.break_even(duty)
        group_rows.append(group)
    write_csv(options.groups, list(group_rows[0]), group_rows)

    lines = summary(options, netlist, rows, groups, grades, lengths, costs)
    pathlib.Path(options.rst).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[lines.index("1 By unit"):lines.index("2 By module")]))
    print("\n".join(lines[lines.index("5 Break-even"):lines.index("6 Groups below break-even")]))
    print(f"gating table: {len(rows)} gates, {sum(row['copies'] for row in rows)} copies, "
          f"{sum(row['registers'] for row in rows)} registers, "
          f"{len(groups)} enable groups, written to {options.csv}, {options.groups} and {options.rst}")


if __name__ == "__main__":
    main()
