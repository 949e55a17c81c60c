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


def plain(name):
    return re.sub(r"\s+", "", name).removeprefix("\\")


class Netlist:
    def __init__(self, text):
        body = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.DOTALL)
        self.alias = {}
        self.loads = collections.defaultdict(list)
        self.pins = {}
        self.cells = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in ("module", "input", "output", "inout", "wire", "endmodule"):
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

    # Spare flops stay out of the chains, with their inputs tied
    spares = sorted(instance for instance in placed if instance.startswith("spare_"))
    if spares:
        errors.append(f"{len(spares)} spare flops are in a chain, first {spares[0]}")
    loose = sorted(instance for instance, cell in netlist.cells.items()
                   if cell.startswith("SDFH") and instance not in placed and not instance.startswith("spare_"))
    if loose:
        errors.append(f"{len(loose)} scan flops are in no chain, first {loose[0]}")
    return chains, errors


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--plusargs", type=pathlib.Path, help="file for the scan testbench's plusargs")
    parser.add_argument("--order", type=pathlib.Path, help="file for the flops of each chain in shift order")
    options = parser.parse_args()

    netlist = Netlist(options.netlist.read_text())
    chains, errors = trace(netlist)

    print(f"{'chain':>5} {'flops':>6} {'inverted':>8}")
    for chain, (flops, inverted) in enumerate(chains):
        print(f"{chain:>5} {len(flops):>6} {inverted:>8}")
    print(f"total {sum(len(flops) for flops, _ in chains):>6}")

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
