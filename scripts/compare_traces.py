#!/usr/bin/env python3
# ==============================================================================
# compare_traces.py : port traces of two RTL versions compared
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

def bench_runs(design):
    runs = []
    for plusargs in json.loads(pathlib.Path(design).read_text())["bench"]["plusargs"]:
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
# Release change: masked read bits, accepted checks and G2 cases
# ------------------------------------------------------------------------------

BENCH_ERROR_PATTERN = re.compile(r"^\[\d+\] ERROR: (.*)$")
BENCH_COUNT_PATTERN = re.compile(r"^(\d+) check\(s\) failed in test \S+$")
MARK_PATTERN = re.compile(r"^BENCH MARK (\S+) (\d+)$")
FAULT_PATTERN = re.compile(r"\b(ERROR|FATAL|Error|Fatal)\b")


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


# Returns the problems and the number of accepted failing checks
def accepted_run_problems(folder, test, label, prefix):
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
        return problems + [f"{label} run has no log"], 0

    lines = log_file.read_text(errors="replace").splitlines()
    passed = "BENCH PASS" in lines
    failed = "BENCH FAIL" in lines
    accepted = 0
    others = []
    for line in lines:
        check = BENCH_ERROR_PATTERN.match(line)
        if check and check.group(1).startswith(prefix):
            accepted += 1
        elif FAULT_PATTERN.search(line):
            others.append(line)
    counts = [int(match.group(1)) for match in map(BENCH_COUNT_PATTERN.match, lines) if match]

    if passed == failed:
        problems.append(f"{label} bench run ended in neither BENCH PASS nor BENCH FAIL")
    if others:
        problems.append(f"{label} run has {counted(len(others), 'failure')} without the prefix, first: {others[0]}")
    elif failed and counts != [accepted]:
        problems.append(f"{label} bench run counted {counts[0] if counts else 'no'} failed checks, "
                        f"{accepted} with the prefix")
    return problems, accepted


def bench_marks(folder, test):
    log_file = folder / f"{test}.log"
    if not log_file.is_file():
        return []
    return [(match.group(1), int(match.group(2))) for match in
            map(MARK_PATTERN.match, log_file.read_text(errors="replace").splitlines()) if match]


# Returns the (g2_case, g2_end) time pairs of one bench and its problems
def g2_pairs(marks, label):
    pairs = []
    opened = None
    for name, time in marks:
        if name == "g2_case" and opened is None:
            opened = time
        elif name == "g2_end" and opened is not None and time >= opened:
            pairs.append((opened, time))
            opened = None
        elif name in ("g2_case", "g2_end"):
            return pairs, [f"{label} bench gave {name} at {time} ps out of order"]
        else:
            return pairs, [f"{label} bench gave the unknown mark {name} at {time} ps"]
    if opened is not None:
        return pairs, [f"{label} bench gave g2_case at {opened} ps without its g2_end"]
    return pairs, []


def shown_mark(marks, index):
    return f"{marks[index][0]} at {marks[index][1]} ps" if index < len(marks) else "no mark"


def mark_problems(reference_marks, current_marks, labels, limit):
    before = [[mark for mark in marks if limit is None or mark[1] < limit] for marks in (reference_marks, current_marks)]
    if before[0] == before[1]:
        return []
    index = next(index for index in range(max(map(len, before)))
                 if index >= min(map(len, before)) or before[0][index] != before[1][index])
    where = f"before the first difference at {limit} ps" if limit is not None else "in a run whose traces agree"
    return [f"the marks differ {where}: {labels[0]} {shown_mark(before[0], index)}, "
            f"{labels[1]} {shown_mark(before[1], index)}"]


