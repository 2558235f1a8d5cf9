#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import json
import os
import re
import sys

from own_common import CheckFailed, described, main, need_file, openroad, run

parser = argparse.ArgumentParser(description="standard-cell power by class, unit and threshold voltage")
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--activity", required=True, help="folder of the power check's pin activity files")
parser.add_argument("--run", action="append", default=[], help="runs to break down; default workload, partial, idle")
parser.add_argument("--work", default="build/own/breakdown")
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

BENCH_SCOPE = "bushtit_vmc_tb/dut"
CLASSES = ["clock tree buffers", "clock gates", "flops", "logic", "hold buffers", "repair buffers",
           "port buffers", "scan enable buffers", "ties", "spares"]


# NETLIST
def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(need_file(path, "netlist")).read()
    body = text[text.index(");") + 2:]
    masters = {}
    drives = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for match in instance.finditer(body):
        master, name = match.group(1), unescape(match.group(2))
        if master in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        masters[name] = master
        for pin, net in connection.findall(match.group(3)):
            if not net:
                continue
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L") or pin.startswith("rd_out"):
                drives[name].append(unescape(net))
            else:
                loads[unescape(net)].append(name)
    if not masters:
        raise CheckFailed(f"no instances read from {path}")
    return masters, drives, loads


def cell_class(name, master):
    if name.startswith("spare_"):
        return "spares"
    if master.startswith("ICG"):
        return "clock gates"
    if re.match(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)", master):
        return "flops"
    if name.startswith(("clkbuf_", "sram_clkbuf_", "clkload")):
        return "clock tree buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("rebuffer", "split", "wire", "max_", "place")):
        return "repair buffers"
    if name.startswith("port_buffer_"):
        return "port buffers"
    if name.startswith("scan_enable_"):
        return "scan enable buffers"
    if master.startswith("TIE"):
        return "ties"
    return "logic"


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if not match:
        raise CheckFailed(f"no threshold voltage in master {master}")
    return {"L": "LVT", "SL": "SLVT", "R": "RVT"}[match.group(1)]


# UNITS
# Named registers and cells carry their unit. A cell that synthesis named anew takes the unit that most of its
# loads belong to, found through the logic down to registers, gates, macros and ports.
def units(masters, drives, loads):
    own = {}
    for name in masters:
        match = re.match(r"(u_[a-z_]+)", name)
        if match:
            own[name] = match.group(1)
    unit = {}

    def find(name, depth=0):
        if name in unit:
            return unit[name]
        if name in own:
            unit[name] = own[name]
            return own[name]
        unit[name] = "top"
        if depth > 400:
            return "top"
        votes = collections.Counter()
        for net in drives.get(name, []):
            for load in loads.get(net, []):
                votes[find(load, depth + 1)] += 1
        votes.pop("top", None)
        if votes:
            unit[name] = votes.most_common(1)[0][0]
        return unit[name]

    sys.setrecursionlimit(10000)
    for name in masters:
        find(name)
    return unit


