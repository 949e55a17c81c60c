#!/usr/bin/env python3
# ==============================================================================
# spare_copies.py : final layouts with used and misused spare cells
# ==============================================================================

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))

from scan_chains import NAME, TIE_PATTERN, Netlist, trace  # noqa: E402
from vt_share import def_connections  # noqa: E402

GATE = "spare_c00_nand2_0"
FLOP = "spare_c00_sdfh_0"
NEW_NET = "taken_load"
UNDRIVEN_NET = "undriven_input"
NEW_NETS = (NEW_NET, UNDRIVEN_NET)
# Names without a bit select read the same in the netlist and the DEF
PLAIN = re.compile(r"^[A-Za-z_][\w.$]*$")

# Pin moves of each copy: instance, pin and where the pin goes, either the
# new net or the original net of another pin. The functional cells and the
# chain 15 flop are picked from the layout.
CASES = {
    # Output takes a load while the inputs stay tied
    "tied_gate_load": [
        (GATE, "Y", NEW_NET), ("functional_gate", "B", NEW_NET),
    ],
    # Data input on a functional net, every other input tied
    "flop_data": [
        (FLOP, "D", ("functional_flop", "D")),
    ],
    # Clock, scan enable and data of a functional flop, output loaded, in no
    # chain. The scan input sits on the scan enable net, which no chain passes.
    "unchained_flop": [
        (FLOP, "CLK", ("functional_flop", "CLK")), (FLOP, "SE", ("functional_flop", "SE")),
        (FLOP, "SI", ("functional_flop", "SE")), (FLOP, "D", ("functional_flop", "D")),
        (FLOP, "QN", NEW_NET), ("functional_gate", "B", NEW_NET),
    ],
    # Used on clk but stitched in front of a flop of chain 15, the hclk chain
    "hclk_chain_flop": [
        (FLOP, "CLK", ("functional_flop", "CLK")), (FLOP, "SE", ("functional_flop", "SE")),
        (FLOP, "D", ("functional_flop", "D")), (FLOP, "SI", ("hclk_flop", "SI")),
        (FLOP, "QN", NEW_NET), ("hclk_flop", "SI", NEW_NET),
    ],
    # One input on a net that nothing drives, the other functional, output
    # loaded: the undriven input counts as open
    "undriven_input": [
        (GATE, "A", UNDRIVEN_NET), (GATE, "B", ("functional_gate", "B")),
        (GATE, "Y", NEW_NET), ("functional_gate", "B", NEW_NET),
    ],
    # Inputs on two functional nets, output takes over a load of one of them
    "used_gate": [
        (GATE, "A", ("functional_gate", "A")), (GATE, "B", ("functional_gate", "B")),
        (GATE, "Y", NEW_NET), ("functional_gate", "B", NEW_NET),
    ],
}

# Outcome of each check on each copy: the cell that its failure must name,
# or the number of used spares that it must count in a pass beyond those of
# the layout that the copies come from
EXPECTED = {
    "tied_gate_load": {"scan": GATE, "vt": GATE, "floorplan": GATE},
    "flop_data": {"scan": FLOP, "vt": FLOP, "floorplan": FLOP},
    "unchained_flop": {"scan": FLOP, "vt": 1, "floorplan": FLOP},
    "hclk_chain_flop": {"scan": FLOP, "vt": 1, "floorplan": FLOP},
    "undriven_input": {"scan": GATE, "vt": GATE, "floorplan": GATE},
    "used_gate": {"scan": 1, "vt": 1, "floorplan": 1},
}

# A broken chain also fails the floorplan's summary of the chains, which
# names no flop of its own
FOLLOW_ON = re.compile(r"^FAIL  16 chains hold every scan flop once \(0 left out, 0 repeated, 0 unused spare flops taken\)$")

# Verdict, failure and spare count lines of each check's log
VERDICTS = {
    "scan": (r"^SCAN TRACE PASS$", r"^SCAN TRACE FAIL$", r"^scan_chains: ", r"^spares: (\d+) used, \d+ unused"),
    "vt": (r"^VT SHARE PASS: .* functional cells", r"^VT SHARE FAIL: ", r"^VT SHARE FAIL: ", r"^spares: (\d+) used, \d+ unused"),
    "floorplan": (r"^FLOORPLAN PASS$", r"^FLOORPLAN FAIL$", r"^FAIL  ", r"^(?:pass|FAIL)  spare cells (\d+) used, \d+ unused"),
}


