#!/usr/bin/env python3
import argparse
import concurrent.futures
import filecmp
import glob
import json
import os
import re
import shlex
import shutil
import subprocess
import time

from own_common import CheckFailed, main, need_env, need_file, run
from trace_compare import compare_dumps, top_file, top_ports

parser = argparse.ArgumentParser(description="runs two RTLs on the same stimulus and compares their ports")
parser.add_argument("--reference", required=True, help="design description of the reference RTL")
parser.add_argument("--candidate", required=True, help="design description of the candidate RTL")
parser.add_argument("--work", required=True)
parser.add_argument("--bench", action="store_true", help="every run that the reference's description lists")
parser.add_argument("--run", action="append", default=[], help="plusargs of one more testbench run")
parser.add_argument("--case", action="append", default=[], help="a case of tests/trace/vmc_trace_cases_tb.sv")
parser.add_argument("--candidate-patch", help="a change from tests/cases, applied to a copy of the candidate's RTL")
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()

CASES_TB = "tests/trace/vmc_trace_cases_tb.sv"
CASES_TOP = "vmc_trace_cases_tb"
PORT_DUMP = "tests/trace/vmc_port_dump.sv"
TRACE_END = re.compile(r"^TRACE END (\d+) ps$", re.M)


# DESIGNS
def load(path):
    with open(need_file(path, "design description")) as handle:
        return json.load(handle)


def models(design):
    macros = [need_file(f"tb/models/{name}.v", f"model of {name}") for name in design["macros"]]
    cells = sorted(set(glob.glob("tb/models/*.v")) - set(macros))
    return cells + macros


