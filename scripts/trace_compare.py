#!/usr/bin/env python3
import argparse
import os
import re

from own_common import CheckFailed, described, main, need_file

CLOCKS = ("core_clk", "fab_clk")

# A trace with fewer rising edges of either clock is taken as empty.
MIN_EDGES = 100

PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*(//.*)?$")


# PORTS OF THE TOP
def top_ports(path, top):
    # Ports as the module header declares them, one a line, up to the header's closing ");".
    ports = {}
    inside = False
    with open(need_file(path, "top-level RTL")) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"^\s*module\s+{top}\b", line) is not None
                continue
            if line.strip().startswith(");"):
                break
            match = PORT_LINE.match(line)
            if match is None and re.match(r"^\s*(input|output|inout)\b", line):
                raise CheckFailed(f"unparsed port line in {path}: {line.strip()}")
            if match:
                direction, high, low, name = match.group(1), match.group(2), match.group(3), match.group(4)
                ports[name] = (direction, abs(int(high) - int(low)) + 1 if high else 1)
    if not ports:
        raise CheckFailed(f"no ports of {top} found in {path}")
    return ports


# VALUE-CHANGE DUMPS
class Dump:
    def __init__(self, path, what):
        self.path = need_file(path, what)
        self.what = what
        self.codes = {}
        self.widths = {}
        self.timescale = None
        self.last_time = None
        self.handle = open(self.path)
        self.line_number = 0
        self._header()

    def _fail(self, text):
        raise CheckFailed(f"{self.what} {self.path}, line {self.line_number}: {text}")

    def _words_until_end(self, words):
        while "$end" not in words:
            line = self.handle.readline()
            self.line_number += 1
            if not line:
                self._fail("header ends inside a section")
            words += line.split()
        return words[:words.index("$end")]

    def _header(self):
        while True:
            line = self.handle.readline()
            self.line_number += 1
            if not line:
                self._fail("no $enddefinitions")
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "$enddefinitions":
                break
            body = self._words_until_end(words[1:])
            if keyword == "$timescale":
                self.timescale = "".join(body)
            elif keyword == "$var":
                if len(body) < 4:
                    self._fail(f"short $var: {' '.join(body)}")
                width, code, name = int(body[1]), body[2], body[3]
                if name in self.widths:
                    self._fail(f"{name} declared twice")
                self.codes[code] = name
                self.widths[name] = width
            elif keyword not in ("$date", "$version", "$comment", "$scope", "$upscope"):
                self._fail(f"unknown header section {keyword}")
        if self.timescale is None:
            self._fail("no $timescale")

    def _value(self, bits, code):
        name = self.codes.get(code)
        if name is None:
            self._fail(f"value for an undeclared code {code}")
        width = self.widths[name]
        bits = bits.lower()
        if len(bits) > width or any(bit not in "01xz" for bit in bits):
            self._fail(f"value {bits} does not fit {name}")
        fill = bits[0] if bits[0] in "xz" else "0"
        return name, bits.rjust(width, fill)

    def blocks(self):
        # Yields each time with the changes made at it, in the order of the file.
        time = None
        changes = []
        for line in self.handle:
            self.line_number += 1
            line = line.strip()
            if not line:
                continue
            first = line[0]
            if first == "#":
                if not line[1:].isdigit():
                    self._fail(f"unparsed line: {line}")
                new_time = int(line[1:])
                if time is not None:
                    if new_time < time:
                        self._fail(f"time runs back from {time} to {new_time}")
                    yield time, changes
                time = new_time
                changes = []
            elif first in "01xzXZ":
                if time is None:
                    self._fail("value before the first time")
                changes.append(self._value(first, line[1:]))
            elif first in "bB":
                words = line[1:].split()
                if len(words) != 2 or time is None:
                    self._fail(f"unparsed line: {line}")
                changes.append(self._value(words[0], words[1]))
            elif line in ("$dumpvars", "$end", "$dumpall", "$dumpon", "$dumpoff") or line.startswith("$comment"):
                continue
            else:
                self._fail(f"unparsed line: {line}")
        if time is None:
            self._fail("no time in the trace")
        self.last_time = time
        yield time, changes
        self.handle.close()


# COMPARE
def describe_value(bits):
    if len(bits) == 1:
        return bits
    if set(bits) <= {"0", "1"}:
        return f"{len(bits)}'h{int(bits, 2):0{(len(bits) + 3) // 4}x}"
    return f"{len(bits)}'b{bits}"


