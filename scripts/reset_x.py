#!/usr/bin/env python3
import argparse
import re

from own_common import CheckFailed, cell_models_of_rtl, copy_rtl, macro_models, main, run, rtl_files, simulator

parser = argparse.ArgumentParser(description="control outputs known after reset, in a four-state RTL run")
parser.add_argument("--work", default="build/own/reset_x")
parser.add_argument("--patch", help="a change from tests/cases, applied to a copy of the RTL")
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()

RESULT_LINE = re.compile(r"RESET X (\S+) (known|unknown) in (.*)")
OUTPUTS = ["in_ready", "rast_valid", "clip_valid", "ahb_hreadyout", "ahb_hresp"] + [f"scan_out[{i}]" for i in range(8)]


def body(report):
    rtl_dir = "rtl"
    if args.patch:
        rtl_dir = copy_rtl(args.patch, args.work)
        report.line(f"RTL patched with {args.patch}")

    files = cell_models_of_rtl() + macro_models() + rtl_files(rtl_dir) + ["scripts/reset_x_tb.sv"]
    log = f"{args.work}/sim.log"
    code, text = run(simulator("reset_x_tb", files), log, args.timeout)
    if code != 0:
        raise CheckFailed(f"simulator exit code {code}, see {log}")
    if "RESET X DONE" not in text:
        raise CheckFailed(f"the run did not finish, see {log}")

    results = {match.group(1): match for match in RESULT_LINE.finditer(text)}
    for name in OUTPUTS:
        if name not in results:
            report.fail(f"{name}: no result in {log}")
        elif results[name].group(2) == "unknown":
            report.fail(f"{name} unknown in {results[name].group(3)}")
    known = [name for name in OUTPUTS if name in results and results[name].group(2) == "known"]
    if known:
        report.line(f"known through reset and after: {', '.join(known)}")


main("reset X", args.work, body)
