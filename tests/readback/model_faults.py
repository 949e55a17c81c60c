#!/usr/bin/env python3
# ==============================================================================
# model_faults.py : views with one fault for the read-back
# ==============================================================================

import argparse
import pathlib
import re
import shutil
import sys

# Every lowered arc is made faster or less demanding by this much, or by
# the port's reconvergence credit in the parent's table and a margin beyond
# it where that is more, since the read-back passes an output's arc within
# its credit and 5 ps
OFFSET_PS = 20.0
CREDIT_MARGIN_PS = 10.0

MODE_SUFFIX = {"func": "", "fast_func": "_fast", "shift": "_shift"}

# Each case changes one input of the parent's session:
#   lower    the tables of one arc of one model, by OFFSET_PS
#   drop     the timing groups of one arc of one model
#   timed    the block's table, which gains one timed port
#   capture  the mode view, which gives one output a second, other clock
# An arc of None takes every timing group of the pin. The expected lines are
# every failure that the parent must give, and * stands for a figure in ps.
CASES = {
    "setup_check": {
        "corner": "ss", "mode": "func", "change": "lower", "pin": "res_tready", "arc": "setup_rising",
        "tables": ("rise_constraint", "fall_constraint"),
        "expected": ("FAIL res_tready setup through the model is optimistic",),
    },
    "hold_check": {
        "corner": "ff", "mode": "func", "change": "lower", "pin": "res_tready", "arc": "hold_rising",
        "tables": ("rise_constraint", "fall_constraint"),
        "expected": ("FAIL res_tready hold through the model is optimistic",),
    },
    # The reset arc to spec_tready is lowered with the others
    "output_delay": {
        "corner": "ss", "mode": "shift", "change": "lower", "pin": "spec_tready", "arc": None,
        "tables": ("cell_rise", "cell_fall"),
        "expected": ("FAIL spec_tready setup through the model is optimistic",
                     "FAIL spec_tready setup from a reset pin through the model is optimistic"),
    },
    # A port that does not set its group's worst slack, so that only the
    # comparison port by port can see it
    "output_not_worst": {
        "corner": "ss", "mode": "func", "change": "lower", "pin": "res_tdata[0]", "arc": "rising_edge",
        "tables": ("cell_rise", "cell_fall"), "group": "res_out",
        "expected": ("FAIL res_tdata[0] setup through the model is optimistic",),
    },
    # The setup arc stays, so the port is still timed through the model
    "one_side_only": {
        "corner": "ff", "mode": "func", "change": "drop", "pin": "res_tready", "arc": "hold_rising",
        "expected": ("FAIL res_tready hold timed on one side only",),
    },
    # As if a mode view left test_mode free. The model has no arc on it, so
    # the port is lost through the model as well.
    "no_port_group": {
        "corner": "ss", "mode": "func", "change": "timed", "pin": "test_mode",
        "expected": ("FAIL port test_mode timed in the block but not through the model",
                     "FAIL port test_mode timed in the block but in no port group"),
    },
    # spec_tready gains a late output delay on hclk, so the combinational
    # path from rst_n (clk) misses under the bound between the clocks. Both
    # sides read the changed view, and the block's session runs again on it.
    "reset_crossing": {
        "corner": "ss", "mode": "shift", "change": "capture", "pin": "spec_tready", "clock": "hclk",
        "reset": "rst_n",
        "expected": ("FAIL rst_n setup from a reset pin of the other clock misses by * ps",
                     "FAIL spec_tready setup from a reset pin of the other clock misses by * ps"),
    },
}

PIN_START = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TABLE_START = re.compile(r"^\s*(\w+)\(\w*\)\s*\{")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def model_name(corner, mode):
    return f"prach_shift_{corner}.lib" if mode == "shift" else f"prach_{corner}.lib"