def body(report):
    runs = args.run or ["workload", "partial", "idle"]
    report.line(f"netlist {described(args.netlist, 'netlist')}, layout {described(args.layout, 'layout')}, "
                f"parasitics {described(args.spef, 'parasitics')}")
    masters, drives, loads = read_netlist(args.netlist)
    unit_of = units(masters, drives, loads)
    os.makedirs(args.work, exist_ok=True)
    summary = {}
    # POWER OF EACH INSTANCE
    # The runs are independent, so they go side by side.
    def power_of(name):
        saif = need_file(f"{args.activity}/{name}_pins.saif", f"pin activity of {name}")
        json_file = os.path.abspath(f"{args.work}/{name}_instances.json")
        total_file = os.path.abspath(f"{args.work}/{name}_total.json")
        for path in (json_file, total_file):
            if os.path.exists(path):
                os.remove(path)
        env = dict(os.environ, OWN_DEF=args.layout, OWN_SPEF=args.spef, OWN_SAIF=saif, OWN_SCOPE=BENCH_SCOPE,
                   OWN_JSON=json_file, OWN_TOTAL_JSON=total_file)
        log = f"{args.work}/{name}.log"
        code, text = run(openroad() + ["scripts/power_instances.tcl"], log, args.timeout, env=env)
        if code != 0 or "RESULT done 1" not in text:
            raise CheckFailed(f"power by instance of {name} did not finish (exit code {code}), see {log}")
        return json_file, total_file

    with concurrent.futures.ThreadPoolExecutor(len(runs)) as pool:
        files = dict(zip(runs, pool.map(power_of, runs)))

    for name in runs:
        json_file, total_file = files[name]
        # Names keep the escapes of the timing tool's bus brackets, which are no escapes in JSON.
        text = open(need_file(json_file, "power by instance")).read()
        items = json.loads(re.sub(r'\\([^"\\/bfnrtu])', r"\1", text))
        totals = json.load(open(need_file(total_file, "power totals")))

        # CLASSES
        by_class = collections.defaultdict(lambda: collections.Counter())
        by_unit = collections.defaultdict(lambda: collections.Counter())
        leak_vt = collections.defaultdict(lambda: collections.Counter())
        count = collections.Counter()
        cells = 0.0
        for item in items:
            instance = item["name"].replace("\\", "")
            master = masters.get(instance)
            if master is None:
                raise CheckFailed(f"{instance} of the power report is not in the netlist")
            if master.startswith("fake"):
                continue
            kind = cell_class(instance, master)
            values = {part: 1000 * item[part] for part in ("internal", "switching", "leakage", "total")}
            cells += values["total"]
            count[kind] += 1
            for part, value in values.items():
                by_class[kind][part] += value
            unit = unit_of.get(instance, "top")
            if kind == "logic":
                by_unit[unit]["total"] += values["total"]
                by_unit[unit]["cells"] += 1
            vt = flavour(master)
            leak_vt[vt][unit if kind in ("logic", "flops") else kind] += values["leakage"]
            leak_vt[vt]["all"] += values["leakage"]
        expected = 1000 * (totals["Total"]["total"] - totals["Macro"]["total"])
        if abs(expected - cells) > 0.001 * expected:
            raise CheckFailed(f"{name}: instances add up to {cells:.4f} mW, the report's total is {expected:.4f} mW")
        summary[name] = {"cells_mw": cells, "classes": {k: dict(v) for k, v in by_class.items()},
                         "count": dict(count), "units": {k: dict(v) for k, v in by_unit.items()},
                         "leakage": {k: dict(v) for k, v in leak_vt.items()}}

    # TABLES
    report.line(f"{'class (mW)':22}" + "".join(f"{run:>28}" for run in runs))
    report.line(f"{'':22}" + "".join(f"{'int':>7}{'sw':>7}{'leak':>7}{'total':>7}" for run in runs) + "   cells")
    for kind in CLASSES:
        line = f"{kind:22}"
        for run_name in runs:
            part = summary[run_name]["classes"].get(kind, {})
            line += "".join(f"{part.get(p, 0.0):7.3f}" for p in ("internal", "switching", "leakage", "total"))
        report.line(line + f"{summary[runs[0]]['count'].get(kind, 0):8d}")
    report.line(f"{'standard cells':22}" + "".join(f"{'':21}{summary[r]['cells_mw']:7.3f}" for r in runs))
    report.line("logic by unit (mW, cells)")
    unit_names = sorted(summary[runs[0]]["units"], key=lambda u: -summary[runs[0]]["units"][u]["total"])
    for unit in unit_names:
        report.line(f"  {unit:16}" + "".join(f"{summary[r]['units'].get(unit, {}).get('total', 0.0):9.3f}"
                                             for r in runs) + f"{int(summary[runs[0]]['units'][unit]['cells']):8d}")
    report.line("leakage by threshold voltage and unit or class (mW), first run")
    for vt, parts in sorted(summary[runs[0]]["leakage"].items()):
        top = sorted(((v, k) for k, v in parts.items() if k != "all"), reverse=True)
        report.line(f"  {vt:5} {parts['all']:7.3f}: " + ", ".join(f"{k} {v:.3f}" for v, k in top[:12]))
    with open(f"{args.work}/breakdown.json", "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)


main("breakdown", args.work, body)