# ------------------------------------------------------------------------------
# Functional cells to connect to
# ------------------------------------------------------------------------------

def functional(netlist, net):
    driver = netlist.drivers.get(net)
    return (driver is not None and not driver.startswith("spare_") and not TIE_PATTERN.match(netlist.cells[driver])
            and all(pin != "CLK" for _, pin in netlist.nets[net]))


def pick_cells(netlist):
    gate = flop = None
    for instance in sorted(netlist.cells):
        cell = netlist.cells[instance]
        pins = netlist.pins[instance]
        if not PLAIN.match(instance) or instance.startswith("spare_"):
            continue
        if gate is None and cell.startswith("NAND2x1_") and pins.get("A") != pins.get("B") \
                and all(functional(netlist, pins.get(pin)) for pin in ("A", "B")):
            gate = instance
        if flop is None and cell.startswith("SDFHx1_") and netlist.clock_port(instance) == "clk" \
                and functional(netlist, pins.get("D")) and netlist.drivers.get(pins.get("SE")) is not None:
            flop = instance
    chains, _, _ = trace(netlist)
    hclk_flop = next((instance for instance in chains[15][0] if PLAIN.match(instance)), None)
    if gate is None or flop is None or hclk_flop is None:
        sys.exit("spare_copies: no functional NAND2 gate, clk flop or chain 15 flop to connect to")
    return {"functional_gate": gate, "functional_flop": flop, "hclk_flop": hclk_flop}


# ------------------------------------------------------------------------------
# Netlist and DEF edits
# ------------------------------------------------------------------------------

def statement_span(text, instance):
    match = re.search(rf"^\s*\w+\s+\\?{re.escape(instance)}\s*\(", text, re.MULTILINE)
    if not match:
        sys.exit(f"spare_copies: no instance {instance} in the netlist")
    return match.end(), text.index(");", match.end())


def raw_net(text, instance, pin):
    start, end = statement_span(text, instance)
    match = re.search(rf"\.{pin}\s*\(\s*({NAME})\s*\)", text[start:end])
    if not match:
        sys.exit(f"spare_copies: {instance} has no net on {pin}")
    net = match.group(1)
    return net + " " if net.startswith("\\") else net


def edit_netlist(text, moves):
    nets = {(instance, pin): target if target in NEW_NETS else raw_net(text, *target) for instance, pin, target in moves}
    for (instance, pin), net in nets.items():
        start, end = statement_span(text, instance)
        body = text[start:end]
        connection = rf"\.{pin}\s*\(\s*(?:{NAME})?\s*\)"
        if re.search(connection, body):
            body = re.sub(connection, lambda _: f".{pin}({net})", body, count=1)
        else:
            body = body.rstrip() + f",\n    .{pin}({net})"
        text = text[:start] + body + text[end:]
    declaration = re.search(r"^ wire ", text, re.MULTILINE)
    added = "".join(f" wire {net};\n" for net in NEW_NETS if net in nets.values())
    return text[:declaration.start()] + added + text[declaration.start():]


def edit_def(text, moves, pins):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    section = text[start:end]

    # Every moved pin leaves its net first, so that a pin may join the net
    # that another one leaves
    for instance, pin, _ in moves:
        token = f"( {instance} {pin} )"
        if pin in pins.get(instance, {}):
            if section.count(token) != 1:
                sys.exit(f"spare_copies: {token} stands {section.count(token)} times in NETS")
            section = section.replace(token, "", 1)

    added = {}
    for instance, pin, target in moves:
        token = f"( {instance} {pin} )"
        if target in NEW_NETS:
            added.setdefault(target, []).append(token)
            continue
        net = pins[target[0]][target[1]]
        section, count = re.subn(rf"^(\s*-\s+{re.escape(net)})(\s)", lambda match: f"{match.group(1)} {token}{match.group(2)}",
                                 section, count=1, flags=re.MULTILINE)
        if count != 1:
            sys.exit(f"spare_copies: no net {net} in NETS")
    for net, tokens in added.items():
        section += f"\n    - {net} {' '.join(tokens)} + USE SIGNAL ;"
    section = re.sub(r"^\nNETS (\d+) ;", lambda match: f"\nNETS {int(match.group(1)) + len(added)} ;", section, count=1)
    return text[:start] + section + text[end:]


