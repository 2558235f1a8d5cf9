#!/usr/bin/env python3
import argparse
import re
import shlex
import time

from own_common import (CheckFailed, cell_models_of_rtl, copy_rtl, design, macro_models, main, need_env, need_file, run,
                        rtl_files)

parser = argparse.ArgumentParser(description="testbench runs with extra simulator options, over several seeds")
parser.add_argument("--work", required=True)
parser.add_argument("--options", required=True, help="simulator options, with {seed} and {design} filled in")
parser.add_argument("--seeds", type=int, nargs="+", required=True)
parser.add_argument("--run", action="append", required=True, help="plusargs of one testbench run")
parser.add_argument("--windows", action="store_true",
                    help="over all runs, each reset window must be seen at both of its ends")
parser.add_argument("--phases", action="store_true",
                    help="in each run, the bridge's address phases must meet every eighth of the core cycle")
parser.add_argument("--patch", help="a change from tests/cases, applied to a copy of the RTL")
parser.add_argument("--timeout", type=int, default=300)
parser.add_argument("--bench-top", help="another bench of the design's top, in place of the design description's")
parser.add_argument("--bench-files", nargs="+", help="the files of --bench-top, packages first")
args = parser.parse_args()
if bool(args.bench_top) != bool(args.bench_files):
    parser.error("--bench-top and --bench-files go together")

# "WINDOW core_entry 2:5 3:4 open:1" counts the resets that ended at each edge of the window, and those that the
# ports could not place.
WINDOW_LINE = re.compile(r"^WINDOW (\w+) (\d+):(\d+) (\d+):(\d+) open:(\d+)$", re.M)
WINDOWS = ["core_entry", "core_leave", "fab_entry", "fab_leave"]

# "PHASES 12 9 ..." counts the address phases taken in each eighth of the core cycle, from its rising edge on.
PHASES_LINE = re.compile(r"^PHASES((?: \d+){8})$", re.M)


def bench_top():
    return args.bench_top or design()["bench"]["top"]


def bench_files(rtl_dir):
    files = args.bench_files or design()["bench"]["files"]
    return (cell_models_of_rtl() + macro_models() + rtl_files(rtl_dir) +
            [need_file(path, "testbench") for path in files])


def command(seed, plusargs, rtl_dir):
    words = shlex.split(need_env("SIM_CMD"))
    words += [word.format(seed=seed, design=design()["top"]) for word in shlex.split(args.options)]
    words += bench_files(rtl_dir)
    words += [word.format(top=bench_top()) for word in shlex.split(need_env("SIM_TOP_FLAGS"))]
    return words + shlex.split(plusargs)


def body(report):
    rtl_dir = "rtl"
    if args.patch:
        rtl_dir = copy_rtl(args.patch, args.work)
        report.line(f"RTL patched with {args.patch}")

    totals = {}
    failed = 0
    for plusargs in args.run:
        for seed in args.seeds:
            name = "_".join(word.lstrip("+").replace("=", "") for word in shlex.split(plusargs)) + f"_seed{seed}"
            log = f"{args.work}/{name}.log"
            start = time.monotonic()
            code, text = run(command(seed, plusargs, rtl_dir), log, args.timeout)
            seconds = time.monotonic() - start
            # The log starts with the command line.
            lines = [line for line in text.splitlines()[1:] if line.strip()]
            problems = [line.strip() for line in lines if "fail" in line.lower()]
            passed = code == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" and not problems
            if passed:
                report.line(f"pass {plusargs} seed {seed} ({seconds:.1f} s)")
            else:
                report.fail(f"{plusargs} seed {seed}: exit code {code}, see {log}")
                for line in problems[:4]:
                    report.line(f"    {line}")
            if args.phases:
                match = PHASES_LINE.search(text)
                if match is None:
                    passed = False
                    report.fail(f"{plusargs} seed {seed}: no PHASES line, see {log}")
                else:
                    counts = [int(word) for word in match.group(1).split()]
                    report.line(f"    address phases by eighth of the core cycle: {' '.join(map(str, counts))}")
                    missing = [str(eighth) for eighth, count in enumerate(counts) if count == 0]
                    if missing:
                        passed = False
                        report.fail(f"{plusargs} seed {seed}: eighths of the core cycle never met: {' '.join(missing)}")
            failed += not passed
            for match in WINDOW_LINE.finditer(text):
                counts = totals.setdefault(match.group(1), {})
                for edge, count in ((match.group(2), match.group(3)), (match.group(4), match.group(5)),
                                    ("open", match.group(6))):
                    counts[edge] = counts.get(edge, 0) + int(count)

    if args.windows:
        for window in WINDOWS:
            counts = totals.get(window)
            if counts is None:
                report.fail(f"{window}: no counts printed by any run")
                continue
            report.line(f"{window}: " + ", ".join(f"{edge} {count}" for edge, count in counts.items()))
            for edge, count in counts.items():
                if edge != "open" and count == 0:
                    report.fail(f"{window}: edge {edge} never seen")
    report.line(f"{len(args.run) * len(args.seeds) - failed} passed, {failed} failed")


main("bench runs", args.work, body)
