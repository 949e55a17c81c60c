#!/usr/bin/env python3
# ==============================================================================
# gate_reset.py : reset opening of clock gates over reset registers
# ==============================================================================

import argparse
import gzip
import re
import sys

from eco_cone import SCAN_PINS, EcoError, Function, Netlist, read_liberty

# Clock port, reset synchronizer and its asynchronous reset port
DOMAINS = {
    "clk": ("u_core_reset", "rst_n"),
    "hclk": ("u_ahb_reset", "hresetn"),
}

# Scan test takes both resets straight from their pins
TEST_PORT = "test_mode"

# Each unit's own gate, whose enable is formed from the stall
UNIT_GATE = re.compile(r"(^|\.)u_clock_gate\.u_icg$")


# ------------------------------------------------------------------------------
# Sequential cells
# ------------------------------------------------------------------------------

class Storage:
    """Kind, state variables and gate pins of a sequential cell"""

    def __init__(self):
        self.kind = None
        self.variables = ()
        self.fields = {}
        self.gate_pins = {}


def read_storage(paths):
    storages = {}
    header = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
    group = re.compile(r"^\s*(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)")
    field = re.compile(r"^\s*(next_state|data_in|clocked_on|enable|clear|preset)\s*:\s*\"([^\"]*)\"\s*;")
    role = re.compile(r"^\s*clock_gate_(enable|clock|out|test)_pin\s*:\s*true\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            storage = None
            pin = None
            for line in handle:
                match = header.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        storage = storages.setdefault(name, Storage())
                        pin = None
                    else:
                        pin = name
                    continue
                if storage is None:
                    continue
                if "clock_gating_integrated_cell" in line:
                    storage.kind = "gate"
                    continue
                match = group.match(line)
                if match:
                    storage.kind = storage.kind or match.group(1)
                    storage.variables = match.group(2, 3)
                    pin = None
                    continue
                match = field.match(line)
                if match and pin is None:
                    storage.fields[match.group(1)] = match.group(2)
                    continue
                match = role.match(line)
                if match and pin is not None:
                    storage.gate_pins[match.group(1)] = pin
    return storages


def expression_pins(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression))


# ------------------------------------------------------------------------------
# Three-valued evaluation
# ------------------------------------------------------------------------------

def evaluate(function, values):
    """Value of a cell function over 0, 1 and None (unknown) inputs"""
    rows = [0]
    for index, value in enumerate(values):
        if value is None:
            rows += [row | 1 << index for row in rows]
        elif value:
            rows = [row | 1 << index for row in rows]
    outcomes = {function.table >> row & 1 for row in rows}
    return outcomes.pop() if len(outcomes) == 1 else None


def show(value):
    return "X" if value is None else str(value)


