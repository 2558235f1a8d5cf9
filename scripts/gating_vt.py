#!/usr/bin/env python3
import argparse
import collections
import os
import re

from own_common import (FLAVORS, CheckFailed, cells_without_liberty, described, main, need_file, openroad, run,
                        settings_named, tool_error)

parser = argparse.ArgumentParser(description="share of flops behind clock gates, and of each Vt flavor")
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--work", default="build/own/gating_vt")
parser.add_argument("--min-gated", type=float, default=0.90)
parser.add_argument("--max-slvt", type=float, default=0.28)
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()


def body(report):
    layout = described(args.layout, "layout")
    report.line(f"layout {layout}, libraries of {settings_named()}")
    env = dict(os.environ, OWN_DEF=need_file(args.layout, "layout"))
    log = f"{args.work}/count.log"
    code, text = run(openroad() + ["scripts/gating_vt.tcl"], log, args.timeout, env=env)
    results = dict(re.findall(r"^RESULT (\w+) (\d+)$", text, re.M))
    if code != 0 or "done" not in results:
        raise CheckFailed(f"count did not finish (exit code {code}){tool_error(text)}, see {log}")
    missing = cells_without_liberty(text, log)
    if missing:
        report.fail(missing)
    keys = ["cells", "unknown_vt", "flops", "gated", "spare_flops", "spare_gated"]
    keys += [f"vt_{suffix}" for suffix in FLAVORS]
    if any(key not in results for key in keys):
        raise CheckFailed(f"count incomplete, see {log}")
    cells, unknown, flops, gated, spare_flops, spare_gated = (int(results[key]) for key in keys[:6])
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
    # Every counted cell is LVT, SLVT or RVT. Only the SLVT share has a limit.
    shares = [f"{name} {results['vt_' + suffix]} ({100 * int(results['vt_' + suffix]) / cells:.1f}%)"
              for suffix, name in FLAVORS.items()]
    report.line(f"cells by Vt flavor: {', '.join(shares)}, of {cells}")
    if unknown:
        names = [f"{name} ({master})" for name, master in re.findall(r"^UNKNOWN_VT (\S+) (\S+)$", text, re.M)[:3]]
        report.fail(f"{unknown} cells of no known Vt flavor, such as {', '.join(names)}")
    slvt = int(results["vt_SL"])
    share = slvt / cells
    line = f"SLVT cells: {slvt} of {cells} ({100 * share:.1f}%), limit {100 * args.max_slvt:.0f}%"
    if share > args.max_slvt:
        report.fail(line)
    else:
        report.line(line)


main("gating and Vt", args.work, body)
