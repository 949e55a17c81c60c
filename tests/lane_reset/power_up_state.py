#!/usr/bin/env python3
# ==============================================================================
# power_up_state.py : deposit tasks for named netlist registers
# ==============================================================================

import argparse
import pathlib
import re
import sys

# Flat netlist instances are named after their register, such as
# \u_sequencer.stage_q[2]$_SDFFE_PP1P_, with a suffix that synthesis chooses
INSTANCE = re.compile(r"^\s*(\w+)\s+\\(\S+)\s*\(", re.MULTILINE)


def find_registers(text, prefix, names):
    registers = {name: {} for name in names}
    for cell, instance in INSTANCE.findall(text):
        match = re.fullmatch(rf"{re.escape(prefix)}\.(\w+)(?:\[(\d+)\])?\$\S*", instance)
        if not match or match.group(1) not in registers:
            continue
        if not cell.startswith("DFFHQN"):
            sys.exit(f"power_up_state: {instance} is a {cell}, not a flop with a QN output")
        index = int(match.group(2) or 0)
        registers[match.group(1)][index] = instance
    return registers


def deposit_task(name, bits, scope):
    width = max(bits) + 1
    paths = [f"{scope}.\\{bits[index]} " for index in range(width)]
    lines = [f"task deposit_{name}(input logic [{width - 1}:0] value);"]
    for index, path in enumerate(paths):
        lines.append(f"  force {path}.delayed_D = value[{index}];")
        lines.append(f"  force {path}.delayed_CLK = 1'b0;")
    lines.append("  #0.001;")
    lines += [f"  force {path}.delayed_CLK = 1'b1;" for path in paths]
    lines.append("  #0.001;")
    for path in paths:
        lines.append(f"  release {path}.delayed_CLK;")
        lines.append(f"  release {path}.delayed_D;")
    # The flops hold the register's own polarity, so QN shows its complement
    for index, path in enumerate(paths):
        lines.append(f"  if ({path}.QN !== ~value[{index}]) begin")
        lines.append(f"    $display(\"LANE RESET FAIL: {name}[{index}] not deposited\");")
        lines.append("    errors++;")
        lines.append("  end")
    lines.append("endtask")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write tasks that deposit values into registers of a flat netlist.")
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--prefix", required=True, help="instance path of the registers, such as u_sequencer")
    parser.add_argument("--scope", default="dut", help="the netlist's instance in the testbench")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("registers", nargs="+")
    options = parser.parse_args()

    registers = find_registers(options.netlist.read_text(), options.prefix, options.registers)
    tasks = []
    for name in options.registers:
        bits = registers[name]
        if not bits:
            sys.exit(f"power_up_state: no flop of {options.prefix}.{name} in {options.netlist}")
        missing = sorted(set(range(max(bits) + 1)) - set(bits))
        if missing:
            sys.exit(f"power_up_state: {options.prefix}.{name} lacks bits {missing}")
        tasks.append(deposit_task(name, bits, options.scope))

    options.out.write_text(f"// Written by power_up_state.py from {options.netlist}\n\n" + "\n\n".join(tasks) + "\n")
    print(f"power_up_state: {len(tasks)} registers of {options.prefix} -> {options.out}")


if __name__ == "__main__":
    main()
