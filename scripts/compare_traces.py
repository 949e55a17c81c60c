#!/usr/bin/env python3
# ==============================================================================
# compare_traces.py : port traces of two RTL trees compared
# ==============================================================================

import argparse
import json
import multiprocessing
import pathlib
import re
import sys

HEADER = "# prach port trace"
RUN_PATTERN = re.compile(r"^# run test=(\S+) seed=(\d+) period_ns=([0-9.]+)$")
PORTS_PATTERN = re.compile(r"^# ports((?: [a-z_]+:[1-9][0-9]*)+)$")
END_PATTERN = re.compile(r"^# end (\d+)$")
TIMEOUT_STATUS = 124


class TraceError(Exception):
    pass


# ------------------------------------------------------------------------------
# Runs of the bench
# ------------------------------------------------------------------------------

# One bench serves both designs, and designs with the same files would make
# the comparison pass without meaning
def bench_runs(reference_design, current_design):
    designs = [json.loads(pathlib.Path(design).read_text()) for design in (reference_design, current_design)]
    if designs[0]["bench"] != designs[1]["bench"]:
        sys.exit(f"compare_traces: {reference_design} and {current_design} give different benches")
    if designs[0]["files"] == designs[1]["files"]:
        sys.exit(f"compare_traces: {reference_design} and {current_design} list the same RTL files")
    runs = []
    for plusargs in designs[0]["bench"]["plusargs"]:
        words = dict(word[1:].split("=", 1) for word in plusargs.split())
        runs.append((words["test"], int(words.get("seed", 1))))
    if len({test for test, _ in runs}) != len(runs):
        sys.exit("compare_traces: two bench runs share a test name")
    return runs


def run_problems(folder, test, label):
    problems = []
    status_file = folder / f"{test}.status"
    log_file = folder / f"{test}.log"
    if not status_file.is_file():
        problems.append(f"{label} run has no exit status")
    else:
        status = status_file.read_text().strip()
        if status == str(TIMEOUT_STATUS):
            problems.append(f"{label} run timed out")
        elif status != "0":
            problems.append(f"{label} run ended with exit status {status or 'missing'}")
    if not log_file.is_file():
        problems.append(f"{label} run has no log")
    else:
        lines = log_file.read_text(errors="replace").splitlines()
        if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
            problems.append(f"{label} bench run did not end in BENCH PASS")
    return problems


# ------------------------------------------------------------------------------
# Trace reading
# ------------------------------------------------------------------------------

class Trace:
    def __init__(self, path, test, seed, period):
        self.path = path
        if not path.is_file():
            raise TraceError(f"no trace {path}")
        self.file = open(path)
        self.number = 0

        if self.next_line() != HEADER:
            raise TraceError(f"{path}: no trace header")
        run = RUN_PATTERN.match(self.next_line())
        if not run:
            raise TraceError(f"{path}: no run line")
        if run.group(1) != test or int(run.group(2)) != seed or abs(float(run.group(3)) - float(period)) > 1e-6:
            raise TraceError(f"{path}: traced test {run.group(1)}, seed {run.group(2)}, period {run.group(3)} ns, "
                             f"expected {test}, {seed}, {period} ns")
        ports = PORTS_PATTERN.match(self.next_line())
        if not ports:
            raise TraceError(f"{path}: no port line")
        self.ports = [(name, int(width)) for name, width in
                      (field.split(":") for field in ports.group(1).split())]
        self.names = [name for name, _ in self.ports]
        fields = "".join(f" ([01xz]{{{width}}})" for _, width in self.ports)
        self.pattern = re.compile(rf"(\d+){fields}")
        self.clocks = [self.names.index("clk"), self.names.index("hclk")]
        self.end_time = None

    def next_line(self):
        line = self.file.readline()
        if not line.endswith("\n"):
            raise TraceError(f"{self.path}: ends without its end mark after line {self.number}")
        self.number += 1
        return line.rstrip("\n")

    # Yields each line before the end mark, which must close the file
    def lines(self):
        while True:
            line = self.next_line()
            end = END_PATTERN.match(line)
            if end:
                self.end_time = int(end.group(1))
                if self.file.readline():
                    raise TraceError(f"{self.path}: lines after the end mark at line {self.number}")
                self.file.close()
                return
            yield line

    def parse(self, line):
        match = self.pattern.fullmatch(line)
        if not match:
            raise TraceError(f"{self.path}: line {self.number} not understood")
        return int(match.group(1)), match.groups()[1:]


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def shown(value):
    if set(value) <= {"0", "1"} and len(value) > 1:
        return f"{len(value)}'h{int(value, 2):0{(len(value) + 3) // 4}x}"
    return f"{len(value)}'b{value}"


