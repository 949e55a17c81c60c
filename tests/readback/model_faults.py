#!/usr/bin/env python3
# ==============================================================================
# model_faults.py : timing models with one optimistic arc
# ==============================================================================

import argparse
import pathlib
import re
import shutil
import sys

# Every case makes one arc of one model faster or less demanding by this much
OFFSET_PS = 20.0

MODE_SUFFIX = {"func": "", "fast_func": "_fast", "shift": "_shift"}

# Model, pin, arc and tables of each case. An arc of None takes every timing
# group of the pin. The expected line is the parent's failure.
CASES = {
    "setup_check": {
        "corner": "ss", "mode": "func", "pin": "res_tready", "arc": "setup_rising",
        "tables": ("rise_constraint", "fall_constraint"),
        "expected": "FAIL res_tready setup through the model is optimistic",
    },
    "hold_check": {
        "corner": "ff", "mode": "func", "pin": "res_tready", "arc": "hold_rising",
        "tables": ("rise_constraint", "fall_constraint"),
        "expected": "FAIL res_tready hold through the model is optimistic",
    },
    "output_delay": {
        "corner": "ss", "mode": "shift", "pin": "spec_tready", "arc": None,
        "tables": ("cell_rise", "cell_fall"),
        "expected": "FAIL spec_tready setup through the model is optimistic",
    },
    # A port that does not set its group's worst slack, so that only the
    # comparison port by port can see it
    "output_not_worst": {
        "corner": "ss", "mode": "func", "pin": "res_tdata[0]", "arc": "rising_edge",
        "tables": ("cell_rise", "cell_fall"), "group": "res_out",
        "expected": "FAIL res_tdata[0] setup through the model is optimistic",
    },
}

PIN_START = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TABLE_START = re.compile(r"^\s*(\w+)\(\w*\)\s*\{")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def model_name(corner, mode):
    return f"prach_shift_{corner}.lib" if mode == "shift" else f"prach_{corner}.lib"


def lower_values(line):
    # Only the quoted numbers of a values line change
    def shift_string(match):
        numbers = NUMBER.sub(lambda number: f"{float(number.group(0)) - OFFSET_PS:.2f}", match.group(1))
        return f'"{numbers}"'
    return re.sub(r'"([^"]*)"', shift_string, line)


def alter(text, case):
    lines = text.split("\n")
    depth = 0
    pin_depth = None
    timing_depth = None
    timing_lines = []
    changed = 0
    out = []

    def flush_timing():
        nonlocal changed
        kind = None
        for line in timing_lines:
            match = TIMING_TYPE.match(line)
            if match:
                kind = match.group(1)
        wanted = case["arc"] is None or kind == case["arc"]
        current = None
        for line in timing_lines:
            match = TABLE_START.match(line)
            if match:
                current = match.group(1)
            if wanted and current in case["tables"] and '"' in line and not line.lstrip().startswith("index_"):
                out.append(lower_values(line))
                changed += 1
            else:
                out.append(line)
            if line.strip() == "}":
                current = None
        timing_lines.clear()

    for line in lines:
        opened = line.count("{")
        closed = line.count("}")
        if pin_depth is None:
            match = PIN_START.match(line)
            if match and match.group(1) == case["pin"]:
                pin_depth = depth
        if timing_depth is None and pin_depth is not None and re.match(r"^\s*timing\(\)\s*\{", line):
            timing_depth = depth
        if timing_depth is not None:
            timing_lines.append(line)
        else:
            out.append(line)
        depth += opened - closed
        if timing_depth is not None and depth == timing_depth:
            flush_timing()
            timing_depth = None
        if pin_depth is not None and depth == pin_depth:
            pin_depth = None
    if depth != 0:
        raise SystemExit("model_faults: the model's groups do not close")
    return "\n".join(out), changed


def write(arguments):
    views = pathlib.Path(arguments.views).resolve()
    readback = pathlib.Path(arguments.readback).resolve()
    out = pathlib.Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    for name, case in CASES.items():
        model = model_name(case["corner"], case["mode"])
        block = readback / f"{case['corner']}_block{MODE_SUFFIX[case['mode']]}.txt"
        for path in (views / model, block):
            if not path.is_file():
                raise SystemExit(f"model_faults: {path} is missing")
        text, changed = alter((views / model).read_text(), case)
        if changed == 0:
            raise SystemExit(f"model_faults: {model} has no {case['arc'] or 'timing'} tables on {case['pin']}")

        # The same parent session on the clean model and on the altered copy
        for copy in ("clean", "fault"):
            folder = out / name / copy
            (folder / "views").mkdir(parents=True)
            (folder / "readback").mkdir()
            for view in views.iterdir():
                if copy == "clean" or view.name != model:
                    (folder / "views" / view.name).symlink_to(view)
            if copy == "fault":
                (folder / "views" / model).write_text(text)
            shutil.copy(block, folder / "readback" / block.name)
            (folder / "session").write_text(f"{case['corner']} {case['mode']}\n")
        print(f"{name}: {model}, {case['pin']} {case['arc'] or 'every arc'}, {changed} value lines "
              f"lowered by {OFFSET_PS:.0f} ps")


def failures(folder):
    for path in (folder / "parent.status", folder / "parent.log"):
        if not path.is_file():
            raise SystemExit(f"model_faults: {path} is missing")
    status = int((folder / "parent.status").read_text().strip())
    found = [line for line in (folder / "parent.log").read_text().split("\n") if line.startswith("FAIL ")]
    return status, found


def group_worst_port(folder, group):
    # The port of the worst parent slack in the group's setup row of own paths
    for line in (folder / "parent.log").read_text().split("\n"):
        fields = line.split()
        if fields[:3] == [group, "setup", "own"] and len(fields) > 5:
            return fields[5]
    raise SystemExit(f"model_faults: {folder / 'parent.log'} has no setup row of {group}")


def judge(arguments):
    out = pathlib.Path(arguments.out)
    missed = []
    for name, case in CASES.items():
        clean_status, clean_found = failures(out / name / "clean")
        status, found = failures(out / name / "fault")
        if case["expected"] in clean_found:
            missed.append(name)
            print(f"FAIL {name}: the clean model already gives '{case['expected']}'")
        elif "group" in case and group_worst_port(out / name / "clean", case["group"]) == case["pin"]:
            missed.append(name)
            print(f"FAIL {name}: {case['pin']} sets the worst setup slack of {case['group']}")
        elif status != 0 and case["expected"] in found:
            print(f"pass {name}: read-back failed with '{case['expected']}' "
                  f"(clean model: exit {clean_status}, {len(clean_found)} failures)")
        else:
            missed.append(name)
            print(f"FAIL {name}: exit {status}, failures {found or 'none'}")
    print(f"readback-selftest: {len(CASES) - len(missed)} of {len(CASES)} faults seen")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--views", required=True)
    writer.add_argument("--readback", required=True)
    commands.add_parser("judge")
    arguments = parser.parse_args()
    if arguments.command == "write":
        write(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