class Check:
    def __init__(self, netlist, storages):
        self.netlist = netlist
        self.storages = storages
        self.depends = {}
        self.in_reset = {}

        # Every cell must be read as storage, macro or logic
        for instance in netlist.instances.values():
            cell = netlist.cell(instance)
            if cell.sequential:
                self.storage(instance)
            elif not cell.clock_pins:
                for pin in cell.outputs:
                    if pin not in cell.functions:
                        raise EcoError(f"{instance.master} ({instance.name}) has no function for {pin}")

    def storage(self, instance):
        cell = self.netlist.cell(instance)
        if not cell.sequential:
            return None
        storage = self.storages.get(instance.master)
        if storage is None or storage.kind is None:
            raise EcoError(f"{instance.master} ({instance.name}) is sequential but has no ff, latch or gate group")
        return storage

    def function(self, net):
        """Cell, function and input nets of the combinational driver of a net, or None at a leaf"""
        if net.startswith("1'b"):
            return None
        source = self.netlist.driver.get(net)
        if source is None:
            raise EcoError(f"net {unescape(net)} has no driver")
        if source[0] == "port":
            return None
        instance = self.netlist.instances[source[0]]
        cell = self.netlist.cell(instance)
        if cell.sequential:
            return None
        function = cell.functions.get(source[1])
        if function is None:
            if cell.clock_pins:
                return None
            raise EcoError(f"{instance.master} ({instance.name}) has no function for {source[1]}")
        inputs = [instance.pins.get(pin) for pin in function.inputs]
        if None in inputs:
            raise EcoError(f"{instance.name} leaves an input open")
        return instance, function, inputs

    def value(self, root, leaf, values=None):
        """Three-valued value of a net, with leaf(net) giving fixed values and None elsewhere"""
        values = {} if values is None else values
        stack = [root]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            fixed = leaf(net)
            if fixed is not None or net.startswith("1'b"):
                values[net] = fixed if fixed is not None else int(net.endswith("1"))
                stack.pop()
                continue
            driver = self.function(net)
            if driver is None:
                values[net] = None
                stack.pop()
                continue
            _, function, inputs = driver
            pending = [name for name in inputs if name not in values]
            if pending:
                stack.extend(pending)
                continue
            values[net] = evaluate(function, [values[name] for name in inputs])
            stack.pop()
        return values[root]

    # --------------------------------------------------------------------------
    # Reset nets
    # --------------------------------------------------------------------------

    def find_reset(self, clock, synchronizer, port):
        """Nets that carry the domain's reset out of its synchronizer, with their value in reset"""
        netlist = self.netlist
        if netlist.ports.get(port) != "input" or netlist.ports.get(clock) != "input":
            raise EcoError(f"no input ports {clock} and {port}")
        flops = [instance for name, instance in netlist.instances.items()
                 if name.startswith(synchronizer + ".") and netlist.cell(instance).sequential]
        if not flops:
            raise EcoError(f"no registers in {synchronizer}")

        # Synchronizer outputs while its reset port is asserted
        asserted = {port: 0}
        outputs = {}
        for instance in flops:
            storage = self.storage(instance)
            cell = netlist.cell(instance)
            pins = {}
            for pin, net in instance.pins.items():
                if netlist.direction(instance, pin) == "input":
                    pins[pin] = self.value(net, asserted.get)
            state = self.async_state(instance, storage, pins)
            for pin, net in instance.pins.items():
                if netlist.direction(instance, pin) != "output":
                    continue
                expression = cell.expressions.get(pin)
                if expression is None:
                    raise EcoError(f"{instance.master} has no function for {pin}")
                variables = list(storage.variables)
                outputs[net] = evaluate(Function(expression, variables), [state, None if state is None else 1 - state])

        # Logic fed only by the synchronizer, its reset port and the test
        # mode port, with the nets among it that the synchronizer's registers
        # reach
        support = set(outputs) | {port, TEST_PORT}
        reached = set(outputs)
        frontier = set(support)
        while frontier:
            following = set()
            for net in frontier:
                for owner, pin in netlist.loads.get(net, []):
                    if owner == "port" or owner.startswith(synchronizer + "."):
                        continue
                    instance = netlist.instances[owner]
                    cell = netlist.cell(instance)
                    if cell.sequential:
                        continue
                    for output, function in cell.functions.items():
                        net_out = instance.pins.get(output)
                        inputs = [instance.pins.get(name) for name in function.inputs]
                        if net_out is None or net_out in support:
                            continue
                        if all(name in support or self.constant(name) for name in inputs):
                            support.add(net_out)
                            following.add(net_out)
                            if any(name in reached for name in inputs):
                                reached.add(net_out)
            frontier = following

        # Those of them read by logic outside are the domain's reset nets
        reset_nets = {}
        for net in reached:
            outside = False
            for owner, pin in netlist.loads.get(net, []):
                if owner == "port":
                    outside = True
                elif not owner.startswith(synchronizer + "."):
                    instance = netlist.instances[owner]
                    cell = netlist.cell(instance)
                    if cell.sequential or not cell.functions:
                        outside = True
                    elif any(instance.pins.get(output) not in support for output in cell.functions):
                        outside = True
            if outside:
                value = self.value(net, lambda name: outputs.get(name, asserted.get(name)))
                if value is None:
                    raise EcoError(f"reset net {unescape(net)} of {clock} is unknown with {port} asserted")
                reset_nets[net] = value
        if 1 not in reset_nets.values():
            raise EcoError(f"no net of {synchronizer} reads 1 with {port} asserted")
        return reset_nets

    def constant(self, net):
        if net is None:
            return False
        if net.startswith("1'b"):
            return True
        driver = self.function(net)
        return driver is not None and not driver[1].inputs

    def async_state(self, instance, storage, pins):
        state = None
        for name, value in (("clear", 0), ("preset", 1)):
            expression = storage.fields.get(name)
            if expression is None:
                continue
            inputs = sorted(expression_pins(expression))
            active = evaluate(Function(expression, inputs), [pins.get(pin) for pin in inputs])
            if active is None:
                raise EcoError(f"{name} of {instance.name} is unknown with its reset asserted")
            if active:
                if state is not None:
                    raise EcoError(f"{instance.name} is both cleared and preset")
                state = value
        return state

    # --------------------------------------------------------------------------
    # Gates
    # --------------------------------------------------------------------------

    def gate_net(self, gate, storage, role):
        net = gate.pins.get(storage.gate_pins.get(role))
        if net is None:
            raise EcoError(f"{role} pin of {unescape(gate.name)} is not connected")
        return net

    def clock_source(self, gate, storage):
        """Clock port of a gate and the number of gates above it, through buffers"""
        net = self.gate_net(gate, storage, "clock")
        above_gates = 0
        for _ in range(len(self.netlist.instances)):
            source = self.netlist.driver.get(net)
            if source is None:
                raise EcoError(f"clock of {unescape(gate.name)} has no driver")
            if source[0] == "port":
                return source[1], above_gates
            instance = self.netlist.instances[source[0]]
            above = self.storage(instance)
            if above is not None and above.kind == "gate" and source[1] == above.gate_pins.get("out"):
                net = self.gate_net(instance, above, "clock")
                above_gates += 1
                continue
            function = self.netlist.cell(instance).functions.get(source[1])
            if above is None and function is not None and (function.identity or function.inverter):
                net = instance.pins.get(function.inputs[0])
                if net is None:
                    raise EcoError(f"{instance.name} on the clock of {unescape(gate.name)} leaves its input open")
                continue
            raise EcoError(f"clock of {unescape(gate.name)} comes from {source[1]} of {instance.name}")
        raise EcoError(f"clock of {unescape(gate.name)} runs in a loop")

    def clocked(self, gate, storage):
        """Registers, gates and macros on a gate's output, through buffers"""
        registers, gates, macros = [], [], []
        pending = [self.gate_net(gate, storage, "out")]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.netlist.loads.get(net, []):
                if owner == "port":
                    raise EcoError(f"{unescape(gate.name)} drives port {pin}")
                instance = self.netlist.instances[owner]
                cell = self.netlist.cell(instance)
                below = self.storage(instance)
                if below is not None and below.kind == "gate" and pin == below.gate_pins.get("clock"):
                    gates.append(instance)
                elif below is not None and below.kind in ("ff", "latch") and pin in cell.clock_pins:
                    registers.append(instance)
                elif below is None and not cell.functions and pin in cell.clock_pins:
                    macros.append(instance)
                elif below is None and len(cell.functions) == 1:
                    function = next(iter(cell.functions.values()))
                    if not (function.identity or function.inverter):
                        raise EcoError(f"clock of {unescape(gate.name)} reaches {instance.master} ({instance.name})")
                    output = instance.pins.get(next(iter(cell.functions)))
                    if output is not None:
                        pending.append(output)
                else:
                    raise EcoError(f"clock of {unescape(gate.name)} reaches pin {pin} of {instance.name}")
        return registers, gates, macros

    def reads_reset(self, root, clock, reset_nets):
        """Whether a net's combinational fan-in reaches a reset net of the clock"""
        depends = self.depends.setdefault(clock, {})
        stack = [root]
        while stack:
            net = stack[-1]
            if net in depends:
                stack.pop()
                continue
            if net in reset_nets:
                depends[net] = True
                stack.pop()
                continue
            driver = self.function(net)
            if driver is None:
                depends[net] = False
                stack.pop()
                continue
            inputs = driver[2]
            pending = [name for name in inputs if name not in depends]
            if pending:
                stack.extend(pending)
                continue
            depends[net] = any(depends[name] for name in inputs)
            stack.pop()
        return depends[root]

    def reset_value(self, net, clock, reset_nets):
        """Value of a net with the clock's reset asserted and every other leaf unknown"""
        return self.value(net, reset_nets.get, self.in_reset.setdefault(clock, {}))

    def data_pins(self, instance, storage):
        expression = storage.fields.get("next_state" if storage.kind == "ff" else "data_in")
        if expression is None:
            raise EcoError(f"{instance.master} has no next state")
        pins = sorted(expression_pins(expression) - SCAN_PINS)
        if not pins:
            raise EcoError(f"{instance.master} has no data pin")
        nets = [instance.pins.get(pin) for pin in pins]
        if None in nets:
            raise EcoError(f"{instance.name} leaves a data pin open")
        return [net for net in nets if not net.startswith("1'b")]


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def register_list(names):
    """Register names without the synthesis suffix, with bits of one name as a range"""
    bits = {}
    for name in names:
        name = re.sub(r"\$[^.]*$", "", unescape(name))
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        bits.setdefault(base, set()).add(index)
    words = []
    for base, indices in sorted(bits.items()):
        if indices == {None}:
            words.append(base)
        elif None not in indices and max(indices) - min(indices) + 1 == len(indices):
            words.append(f"{base}[{max(indices)}:{min(indices)}]" if len(indices) > 1 else f"{base}[{min(indices)}]")
        else:
            listed = sorted(indices, key=lambda index: -1 if index is None else index)
            words.append(f"{base}[{','.join(str(index) for index in listed)}]")
    return ", ".join(words)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Reset opening of clock gates over reset registers")
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("--liberty", action="append", required=True, help="cell library, once a file")
    arguments = parser.parse_args()

    failures = []
    try:
        cells = read_liberty(arguments.liberty)
        storages = read_storage(arguments.liberty)
        netlist = Netlist(arguments.netlist, cells)
        check = Check(netlist, storages)

        resets = {clock: check.find_reset(clock, synchronizer, port)
                  for clock, (synchronizer, port) in DOMAINS.items()}
        for clock, reset_nets in resets.items():
            names = ", ".join(f"{unescape(net)}={value}" for net, value in sorted(reset_nets.items()))
            print(f"gate_reset: {clock} reset nets in reset: {names}")

        gates = sorted((name, instance) for name, instance in netlist.instances.items()
                       if (check.storage(instance) or Storage()).kind == "gate")
        checked = holding = unit_gates = macro_gates = reading = 0
        for name, gate in gates:
            storage = check.storage(gate)
            clock, above_gates = check.clock_source(gate, storage)
            if UNIT_GATE.search(unescape(name)) and above_gates == 0:
                unit_gates += 1
                continue
            registers, _, macros = check.clocked(gate, storage)
            if macros and not registers:
                macro_gates += 1
                continue
            if not registers:
                raise EcoError(f"{unescape(name)} clocks no register")
            if clock not in resets:
                raise EcoError(f"{unescape(name)} is clocked from port {clock}, which has no reset")
            reset_nets = resets[clock]
            checked += 1

            # A register is reset when its data reads the reset and takes a
            # known value from it alone
            reset_registers = []
            for register in registers:
                nets = check.data_pins(register, check.storage(register))
                if not any(check.reads_reset(net, clock, reset_nets) for net in nets):
                    continue
                if None in [check.reset_value(net, clock, reset_nets) for net in nets]:
                    reading += 1
                    continue
                reset_registers.append(register.name)
            if not reset_registers:
                continue

            holding += 1
            enable = check.reset_value(check.gate_net(gate, storage, "enable"), clock, reset_nets)
            if enable != 1:
                failures.append(f"GATE RESET FAIL: {unescape(name)} ({clock}) has enable {show(enable)} in reset "
                                f"and clocks reset registers {register_list(reset_registers)}")
    except (EcoError, OSError) as error:
        sys.exit(f"GATE RESET FAIL: {error}")

    if checked == 0:
        sys.exit("GATE RESET FAIL: no clock gate checked")
    for line in failures:
        print(line)
    verdict = "FAIL" if failures else "PASS"
    opening = f"{len(failures)} of them shut in reset" if failures else "all opening in reset"
    print(f"GATE RESET {verdict}: {checked} gates checked ({unit_gates} unit and {macro_gates} macro gates left out), "
          f"{holding} holding reset registers, {opening}; {reading} registers read the reset without taking "
          f"a value from it")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