def write(options):
    netlist_text = options.netlist.read_text()
    def_text = options.def_file.read_text()
    netlist = Netlist(netlist_text)
    picked = pick_cells(netlist)
    pins, _, _ = def_connections(def_text)
    _, _, (used, _, _) = trace(netlist)
    options.out.mkdir(parents=True, exist_ok=True)
    (options.out / "used_before").write_text(f"{len(used)}\n")
    print(f"spare_copies: {len(used)} spares used in the layout itself")
    print(f"spare_copies: gate {picked['functional_gate']}, flop {picked['functional_flop']}, chain 15 flop {picked['hclk_flop']}")

    for case, moves in CASES.items():
        moves = [(picked.get(instance, instance), pin, target if target in NEW_NETS else (picked[target[0]], target[1]))
                 for instance, pin, target in moves]
        folder = options.out / case
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "prach.v").write_text(edit_netlist(netlist_text, moves))
        (folder / "prach.def").write_text(edit_def(def_text, moves, pins))
        print(f"spare_copies: {case}: " + ", ".join(f"{instance}/{pin}" for instance, pin, _ in moves))


# ------------------------------------------------------------------------------
# Verdicts of the checks on the copies
# ------------------------------------------------------------------------------

def judge(options):
    problems = []
    used_before = int((options.out / "used_before").read_text())
    for case, checks in EXPECTED.items():
        for check, expected in checks.items():
            log = options.out / case / f"{check}.log"
            status = options.out / case / f"{check}.status"
            if not log.exists() or not status.exists():
                problems.append(f"{case} {check}: no log or status")
                continue
            lines = log.read_text().splitlines()
            code = int(status.read_text())
            passed, failed, failure, spares = (re.compile(pattern) for pattern in VERDICTS[check])
            failures = [line for line in lines if failure.search(line)]
            counts = [int(match.group(1)) for match in map(spares.search, lines) if match]
            if not any(failed.search(line) or passed.search(line) for line in lines):
                outcome = f"crashed with status {code} and no verdict"
                problems.append(f"{case} {check}: {outcome}")
            elif isinstance(expected, str):
                named = [line for line in failures if expected in line]
                others = [line for line in failures if expected not in line and not FOLLOW_ON.search(line)]
                if code == 0 or not any(failed.search(line) for line in lines):
                    outcome = "passed, a failure naming " + expected + " was expected"
                    problems.append(f"{case} {check}: {outcome}")
                elif not named or others:
                    outcome = f"failed, but not only on {expected}: " + " | ".join(failures)
                    problems.append(f"{case} {check}: {outcome}")
                else:
                    outcome = "fails as expected: " + " | ".join(named)
            else:
                if code != 0 or failures or not any(passed.search(line) for line in lines):
                    outcome = "failed, a pass was expected: " + " | ".join(failures)
                    problems.append(f"{case} {check}: {outcome}")
                elif counts[:1] != [used_before + expected]:
                    outcome = (f"passed with {counts[0] if counts else 'no count of'} used spares, "
                               f"{used_before + expected} expected")
                    problems.append(f"{case} {check}: {outcome}")
                else:
                    outcome = f"passes as expected with {counts[0]} used spares"
            print(f"{case:<15} {check:<9} {outcome}")

    runs = sum(len(checks) for checks in EXPECTED.values())
    if problems:
        for problem in problems:
            print(f"SPARE SELFTEST FAIL: {problem}")
        sys.exit(1)
    print(f"SPARE SELFTEST PASS: {runs} check runs on {len(EXPECTED)} copies ended as expected")


def main():
    parser = argparse.ArgumentParser(description="Write copies of a final layout with used and misused spare cells, or judge the checks on them.")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder of the copies, one folder a copy")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    writer.add_argument("--netlist", required=True, type=pathlib.Path)
    commands.add_parser("judge")
    options = parser.parse_args()
    if options.command == "write":
        write(options)
    else:
        judge(options)


if __name__ == "__main__":
    main()