def patched_copy(files, patch, work):
    # The candidate's RTL folder is copied whole and patched there; its own files stay as they are.
    rtl_dir = os.path.dirname(files[0])
    if any(os.path.dirname(path) != rtl_dir for path in files):
        raise CheckFailed("the candidate's RTL files are not in one folder")
    root = os.path.join(work, "candidate_src")
    shutil.rmtree(root, ignore_errors=True)
    shutil.copytree(rtl_dir, os.path.join(root, "rtl"))
    result = subprocess.run(["patch", "-p1", "-d", root, "-i", os.path.abspath(need_file(patch, "patch"))],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckFailed(f"patch {patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return [os.path.join(root, "rtl", os.path.basename(path)) for path in files]


# ONE SIMULATION
def simulate(name, side, top, files, plusargs, work):
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    dump = os.path.join(folder, f"{side}.vcd")
    log = os.path.join(folder, f"{side}.log")
    if os.path.exists(dump):
        os.remove(dump)
    command = shlex.split(need_env("SIM_CMD")) + list(files)
    command += [word.format(top=top) for word in shlex.split(need_env("SIM_TOP_FLAGS"))]
    command += shlex.split(plusargs) + [f"+trace_vcd={dump}"]
    start = time.monotonic()
    code, text = run(command, log, args.timeout)
    return {"side": side, "dump": dump, "log": log, "code": code, "text": text,
            "seconds": time.monotonic() - start}


def last_time(path):
    # The last "#TIME" line of a dump, read from its end.
    with open(path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        size = handle.tell()
        handle.seek(max(0, size - 65536))
        tail = handle.read().decode(errors="replace")
    times = re.findall(r"^#(\d+)\s*$", tail, re.M)
    if not times:
        raise CheckFailed(f"no time in the last 64 kB of {path}")
    return int(times[-1])


def judge_log(report, name, result, verdict):
    # The log starts with the command line. A run passes with exit code 0, its PASS line and no line that fails.
    lines = [line.strip() for line in result["text"].splitlines()[1:] if line.strip()]
    problems = [line for line in lines if "fail" in line.lower()]
    passed = result["code"] == 0 and f"{verdict} PASS" in lines and not problems
    if not passed:
        report.fail(f"{name} on the {result['side']}: exit code {result['code']}, no {verdict} PASS or a failing "
                    f"line, see {result['log']}")
        for line in problems[:4]:
            report.line(f"    {line}")
    match = TRACE_END.search(result["text"])
    if match is None:
        report.fail(f"{name} on the {result['side']}: no TRACE END line, see {result['log']}")
        return False, None
    return passed, int(match.group(1))


def body(report):
    started = time.monotonic()
    reference = load(args.reference)
    candidate = load(args.candidate)
    top = reference["top"]
    if candidate["top"] != top:
        raise CheckFailed(f"tops differ: {top} and {candidate['top']}")

    # Ports of both RTLs, as their top files declare them, must agree.
    ports = top_ports(top_file(reference["files"], top), top)
    candidate_ports = top_ports(top_file(candidate["files"], top), top)
    if candidate_ports != ports:
        changed = sorted(set(ports.items()) ^ set(candidate_ports.items()))
        raise CheckFailed(f"the candidate's ports differ from the reference's: {changed}")
    report.line(f"{len(ports)} ports of {top}, the same in both RTLs")

    # Both RTLs run the reference's bench, so the stimulus is the same. The candidate's own copy must not differ.
    bench = reference["bench"]
    if len(bench["files"]) != len(candidate["bench"]["files"]):
        raise CheckFailed("the candidate's bench has other files than the reference's")
    for ours, theirs in zip(bench["files"], candidate["bench"]["files"]):
        if not filecmp.cmp(need_file(ours, "testbench"), need_file(theirs, "testbench"), shallow=False):
            raise CheckFailed(f"the candidate's bench file {theirs} differs from {ours}")

    reference_rtl = [need_file(path, "RTL") for path in reference["files"]]
    candidate_rtl = [need_file(path, "RTL") for path in candidate["files"]]
    if args.candidate_patch:
        candidate_rtl = patched_copy(candidate_rtl, args.candidate_patch, args.work)
        report.line(f"candidate's RTL patched with {args.candidate_patch}")
    rtl = {"reference": models(reference) + reference_rtl, "candidate": models(candidate) + candidate_rtl}

    packages = [path for path in bench["files"] if os.path.basename(path) != f"{bench['top']}.sv"]
    runs = []
    for plusargs in (bench["plusargs"] if args.bench else []) + args.run:
        name = "_".join(re.sub(r"^test=", "", word.lstrip("+")).replace("=", "").replace(",", "_")
                        for word in shlex.split(plusargs))
        runs.append((name, bench["top"], bench["files"], plusargs, "BENCH"))
    for case in args.case:
        runs.append((f"case_{case}", CASES_TOP, packages + [need_file(CASES_TB, "case testbench")], f"+case={case}",
                     "CASE"))
    if not runs:
        raise CheckFailed("no run given")

    # The two RTLs of a run simulate side by side.
    failed = 0
    for name, run_top, stimulus, plusargs, verdict in runs:
        jobs = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            for side in ("reference", "candidate"):
                files = rtl[side] + stimulus + [need_file(PORT_DUMP, "port dump")]
                jobs.append(pool.submit(simulate, name, side, run_top, files, plusargs, args.work))
        results = [job.result() for job in jobs]
        report.line(f"{name} ({plusargs}): simulated in {results[0]['seconds']:.1f} s and "
                    f"{results[1]['seconds']:.1f} s")

        passed = True
        ends = []
        for result in results:
            log_passed, end = judge_log(report, name, result, verdict)
            passed = passed and log_passed
            ends.append(end)
        for line in results[0]["text"].splitlines():
            if line.startswith("REWRITE"):
                report.line(f"    reference: {line}")
                break

        # The dumps are compared even when a run failed, so that a difference is still named.
        try:
            before = len(report.failures)
            same = compare_dumps(report, results[0]["dump"], results[1]["dump"], ports)
            for result, end in zip(results, ends):
                dump_end = last_time(result["dump"])
                if end is not None and dump_end != end:
                    report.fail(f"{name}: the {result['side']}'s trace ends at {dump_end} ps, its run at {end} ps, "
                                f"so the trace is cut short")
                    same = False
            passed = passed and same and len(report.failures) == before
        except CheckFailed as error:
            report.fail(f"{name}: {error}")
            passed = False
        report.line(f"{name}: {'pass' if passed else 'FAIL'}")
        failed += not passed

    report.line(f"{len(runs) - failed} of {len(runs)} runs equal at every port, {failed} failed, "
                f"{time.monotonic() - started:.0f} s in all")


main("trace compare", args.work, body)
