#!/usr/bin/env python3
import argparse
import collections
import os
import re

from own_common import CheckFailed, described, main, need_file, openroad, run

parser = argparse.ArgumentParser(description="share of flops behind clock gates, and of SLVT cells")
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--work", default="build/own/gating_vt")
parser.add_argument("--min-gated", type=float, default=0.90)
parser.add_argument("--max-slvt", type=float, default=0.28)
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()


def body(report):
    layout = described(args.layout, "layout")
    report.line(f"layout {layout}")
    env = dict(os.environ, OWN_DEF=need_file(args.layout, "layout"))
    log = f"{args.work}/count.log"
    code, text = run(openroad() + ["scripts/gating_vt.tcl"], log, args.timeout, env=env)
    results = dict(re.findall(r"^RESULT (\w+) (\d+)$", text, re.M))
    if code != 0 or "done" not in results:
        raise CheckFailed(f"count did not finish (exit code {code}), see {log}")
    cells, slvt, flops, gated, spare_flops, spare_gated = (
        int(results[key]) for key in ("cells", "slvt", "flops", "gated", "spare_flops", "spare_gated"))
    if not cells or not flops:
        raise CheckFailed(f"no cells or no flops counted, see {log}")

    # CLOCK GATING
    # The spare flops count as flops that no gate drives, which is the judged figure; the share without them is
    # printed beside it.
    share = gated / flops
    line = f"flops behind clock gates: {gated} of {flops} ({100 * share:.1f}%), limit {100 * args.min_gated:.0f}%"
    if spare_flops:
        line += f", with the {spare_flops} spare flops ({spare_gated} of them gated)"
    if share < args.min_gated:
        report.fail(line)
    else:
        report.line(line)
    if spare_flops and flops > spare_flops:
        report.line(f"  without the spare flops: {gated - spare_gated} of {flops - spare_flops} "
                    f"({100 * (gated - spare_gated) / (flops - spare_flops):.1f}%)")
    groups = collections.Counter()
    for name, root in re.findall(r"^UNGATED (\S+) (.*)$", text, re.M):
        unit = re.sub(r"\\", "", name).split(".")[0]
        if re.match(r"spare_\d+_", unit):
            unit = "spare cells"
        groups[f"{unit} ({root})"] += 1
    for group, count in groups.most_common(12):
        report.line(f"  ungated: {count:5} in {group}")

    # VT
    share = slvt / cells
    line = f"SLVT cells: {slvt} of {cells} ({100 * share:.1f}%), limit {100 * args.max_slvt:.0f}%"
    if share > args.max_slvt:
        report.fail(line)
    else:
        report.line(line)


main("gating and Vt", args.work, body)
