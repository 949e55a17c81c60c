#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py : scan chain lengths and inversions from a netlist
# ==============================================================================

import argparse
import collections
import pathlib
import re
import sys

CHAINS = 16

# Escaped names run to the next white space, plain names may carry a bit select
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"
INSTANCE_PATTERN = re.compile(rf"^\s*(\w+)\s+({NAME})\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION_PATTERN = re.compile(rf"\.(\w+)\s*\(\s*({NAME})?\s*\)")
ASSIGN_PATTERN = re.compile(rf"^\s*assign\s+({NAME})\s*=\s*(.+?)\s*$", re.DOTALL)
REPEATER_PATTERN = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER_PATTERN = re.compile(r"^(INV|CKINV)")
CLOCK_GATE_PATTERN = re.compile(r"^ICG")
TIE_PATTERN = re.compile(r"^TIE(HI|LO)")

# Output pins of the kit's cells and of the SRAM macros
OUTPUT_PIN_PATTERN = re.compile(r"^(Y|Q|QN|GCLK|CON|SN|H|L)$|_out$")


def plain(name):
    return re.sub(r"\s+", "", name).removeprefix("\\")


def port_name(net):
    return re.sub(r"\[\d+\]$", "", net)


class Netlist:
    def __init__(self, text):
        body = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.DOTALL)
        self.alias = {}
        self.loads = collections.defaultdict(list)
        self.pins = {}
        self.cells = {}
        self.ports = {"input": set(), "output": set(), "inout": set()}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in self.ports:
                self.ports[keyword].update(re.sub(r"\[\d+:\d+\]", " ", statement[len(keyword):]).replace(",", " ").split())
                continue
            if keyword in ("module", "wire", "endmodule"):
                continue
            match = ASSIGN_PATTERN.match(statement)
            if match:
                # A constant drives nothing that a chain could pass
                if re.fullmatch(NAME, match.group(2)):
                    self.alias[plain(match.group(1))] = plain(match.group(2))
                continue
            match = INSTANCE_PATTERN.match(statement)
            if not match:
                sys.exit(f"scan_chains: statement not understood: {statement[:120]}")
            cell, instance = match.group(1), plain(match.group(2))
            self.cells[instance] = cell
            self.pins[instance] = {pin: plain(net) for pin, net in CONNECTION_PATTERN.findall(match.group(3)) if net}
        self.pins = {instance: {pin: self.resolve(net) for pin, net in pins.items()} for instance, pins in self.pins.items()}

        # Every connection and driver by net, and the nets that reach an output port
        self.nets = collections.defaultdict(list)
        self.drivers = {}
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                self.nets[net].append((instance, pin))
                if OUTPUT_PIN_PATTERN.search(pin):
                    self.drivers[net] = instance
        self.port_loads = {net for net in self.nets if port_name(net) in self.ports["output"]}
        self.port_loads |= {self.resolve(net) for port, net in self.alias.items() if port_name(port) in self.ports["output"]}

        # Chain loads by net, with each scan_out port as a load of its net
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                if self.is_load(instance, pin):
                    self.loads[self.resolve(net)].append((instance, pin))
        for port, net in self.alias.items():
            if port.startswith("scan_out["):
                self.loads[self.resolve(net)].append((None, port))

        # A port buffer may drive the port's own net, with no assign behind it
        driven = {net for pins in self.pins.values() for net in pins.values()}
        for net in driven:
            if net.startswith("scan_out[") and net not in self.alias:
                self.loads[net].append((None, net))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def is_load(self, instance, pin):
        cell = self.cells[instance]
        return (pin == "SI" and cell.startswith("SDFH")) or (pin == "A" and REPEATER_PATTERN.match(cell) is not None)

    def clock_port(self, instance):
        """Input port behind a clock pin, through clock gates and buffers, or None."""
        net = self.pins[instance].get("CLK")
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            driver = self.drivers[net]
            net = self.pins[driver].get("CLK" if CLOCK_GATE_PATTERN.match(self.cells[driver]) else "A")
        return net if net is not None and port_name(net) in self.ports["input"] else None

    def scan_targets(self, net):
        """Scan inputs and scan_out ports behind a net, through repeaters, with their inversion."""
        targets = []
        pending = [(self.resolve(net), 0)]
        visited = set()
        while pending:
            net, inverted = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance is None:
                    targets.append((None, pin, inverted))
                elif pin == "SI":
                    targets.append((instance, pin, inverted))
                else:
                    flip = 1 if INVERTER_PATTERN.match(self.cells[instance]) else 0
                    pending.append((self.pins[instance]["Y"], inverted ^ flip))
        return targets