def difference(names, time, reference, current, labels):
    ports = [index for index in range(len(names)) if reference[index] != current[index]]
    if not ports:
        return f"time {time} ps, a line on one side only, with the values of the other"
    first = ports[0]
    text = (f"time {time} ps, port {names[first]}: {labels[0]} {shown(reference[first])}, "
            f"{labels[1]} {shown(current[first])}")
    if len(ports) > 1:
        text += f" (also {', '.join(names[index] for index in ports[1:])})"
    return text


# Returns the edges compared and None, or the first difference
def compare(reference, current, labels):
    if reference.ports != current.ports:
        return 0, "the traces list different ports"
    clocks = reference.clocks
    edges = 0
    last_time = -1
    values = None
    reference_lines = reference.lines()
    current_lines = current.lines()

    while True:
        reference_line = next(reference_lines, None)
        current_line = next(current_lines, None)
        if reference_line is None and current_line is None:
            break
        if reference_line == current_line:
            time, new_values = reference.parse(reference_line)
            if time < last_time:
                raise TraceError(f"{reference.path}: time goes back at line {reference.number}")
            if values is not None:
                edges += sum(new_values[index] != values[index] for index in clocks)
            last_time, values = time, new_values
            continue

        # A line stands for a change at its time, so the side without one at
        # the earlier time still holds its previous values there
        reference_time, reference_values = reference.parse(reference_line) if reference_line else (None, values)
        current_time, current_values = current.parse(current_line) if current_line else (None, values)
        if current_time is None or (reference_time is not None and reference_time < current_time):
            time, current_values = reference_time, values
        elif reference_time is None or current_time < reference_time:
            time, reference_values = current_time, values
        else:
            time = reference_time
        if values is None and reference_time != current_time:
            return edges, f"the traces start at {reference_time} and {current_time} ps"
        return edges, difference(reference.names, time, reference_values, current_values, labels)

    if reference.end_time != current.end_time:
        return edges, (f"the bench ended at {reference.end_time} ps with the {labels[0]} RTL "
                       f"and at {current.end_time} ps with the {labels[1]} RTL")
    return edges, None


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def check_run(reference_folder, current_folder, labels, period, test, seed):
    problems = run_problems(reference_folder / period, test, labels[0])
    problems += run_problems(current_folder / period, test, labels[1])

    # The traces are compared even after a failed run, since the first
    # difference usually explains the failure
    edges = 0
    try:
        reference = Trace(reference_folder / period / f"{test}.trace", test, seed, period)
        current = Trace(current_folder / period / f"{test}.trace", test, seed, period)
        edges, found = compare(reference, current, labels)
        if found:
            problems.insert(0, found)
    except TraceError as error:
        problems.append(str(error))
    return [f"TRACE COMPARE FAIL: run {test} at {period} ns, {problem}" for problem in problems], edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, type=pathlib.Path)
    parser.add_argument("--current", required=True, type=pathlib.Path)
    parser.add_argument("--reference-design", required=True)
    parser.add_argument("--current-design", required=True)
    parser.add_argument("--reference-label", default="reference")
    parser.add_argument("--current-label", default="current")
    parser.add_argument("--periods", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    labels = (args.reference_label, args.current_label)

    runs = [(args.reference, args.current, labels, period, test, seed)
            for period in args.periods for test, seed in bench_runs(args.reference_design, args.current_design)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.starmap(check_run, runs)

    failed = 0
    total_edges = 0
    for lines, edges in results:
        for line in lines:
            print(line)
        failed += bool(lines)
        total_edges += edges
    if failed:
        print(f"TRACE COMPARE FAIL: {failed} of {len(runs)} runs differ or did not complete, {total_edges} edges compared")
        return 1
    print(f"TRACE COMPARE PASS: {len(runs)} runs, {total_edges} edges compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
