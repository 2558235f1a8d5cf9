#!/usr/bin/env python3
import argparse
import os
import re
import shlex

from own_common import (CheckFailed, cell_models_of_rtl, copy_rtl, design, macro_models, main, need_file, run,
                        rtl_files, simulator)

parser = argparse.ArgumentParser(description="no multiplier input moves in the idle run")
parser.add_argument("--work", default="build/own/mul_idle")
parser.add_argument("--patch", help="a change from tests/cases, applied to a copy of the RTL")
parser.add_argument("--module", default="vmc_mul")
parser.add_argument("--reset", default="rst_n", help="the design's synchronized core reset")
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()

BENCH_TOP = "bushtit_vmc_tb"
DUT = f"{BENCH_TOP}.dut"


# INSTANCES
# The elaborated hierarchy, not the RTL text, tells which instances exist: generate branches and sharing
# parameters decide how many multipliers there are.
def multiplier_instances(rtl_dir):
    files = cell_models_of_rtl() + macro_models() + rtl_files(rtl_dir)
    listing = os.path.abspath(f"{args.work}/modules.txt")
    if os.path.exists(listing):
        os.remove(listing)
    script = (f"read_slang --keep-hierarchy {' '.join(shlex.quote(path) for path in files)} --top bushtit_vmc; "
              f"tee -q -o {listing} ls")
    code, _ = run(["yosys", "-q", "-p", script], f"{args.work}/elaborate.log", args.timeout)
    if code != 0:
        raise CheckFailed(f"elaboration failed, see {args.work}/elaborate.log")
    paths = []
    for line in open(need_file(listing, "module list")):
        match = re.match(r"\s*" + re.escape(args.module) + r"\$bushtit_vmc\.(\S+)$", line)
        if match:
            paths.append(match.group(1))
    if not paths:
        raise CheckFailed(f"no instance of {args.module} in the elaborated design")
    return sorted(paths)


def module_inputs(rtl_dir):
    text = open(need_file(os.path.join(rtl_dir, f"{args.module}.sv"), f"{args.module} source")).read()
    header = text[text.index("module " + args.module):text.index(");")]
    inputs = re.findall(r"input\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", header)
    if not inputs:
        raise CheckFailed(f"no inputs found in the header of {args.module}")
    return inputs


# WAVEFORM
def read_vcd(path, wanted):
    codes = {}
    scope = []
    changes = {}
    unit_ns = None
    with open(need_file(path, "waveform")) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                while "$end" not in words:
                    words += next(handle).split()
                match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)$", " ".join(words[1:words.index("$end")]))
                if not match:
                    raise CheckFailed(f"unparsed time scale in {path}: {line.strip()}")
                unit_ns = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1, "ps": 1e-3,
                                                 "fs": 1e-6}[match.group(2)]
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope + [words[4]])
                if name in wanted:
                    codes.setdefault(words[3], []).append((name, int(words[2])))
            elif words[0] == "$enddefinitions":
                break
        time = 0
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line[0] == "#":
                time = int(line[1:])
            elif line[0] in "bB":
                value, code = line[1:].split()
                if code in codes:
                    for name, width in codes[code]:
                        changes.setdefault(name, []).append((time, extend(value.lower(), width)))
            elif line[0] in "01xzXZ" and line[1:] in codes:
                for name, width in codes[line[1:]]:
                    changes.setdefault(name, []).append((time, line[0].lower()))
    if unit_ns is None:
        raise CheckFailed(f"no time scale in {path}")
    found = {name for entries in codes.values() for name, _ in entries}
    return found, changes, unit_ns, time


def extend(value, width):
    fill = value[0] if value[0] in "xz" else "0"
    return value.rjust(width, fill)[-width:]


def body(report):
    rtl_dir = "rtl"
    if args.patch:
        rtl_dir = copy_rtl(args.patch, args.work)
        report.line(f"RTL patched with {args.patch}")

    instances = multiplier_instances(rtl_dir)
    inputs = module_inputs(rtl_dir)
    report.line(f"{len(instances)} instances of {args.module}, inputs {', '.join(inputs)}")

    # IDLE RUN
    files = cell_models_of_rtl() + macro_models() + rtl_files(rtl_dir) + design()["bench"]["files"]
    vcd = f"{args.work}/idle.vcd"
    log = f"{args.work}/idle.log"
    if os.path.exists(vcd):
        os.remove(vcd)
    code, text = run(simulator(BENCH_TOP, files, ["+test=idle"], vcd=vcd), log, args.timeout)
    if code != 0 or "BENCH PASS" not in text:
        raise CheckFailed(f"the idle run did not pass (exit code {code}), see {log}")

    # TOGGLES AFTER RESET
    reset = f"{DUT}.{args.reset}"
    wanted = {reset} | {f"{DUT}.{path}.{port}" for path in instances for port in inputs}
    found, changes, unit_ns, last = read_vcd(vcd, wanted)
    if reset not in found:
        raise CheckFailed(f"{reset} is not in the waveform")
    releases = [time for time, value in changes.get(reset, []) if value == "1"]
    if not releases:
        raise CheckFailed(f"{reset} never rises in the idle run")
    start = releases[-1]
    report.line(f"idle run: {args.reset} rises at {start * unit_ns:.1f} ns, inputs watched from there to "
                f"{last * unit_ns:.1f} ns")

    total = 0
    width = 0
    unknown = 0
    for path in instances:
        moved = []
        for port in inputs:
            name = f"{DUT}.{path}.{port}"
            if name not in found:
                raise CheckFailed(f"{name} is not in the waveform")
            history = changes.get(name, [])
            before = [value for time, value in history if time <= start]
            after = [value for time, value in history if time > start]
            bits = 0
            previous = before[-1] if before else None
            if previous is not None:
                width += len(previous)
                unknown += sum(1 for bit in previous if bit in "xz")
            for value in after:
                if previous is not None:
                    bits += sum(1 for old, new in zip(previous, value) if old != new)
                previous = value
            if bits:
                moved.append(f"{port} {bits}")
                total += bits
        if moved:
            report.fail(f"{path}: bit changes after reset: {', '.join(moved)}")
        else:
            report.line(f"{path}: no input bit changes after reset")
    report.line(f"{total} input bit changes over {len(instances)} multipliers; at release {unknown} of {width} input "
                f"bits were unknown, which the four-state run counts as held")


main("operand isolation", args.work, body)