# Follows the AHB transfers of the reference trace, so that the read data of
# one register is known in each data phase
class ReadMask:
    def __init__(self, names, address, high, low):
        self.clock = names.index("hclk")
        self.select = names.index("ahb_hsel")
        self.address = names.index("ahb_haddr")
        self.transfer = names.index("ahb_htrans")
        self.write = names.index("ahb_hwrite")
        self.ready = names.index("ahb_hready")
        self.data = names.index("ahb_hrdata")
        self.word = format(address >> 2, "010b")
        self.high = high
        self.low = low
        self.active = False
        self.reads = 0

    # The address phase is sampled from the values before the hclk edge
    def step(self, before, after):
        if before is None or before[self.clock] != "0" or after[self.clock] != "1" or before[self.ready] != "1":
            return
        self.active = (before[self.select] == "1" and before[self.transfer][0] == "1" and before[self.write] == "0"
                       and before[self.address][:10] == self.word)
        self.reads += self.active

    def apply(self, values):
        if not self.active:
            return values
        data = values[self.data]
        first = len(data) - 1 - self.high
        last = len(data) - self.low
        return values[:self.data] + (data[:first] + "-" * (last - first) + data[last:],) + values[self.data + 1:]


def masked_difference(names, time, reference, current, mask, labels):
    masked_reference = mask.apply(reference)
    masked_current = mask.apply(current)
    ports = [index for index in range(len(names)) if masked_reference[index] != masked_current[index]]
    first = ports[0]
    text = (f"time {time} ps, port {names[first]}: {labels[0]} {shown(reference[first])}, "
            f"{labels[1]} {shown(current[first])}")
    if len(ports) > 1:
        text += f" (also {', '.join(names[index] for index in ports[1:])})"
    return text


# Returns the edges compared, and the first difference with its time, or
# None. Lines stand for changes, so either side can hold a line that the
# other lacks when the difference sits in masked bits alone.
def compare_masked(reference, current, labels, mask):
    if reference.ports != current.ports:
        return 0, "the traces list different ports", None
    clocks = reference.clocks
    edges = 0
    last_time = -1
    reference_values = current_values = None
    reference_lines = reference.lines()
    current_lines = current.lines()
    reference_line = next(reference_lines, None)
    current_line = next(current_lines, None)

    while reference_line is not None or current_line is not None:
        if reference_line == current_line:
            time, values = reference.parse(reference_line)
            reference_time = current_time = time
            new_reference = new_current = values
        else:
            reference_time, new_reference = reference.parse(reference_line) if reference_line else (None, None)
            current_time, new_current = current.parse(current_line) if current_line else (None, None)
            time = min(value for value in (reference_time, current_time) if value is not None)
            if reference_time != time:
                new_reference = reference_values
            if current_time != time:
                new_current = current_values
            if new_reference is None or new_current is None:
                return edges, f"the traces start at {reference_time} and {current_time} ps", None
        if time < last_time:
            return edges, f"time goes back to {time} ps", None

        mask.step(reference_values, new_reference)
        if new_reference != new_current and mask.apply(new_reference) != mask.apply(new_current):
            return edges, masked_difference(reference.names, time, new_reference, new_current, mask, labels), time
        if reference_values is not None:
            edges += sum(new_reference[index] != reference_values[index] for index in clocks)
        last_time, reference_values, current_values = time, new_reference, new_current
        if reference_time == time:
            reference_line = next(reference_lines, None)
        if current_time == time:
            current_line = next(current_lines, None)

    if reference.end_time != current.end_time:
        return edges, (f"the bench ended at {reference.end_time} ps with the {labels[0]} RTL "
                       f"and at {current.end_time} ps with the {labels[1]} RTL"), None
    return edges, None, None


# The G2 marks come from the current side's bench. The reference side's
# marks need only agree up to the first difference, since its bench can
# take another course after it.
def check_masked_run(reference_folder, current_folder, labels, period, test, seed, options):
    problems, accepted = accepted_run_problems(reference_folder / period, test, labels[0], options.accept_prefix)
    problems += run_problems(current_folder / period, test, labels[1])
    reference_marks = bench_marks(reference_folder / period, test)
    current_marks = bench_marks(current_folder / period, test)
    pairs, pair_problems = g2_pairs(current_marks, labels[1])
    problems += pair_problems

    edges = 0
    reads = 0
    ended = None
    passed = len(pairs)
    try:
        reference = Trace(reference_folder / period / f"{test}.trace", test, seed, period)
        current = Trace(current_folder / period / f"{test}.trace", test, seed, period)
        mask = ReadMask(reference.names, *options.mask_read)
        edges, found, time = compare_masked(reference, current, labels, mask)
        reads = mask.reads
        case = next((start for start, end in pairs if time is not None and start <= time <= end), None)
        if found and case is not None:
            ended = (case, time, found.split(": ", 1)[0].split(", ", 1)[1])
            passed = sum(end < time for _, end in pairs)

            # The rest of each trace is read for its end mark alone
            for _ in reference.lines():
                pass
            for _ in current.lines():
                pass
        elif found:
            problems.insert(0, found + (", outside every G2 case" if time is not None else ""))
        if not found or time is not None:
            problems += mark_problems(reference_marks, current_marks, labels, time)
    except TraceError as error:
        problems.append(str(error))
    return problems, edges, reads, accepted, passed, ended