def spare_states(cells, pins, nets, port_loads, input_nets=frozenset()):
    """Used and unused spare cells, spare tie cells and faulty spares with their faults."""
    # The input pins of a cell are those that any instance of its master connects
    inputs = collections.defaultdict(set)
    for instance, connections in pins.items():
        inputs[cells[instance]].update(pin for pin in connections if not OUTPUT_PIN_PATTERN.search(pin))
    tie_nets = {net for net, connections in nets.items()
                if any(instance in cells and TIE_PATTERN.match(cells[instance]) and OUTPUT_PIN_PATTERN.search(pin)
                       for instance, pin in connections)}

    def driven(net):
        return net in input_nets or any(instance not in cells or OUTPUT_PIN_PATTERN.search(pin)
                                        for instance, pin in nets.get(net, []))

    used, unused, ties, faults = [], [], [], {}
    for instance in sorted(name for name in cells if name.startswith("spare_")):
        master = cells[instance]
        if TIE_PATTERN.match(master):
            ties.append(instance)
            continue
        connections = pins.get(instance, {})
        expected = sorted(inputs[master])
        tied = [pin for pin in expected if connections.get(pin) in tie_nets]
        # An input on a net that nothing drives counts as open
        floating = [pin for pin in expected if pin not in connections or not driven(connections[pin])]
        loads = 0
        for pin, net in connections.items():
            if OUTPUT_PIN_PATTERN.search(pin):
                loads += sum(1 for _, load in nets[net] if not OUTPUT_PIN_PATTERN.search(load)) + (net in port_loads)
        if expected and len(tied) == len(expected) and loads == 0:
            unused.append(instance)
        elif not tied and not floating and loads > 0:
            used.append(instance)
        else:
            fault = f"{len(tied)} of {len(expected)} inputs on a tie net ({' '.join(tied) or 'none'})"
            if floating:
                fault += f", {' '.join(floating)} open"
            faults[instance] = f"{fault}, output drives {loads} load{'' if loads == 1 else 's'}"
    return used, unused, ties, faults


def trace(netlist):
    chains = []
    errors = []
    placed = {}
    for chain in range(CHAINS):
        flops = []
        inverted = 0
        net = f"scan_in[{chain}]"
        while True:
            targets = netlist.scan_targets(net)
            if len(targets) != 1:
                names = ", ".join(target[0] or target[1] for target in targets) or "nothing"
                errors.append(f"chain {chain}: after {len(flops)} flops the chain reaches {names}")
                break
            instance, pin, flip = targets[0]
            inverted ^= flip
            if instance is None:
                if pin != f"scan_out[{chain}]":
                    errors.append(f"chain {chain}: ends at {pin}")
                break
            if instance in placed:
                errors.append(f"chain {chain}: {instance} is already in chain {placed[instance]}")
                break
            placed[instance] = chain
            flops.append(instance)
            # The scan flop has only an inverted output
            inverted ^= 1
            net = netlist.pins[instance]["QN"]
        chains.append((flops, inverted))

        # One clock domain a chain
        domain = netlist.clock_port(flops[0]) if flops else None
        for flop in flops:
            clock = netlist.clock_port(flop)
            if clock is None or clock != domain:
                errors.append(f"chain {chain}: {flop} is clocked from {clock or 'no port'}, {flops[0]} from {domain or 'no port'}")
                break

    # A spare counts as unused only while its inputs are tied and its output
    # drives nothing. A used spare flop is a scan flop like any other.
    input_nets = {net for net in netlist.nets if port_name(net) in netlist.ports["input"]}
    used, unused, ties, faults = spare_states(netlist.cells, netlist.pins, netlist.nets, netlist.port_loads, input_nets)
    for instance, fault in faults.items():
        errors.append(f"spare {instance} is neither used nor unused: {fault}")
    taken = sorted(set(placed) & set(unused))
    if taken:
        errors.append(f"{len(taken)} unused spare flops are in a chain, first {taken[0]}")
    skipped = set(unused) | set(faults)
    loose = sorted(instance for instance, cell in netlist.cells.items()
                   if cell.startswith("SDFH") and instance not in placed and instance not in skipped)
    if loose:
        errors.append(f"{len(loose)} scan flops are in no chain, first {loose[0]}")
    return chains, errors, (used, unused, ties)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--plusargs", type=pathlib.Path, help="file for the scan testbench's plusargs")
    parser.add_argument("--order", type=pathlib.Path, help="file for the flops of each chain in shift order")
    options = parser.parse_args()

    netlist = Netlist(options.netlist.read_text())
    chains, errors, (used, unused, ties) = trace(netlist)

    print(f"{'chain':>5} {'flops':>6} {'inverted':>8}")
    for chain, (flops, inverted) in enumerate(chains):
        print(f"{chain:>5} {len(flops):>6} {inverted:>8}")
    print(f"total {sum(len(flops) for flops, _ in chains):>6}")
    print(f"spares: {len(used)} used, {len(unused)} unused, {len(ties)} tie cells")

    if options.order:
        with options.order.open("w") as order:
            for chain, (flops, _) in enumerate(chains):
                order.writelines(f"{chain} {flop}\n" for flop in flops)
    if options.plusargs:
        words = [f"+chain{chain}_length={len(flops)} +chain{chain}_inverted={inverted}" for chain, (flops, inverted) in enumerate(chains)]
        options.plusargs.write_text(" ".join(words) + "\n")

    for error in errors:
        print(f"scan_chains: {error}")
    if errors:
        print("SCAN TRACE FAIL")
        sys.exit(1)
    print("SCAN TRACE PASS")


if __name__ == "__main__":
    main()