def compare_dumps(report, reference_path, candidate_path, ports):
    """Samples every port just before and just after each edge of both clocks, in both traces."""
    reference = Dump(reference_path, "reference trace")
    candidate = Dump(candidate_path, "candidate trace")
    report.line(f"reference {described(reference_path, 'reference trace')}")
    report.line(f"candidate {described(candidate_path, 'candidate trace')}")

    # Both traces must hold every port of the top, at its width, and nothing else.
    for dump in (reference, candidate):
        missing = sorted(set(ports) - set(dump.widths))
        if missing:
            raise CheckFailed(f"{dump.what} lacks ports: {', '.join(missing)}")
        extra = sorted(set(dump.widths) - set(ports))
        if extra:
            raise CheckFailed(f"{dump.what} holds signals that are not ports of the top: {', '.join(extra)}")
        wrong = [name for name, (direction, width) in ports.items() if dump.widths[name] != width]
        if wrong:
            raise CheckFailed(f"{dump.what} has other widths than the RTL for: {', '.join(wrong)}")
    if reference.timescale != candidate.timescale:
        raise CheckFailed(f"timescales differ: {reference.timescale} and {candidate.timescale}")

    order = {name: index for index, name in enumerate(ports)}
    values = ({name: None for name in ports}, {name: None for name in ports})
    edges = ({clock: [0, 0] for clock in CLOCKS}, {clock: [0, 0] for clock in CLOCKS})
    differing = set()
    samples = 0
    failed_samples = 0
    failed_by_port = {}
    first = None

    def sample(time, edge_names, side):
        nonlocal samples, failed_samples, first
        samples += 1
        if not differing:
            return
        failed_samples += 1
        for name in differing:
            failed_by_port[name] = failed_by_port.get(name, 0) + 1
        if first is None:
            name = min(differing, key=order.get)
            first = (name, time, edge_names, side, values[0][name], values[1][name])

    streams = (reference.blocks(), candidate.blocks())
    pending = [next(streams[0], None), next(streams[1], None)]
    last_seen = [None, None]
    while pending[0] is not None or pending[1] is not None:
        time = min(block[0] for block in pending if block is not None)
        changes = [[], []]
        for side in (0, 1):
            if pending[side] is not None and pending[side][0] == time:
                changes[side] = pending[side][1]
                last_seen[side] = time
                pending[side] = next(streams[side], None)

        # Edges seen in either trace at this time.
        edge_names = []
        for side in (0, 1):
            for name, bits in changes[side]:
                if name in CLOCKS:
                    old = values[side][name]
                    if (old, bits) in (("0", "1"), ("1", "0")):
                        direction = "rising" if bits == "1" else "falling"
                        edges[side][name][bits == "0"] += 1
                        label = f"{direction} edge of {name}"
                        if label not in edge_names:
                            edge_names.append(label)

        # Once either trace has ended, the rest of the other is read for its end alone.
        ended = any(pending[side] is None and last_seen[side] != time for side in (0, 1))
        if edge_names and not ended:
            sample(time, edge_names, "before")
        touched = set()
        for side in (0, 1):
            for name, bits in changes[side]:
                values[side][name] = bits
                touched.add(name)
        for name in touched:
            if values[0][name] != values[1][name]:
                differing.add(name)
            else:
                differing.discard(name)
        if edge_names and not ended:
            sample(time, edge_names, "after")

    unit = reference.timescale
    report.line(f"{len(ports)} ports, {sum(width for direction, width in ports.values())} bits, time unit {unit}")
    for clock in CLOCKS:
        report.line(f"{clock}: {edges[0][clock][0]} rising and {edges[0][clock][1]} falling edges in the reference, "
                    f"{edges[1][clock][0]} and {edges[1][clock][1]} in the candidate")

    # An empty trace fails before any verdict on the values.
    for side, dump in enumerate((reference, candidate)):
        for clock in CLOCKS:
            if edges[side][clock][0] < MIN_EDGES:
                raise CheckFailed(f"{dump.what} has {edges[side][clock][0]} rising edges of {clock}, "
                                  f"fewer than {MIN_EDGES}")
    report.line(f"{samples} samples compared, before and after each edge")

    # A trace that stops early differs from its end on, so only a difference before that end is named.
    end = min(reference.last_time, candidate.last_time)
    same = True
    if first is not None and first[1] < end:
        name, time, edge_names, side, reference_bits, candidate_bits = first
        report.fail(f"first difference at {name}, time {time} x {unit}, {side} the {' and '.join(edge_names)}: "
                    f"reference {describe_value(reference_bits)}, candidate {describe_value(candidate_bits)}")
        report.line(f"{failed_samples} of {samples} samples differ, by port: " +
                    ", ".join(f"{port} {count}" for port, count in sorted(failed_by_port.items(),
                                                                          key=lambda item: order[item[0]])))
        same = False
    if reference.last_time != candidate.last_time:
        shorter = reference if reference.last_time < candidate.last_time else candidate
        report.fail(f"short trace: the reference ends at {reference.last_time}, the candidate at "
                    f"{candidate.last_time} (x {unit}), so the {shorter.what} stops early")
        same = False
    if same:
        report.line(f"every port equal at every sample, up to the end at {end} x {unit}")
    return same


def top_file(design_files, top):
    matches = [path for path in design_files if os.path.basename(path) == f"{top}.sv"]
    if len(matches) != 1:
        raise CheckFailed(f"no single file {top}.sv in the design's files")
    return matches[0]


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="compares the ports of two traces at every clock edge")
    parser.add_argument("--reference", required=True, help="value-change dump of the reference RTL")
    parser.add_argument("--candidate", required=True, help="value-change dump of the candidate RTL")
    parser.add_argument("--top-rtl", required=True, help="file of the top module, for its ports")
    parser.add_argument("--top", default="bushtit_vmc")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    def body(report):
        compare_dumps(report, args.reference, args.candidate, top_ports(args.top_rtl, args.top))

    main("trace compare", args.work, body)