def mask_read(text):
    address, high, low = text.split(":")
    return int(address, 0), int(high), int(low)


def main_masked(args, runs):
    labels = (args.reference_label, args.current_label)
    high, low = args.mask_read[1:]
    print(f"TRACE COMPARE ECO RULE: each run is compared through its G2 marks while the traces agree. "
          f"A difference that first appears between a g2_case mark and its g2_end ends that run's comparison "
          f"as a G2 case. A difference anywhere else, a g2_case without its g2_end in the {labels[1]} bench, "
          f"or marks that differ between the two sides before the first difference fail the run. "
          f"VERSION bits {high}:{low} are masked, and failed checks of {labels[0]} pass only with the prefix "
          f"\"{args.accept_prefix}\".")
    work = [(args.reference, args.current, labels, period, test, seed, args)
            for period, test, seed in runs]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.starmap(check_masked_run, work)

    failed = 0
    totals = [0, 0, 0, 0]
    ends = []
    for (period, test, _), (problems, edges, reads, accepted, passed, ended) in zip(runs, results):
        where = f"run {test} at {period} ns"
        totals = [totals[0] + edges, totals[1] + reads, totals[2] + accepted, totals[3] + passed]
        if problems:
            failed += 1
            print(f"TRACE COMPARE ECO FAIL: {where}, {'; '.join(problems)}")
            continue
        line = (f"TRACE COMPARE ECO PASS: {where}, {edges} edges compared, {counted(passed, 'G2 case')} passed "
                f"with the traces agreeing, {counted(reads, 'VERSION read')} masked, "
                f"{counted(accepted, 'failed check')} of {labels[0]} accepted")
        if ended is not None:
            line += f", ended by the G2 case at {ended[0]} ps (first difference at {ended[1]} ps, {ended[2]})"
            ends.append(f"{where} at {ended[0]} ps")
        print(line)

    summary = (f"{totals[0]} edges compared, {counted(totals[3], 'G2 case')} passed with the traces agreeing, "
               f"{counted(totals[1], 'VERSION read')} masked, {counted(totals[2], 'failed check')} of {labels[0]} "
               f"accepted, G2 cases that ended a run: {', '.join(ends) or 'none'}")
    if failed:
        print(f"TRACE COMPARE ECO FAIL: {failed} of {len(runs)} runs differ or did not complete, {summary}")
        return 1
    print(f"TRACE COMPARE ECO PASS: {len(runs)} runs, {summary}")
    return 0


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
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--reference", required=True, type=pathlib.Path)
    parser.add_argument("--current", required=True, type=pathlib.Path)
    parser.add_argument("--reference-label", default="reference")
    parser.add_argument("--current-label", default="current")
    parser.add_argument("--periods", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--tests", nargs="+")
    parser.add_argument("--eco", action="store_true")
    parser.add_argument("--accept-prefix")
    parser.add_argument("--mask-read", type=mask_read)
    args = parser.parse_args()
    labels = (args.reference_label, args.current_label)

    selected = [(test, seed) for test, seed in bench_runs(args.design) if not args.tests or test in args.tests]
    if args.tests and len(selected) != len(args.tests):
        sys.exit("compare_traces: a test given is not a bench run")
    if args.eco:
        if args.accept_prefix is None or args.mask_read is None:
            sys.exit("compare_traces: --eco needs --accept-prefix and --mask-read")
        return main_masked(args, [(period, test, seed) for period in args.periods for test, seed in selected])

    runs = [(args.reference, args.current, labels, period, test, seed)
            for period in args.periods for test, seed in selected]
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