def lower_values(line, offset):
    # Only the quoted numbers of a values line change
    def shift_string(match):
        numbers = NUMBER.sub(lambda number: f"{float(number.group(0)) - offset:.2f}", match.group(1))
        return f'"{numbers}"'
    return re.sub(r'"([^"]*)"', shift_string, line)


# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

def alter(text, case, offset=OFFSET_PS):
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
        if wanted and case["change"] == "drop":
            changed += 1
            timing_lines.clear()
            return
        current = None
        for line in timing_lines:
            match = TABLE_START.match(line)
            if match:
                current = match.group(1)
            if wanted and current in case["tables"] and '"' in line and not line.lstrip().startswith("index_"):
                out.append(lower_values(line, offset))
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


# ------------------------------------------------------------------------------
# Block table and mode view
# ------------------------------------------------------------------------------

def add_timed_port(text, pin):
    lines = text.rstrip("\n").split("\n")
    if any(line.split()[:1] == ["timed"] and line.split()[1].strip("{}") == pin for line in lines):
        raise SystemExit(f"model_faults: the block already times {pin}")
    return "\n".join(lines + [f"timed {pin}"]) + "\n"


def add_capture(text, case):
    # The new delay leaves the registers behind the port half of the reset's
    # input delay to spare, and takes the reset path that much past the bound
    clock = case["clock"]
    period = re.search(rf"^create_clock -name {clock} -period (\S+)", text, re.M)
    reset = re.search(rf"^set_input_delay (\S+) .*-max .*\[get_ports \{{{re.escape(case['reset'])}\}}\]$", text, re.M)
    template = re.search(rf"^set_output_delay \S+( -clock \[get_clocks \{{{clock}\}}\] -max .*)\[get_ports \{{\S+\}}\]$",
                         text, re.M)
    if not (period and reset and template):
        raise SystemExit(f"model_faults: the mode view has no {clock} period, {case['reset']} input delay "
                         f"or {clock} output delay")
    delay = float(period.group(1)) - float(reset.group(1)) / 2
    line = f"set_output_delay {delay:.4f}{template.group(1)}[get_ports {{{case['pin']}}}]"
    return text.rstrip("\n") + "\n" + line + "\n", delay


# ------------------------------------------------------------------------------
# Copies of the views
# ------------------------------------------------------------------------------

# Largest reconvergence credit of the port's own rows in the parent's table
def port_credit(parent, case):
    if not parent.is_file():
        raise SystemExit(f"model_faults: {parent} is missing")
    group = case.get("group", case["pin"])
    credits = []
    for line in parent.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 9 and fields[0] == group and fields[2] == "own":
            try:
                credits.append(float(fields[8]))
            except ValueError:
                raise SystemExit(f"model_faults: {parent} has no credit in: {line}")
    if not credits:
        raise SystemExit(f"model_faults: {parent} has no row of {group}")
    return max(credits)


def fault(case, views, block):
    # The changed file, its folder, the sessions of the fault copy and a note
    if case["change"] in ("lower", "drop"):
        model = model_name(case["corner"], case["mode"])
        offset = OFFSET_PS
        if case["change"] == "lower":
            parent = block.with_name(block.name.replace("_block", "_parent"))
            offset = max(OFFSET_PS, port_credit(parent, case) + CREDIT_MARGIN_PS)
        text, changed = alter((views / model).read_text(), case, offset)
        arc = case["arc"] or "timing"
        if changed == 0:
            raise SystemExit(f"model_faults: {model} has no {arc} tables on {case['pin']}")
        if case["change"] == "lower":
            note = f"{model}, {case['pin']} {case['arc'] or 'every arc'}, {changed} value lines lowered by {offset:.1f} ps"
        else:
            note = f"{model}, {case['pin']} {arc}, {changed} timing groups dropped"
        return "views", model, text, "parent", note
    if case["change"] == "timed":
        text = add_timed_port(block.read_text(), case["pin"])
        return "readback", block.name, text, "parent", f"{block.name}, {case['pin']} timed"
    view = f"prach_{case['mode']}.sdc"
    if not (views / view).is_file():
        raise SystemExit(f"model_faults: {views / view} is missing")
    text, delay = add_capture((views / view).read_text(), case)
    note = f"{view}, {case['pin']} output delay of {delay:.0f} ps on {case['clock']}"
    return "views", view, text, "block parent", note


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
        place, changed_name, text, sides, note = fault(case, views, block)

        # The clean copy runs the parent alone on the block's own table. A
        # fault copy that times the block again gets no table to start from.
        for copy in ("clean", "fault"):
            folder = out / name / copy
            (folder / "views").mkdir(parents=True)
            (folder / "readback").mkdir()
            changed = copy == "fault"
            for view in views.iterdir():
                if not (changed and place == "views" and view.name == changed_name):
                    (folder / "views" / view.name).symlink_to(view)
            copy_sides = sides if changed else "parent"
            if "block" not in copy_sides:
                shutil.copy(block, folder / "readback" / block.name)
            if changed:
                (folder / place / changed_name).write_text(text)
            (folder / "session").write_text(f"{case['corner']} {case['mode']} {copy_sides}\n")
        print(f"{name}: {note}")


# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------

def session(folder, side):
    for path in (folder / f"{side}.status", folder / f"{side}.log"):
        if not path.is_file():
            raise SystemExit(f"model_faults: {path} is missing")
    status = int((folder / f"{side}.status").read_text().strip())
    log = (folder / f"{side}.log").read_text().split("\n")
    return status, log


def failure_lines(log):
    return [line for line in log if line.startswith("FAIL ")]


def expected_pattern(expected):
    return re.compile(r"\d+(?:\.\d+)?".join(re.escape(part) for part in expected.split("*")))


def group_worst_port(log, group):
    # The port of the worst parent slack in the group's setup row of own paths
    for line in log:
        fields = line.split()
        if fields[:3] == [group, "setup", "own"] and len(fields) > 5:
            return fields[5]
    raise SystemExit(f"model_faults: the clean parent's log has no setup row of {group}")


def verdict(out, name, case):
    # None when the case passes, else the reason
    clean_status, clean_log = session(out / name / "clean", "parent")
    if clean_status != 0 or failure_lines(clean_log):
        return f"the clean views fail, exit {clean_status}, failures {failure_lines(clean_log) or 'none'}"
    if "group" in case and group_worst_port(clean_log, case["group"]) == case["pin"]:
        return f"{case['pin']} sets the worst setup slack of {case['group']}"

    folder = out / name / "fault"
    sides = (folder / "session").read_text().split()[2:]
    if "block" in sides:
        block_status, block_log = session(folder, "block")
        if block_status != 0:
            return f"the block's session on the fault exits {block_status}: {' '.join(block_log[-3:])}"
    status, log = session(folder, "parent")
    found = failure_lines(log)
    patterns = [expected_pattern(expected) for expected in case["expected"]]
    missing = [expected for expected, pattern in zip(case["expected"], patterns)
               if not any(pattern.fullmatch(line) for line in found)]
    others = [line for line in found if not any(pattern.fullmatch(line) for pattern in patterns)]
    counted = any(re.search(rf"readback: {len(found)} failures at [A-Z]+$", line) for line in log)
    if status == 0 or not found:
        return f"exit {status}, failures {found or 'none'}"
    if missing or others:
        return f"missing {missing or 'none'}, other failures {others or 'none'}"
    if not counted:
        return f"the session ends without its count of {len(found)} failures"
    return None


def judge(arguments):
    out = pathlib.Path(arguments.out)
    missed = []
    for name, case in CASES.items():
        reason = verdict(out, name, case)
        if reason is None:
            _, log = session(out / name / "fault", "parent")
            print(f"pass {name}: read-back failed with")
            for line in failure_lines(log):
                print(f"    {line}")
        else:
            missed.append(name)
            print(f"FAIL {name}: {reason}")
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
