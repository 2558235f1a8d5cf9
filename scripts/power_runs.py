#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re

from own_common import (CheckFailed, cell_models_of_rtl, cells_without_liberty, described, design, macro_models, main,
                        need_file, netlist_flavors, openroad, run, settings_named, simulator, tool_error)

parser = argparse.ArgumentParser(description="standard-cell power of the idle and partial runs against full load")
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--spef", default="", help="extracted parasitics; without them they are estimated from placement")
parser.add_argument("--cells", required=True)
parser.add_argument("--work", default="build/own/power")
parser.add_argument("--run", action="append", default=[], metavar="NAME=PLUSARGS",
                    help="a bench run; default workload, partial and idle")
parser.add_argument("--limit", action="append", default=[], metavar="NAME=SHARE",
                    help="largest share of the workload's standard-cell power; default partial=0.40 idle=0.15")
parser.add_argument("--macro-mw", action="append", default=[], metavar="MASTER=MW",
                    help="assumed power of each instance of a macro")
parser.add_argument("--from-ns", type=float, default=100.0, help="activity is counted from here, past power-on reset")
parser.add_argument("--min-annotated", type=float, default=0.95)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

BENCH_SCOPE = "bushtit_vmc_tb.dut"
SPARE_CELL = re.compile(r"spare_\d+_\w+$")


def pairs(items, default):
    # Pairs given on the command line replace the defaults as a whole.
    result = {} if items else dict(default)
    for item in items:
        name, _, value = item.partition("=")
        if not value:
            raise CheckFailed(f"expected NAME=VALUE, got {item}")
        result[name] = value
    return result


# NETLIST CONNECTIVITY
def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name.replace("\\", "")


def saif_name(name):
    # The power tool's reader takes brackets escaped and every other character as it is.
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_netlist(path):
    text = open(need_file(path, "netlist")).read()
    body = text[text.index(");") + 2:]
    pins = collections.defaultdict(list)
    aliases = {}
    masters = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for match in re.finditer(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body, re.M):
        aliases[unescape(match.group(1))] = unescape(match.group(2))
    for match in instance.finditer(body):
        master, name = match.group(1), unescape(match.group(2))
        if master in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        masters[name] = master
        for pin, net in connection.findall(match.group(3)):
            if net:
                pins[unescape(net)].append((name, pin))
    if not masters:
        raise CheckFailed(f"no instances read from {path}")
    return pins, aliases, masters


# ACTIVITY BY PIN
# The simulator writes one entry for each net of the netlist's top. The power tool annotates pins, so each net's
# entry is written again for every pin on the net.
def pin_activity(saif_in, saif_out, pins, aliases):
    text = open(need_file(saif_in, "activity")).read()
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not timescale or not duration:
        raise CheckFailed(f"no time scale or duration in {saif_in}")
    top = text.find("(INSTANCE dut")
    if top < 0:
        raise CheckFailed(f"no instance dut in {saif_in}")
    nets = {}
    for match in re.finditer(r"^\((\S+) ((?:\((?:T0|T1|TX|TC|IG) \d+\)\s*)+)\)$", text[top:], re.M):
        nets[unescape(match.group(1))] = match.group(2).strip()
    for alias, target in aliases.items():
        if alias not in nets and target in nets:
            nets[alias] = nets[target]

    by_instance = collections.defaultdict(list)
    for net, states in nets.items():
        for instance, pin in pins.get(net, []):
            by_instance[instance].append((pin, states))
    with open(saif_out, "w") as out:
        out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )\n")
        out.write(f"(TIMESCALE {timescale.group(1)} {timescale.group(2)})\n(DURATION {duration.group(1)})\n")
        out.write("(INSTANCE bushtit_vmc_tb\n(INSTANCE dut\n(NET\n")
        for net, states in nets.items():
            out.write(f"({saif_name(net)} {states})\n")
        out.write(")\n")
        for instance, entries in by_instance.items():
            out.write(f"(INSTANCE {saif_name(instance)}\n(NET\n")
            for pin, states in entries:
                out.write(f"({pin} {states})\n")
            out.write(")\n)\n")
        out.write(")\n)\n)\n")
    return int(duration.group(1)), f"{timescale.group(1)} {timescale.group(2)}"


def body(report):
    runs = pairs(args.run, {"workload": "+test=workload", "partial": "+test=partial", "idle": "+test=idle"})
    limits = {name: float(value) for name, value in pairs(args.limit, {"partial": "0.40", "idle": "0.15"}).items()}
    assumed = {name: float(value) for name, value in pairs(args.macro_mw, {}).items()}
    if "workload" not in runs:
        raise CheckFailed("no workload run to compare with")
    for name in limits:
        if name not in runs:
            raise CheckFailed(f"a limit is given for {name}, which is not a run")

    parasitics = described(args.spef, "parasitics") if args.spef else "estimated from placement"
    netlist = described(args.netlist, "netlist")
    layout = described(args.layout, "layout")
    report.line(f"netlist {netlist}, layout {layout}, parasitics {parasitics}")
    report.line(f"kit cells of the netlist by Vt flavor: {netlist_flavors(args.netlist, args.cells)}; "
                f"libraries of {settings_named()}")
    pins, aliases, masters = read_netlist(args.netlist)
    macro_count = collections.Counter(master for master in masters.values() if master in design()["macros"])
    for master in macro_count:
        if master not in assumed:
            raise CheckFailed(f"no assumed power for macro {master}")
    macro_mw = sum(assumed[master] * count for master, count in macro_count.items())
    spare_cells = sum(1 for name in masters if SPARE_CELL.match(name))

    period = design()["clocks"][0]["period_ns"]
    report.line(f"core_clk period {period} ns from {os.environ.get('OWN_DESIGN') or 'design.json'}")
    packages = [path for path in design()["files"] if path.endswith("_pkg.sv")]
    files = [need_file(args.cells, "cell models")] + macro_models() + [args.netlist] + packages
    files += design()["bench"]["files"]
    rtl_sources = cell_models_of_rtl() + macro_models() + design()["files"] + design()["bench"]["files"]

    power = {}
    parts = {}
    for name, plusargs in runs.items():
        # GATE-LEVEL RUN
        saif = os.path.abspath(f"{args.work}/{name}.saif")
        if os.path.exists(saif):
            os.remove(saif)
        # The bench prints where its steady load starts. The RTL run, cycle for cycle the netlist's, finds it,
        # so that programming and power-on stay out of the average.
        log = f"{args.work}/{name}_window.log"
        command = simulator("bushtit_vmc_tb", rtl_sources, plusargs.split() + [f"+period_ns={period}"])
        code, text = run(command, log, args.timeout)
        window = re.findall(r"^FIGURE window_from_ns (\d+)$", text, re.M)
        if code != 0 or "BENCH PASS" not in text or len(window) != 1:
            raise CheckFailed(f"run {name} ({plusargs}) gave no steady window on the RTL, see {log}")
        from_ns = max(args.from_ns, float(window[0]))
        activity = {"file": saif, "scope": BENCH_SCOPE, "from": str(round(from_ns * 1000))}
        log = f"{args.work}/{name}_sim.log"
        command = simulator("bushtit_vmc_tb", files, plusargs.split() + [f"+period_ns={period}"], netlist=True,
                            saif=activity)
        code, text = run(command, log, args.timeout)
        if code != 0 or "BENCH PASS" not in text:
            raise CheckFailed(f"run {name} ({plusargs}) did not pass on the netlist (exit code {code}), see {log}")
        cycles = re.search(r"SUMMARY test \S+: .*?(\d+) cycles", text)

        # PIN ACTIVITY
        pin_saif = f"{args.work}/{name}_pins.saif"
        duration, timescale = pin_activity(saif, pin_saif, pins, aliases)
        if timescale != "1 ps":
            raise CheckFailed(f"activity of {name} is in units of {timescale}, 1 ps expected")

        # POWER
        json_file = os.path.abspath(f"{args.work}/{name}_power.json")
        spare_file = os.path.abspath(f"{args.work}/{name}_spares.json")
        for path in (json_file, spare_file):
            if os.path.exists(path):
                os.remove(path)
        env = dict(os.environ, OWN_DEF=args.layout, OWN_SPEF=args.spef, OWN_SAIF=pin_saif,
                   OWN_SCOPE=BENCH_SCOPE.replace(".", "/"), OWN_JSON=json_file, OWN_SPARE_JSON=spare_file,
                   CORE_PERIOD_PS=f"{round(period * 1000)}")
        log = f"{args.work}/{name}_power.log"
        code, text = run(openroad() + ["scripts/power_report.tcl"], log, args.timeout, env=env)
        if code != 0 or "RESULT done 1" not in text:
            raise CheckFailed(f"power of {name} did not finish (exit code {code}){tool_error(text)}, see {log}")
        missing = cells_without_liberty(text, log)
        if missing:
            raise CheckFailed(f"power of {name}: {missing}")
        annotated = re.search(r"Annotated (\d+) pin activities", text)
        total_pins = re.search(r"^RESULT pins (\d+)$", text, re.M)
        if not annotated or not total_pins:
            raise CheckFailed(f"no annotation count in {log}")
        share = int(annotated.group(1)) / int(total_pins.group(1))
        groups = json.load(open(need_file(json_file, "power report")))
        for group in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
            if group not in groups:
                raise CheckFailed(f"no {group} group in {json_file}")
        cell_mw = 1000 * (groups["Total"]["total"] - groups["Macro"]["total"])
        power[name] = cell_mw
        parts[name] = {group: 1000 * (groups[group]["internal"] + groups[group]["switching"])
                       for group in ("Clock", "Sequential", "Combinational")}
        parts[name]["leakage"] = 1000 * (groups["Total"]["leakage"] - groups["Macro"]["leakage"])
        parts[name]["macro"] = 1000 * groups["Macro"]["total"]
        report.line(f"{name:8} {plusargs:16} {duration / 1e3:8.0f} ns from {from_ns:.0f} ns "
                    f"({cycles.group(1) if cycles else '?'} cycles): standard cells {cell_mw:7.3f} mW "
                    f"(sequential {1000 * groups['Sequential']['total']:.3f}, combinational "
                    f"{1000 * groups['Combinational']['total']:.3f}, clock {1000 * groups['Clock']['total']:.3f}, "
                    f"leakage {1000 * (groups['Total']['leakage'] - groups['Macro']['leakage']):.3f}); "
                    f"{100 * share:.1f}% of pins annotated")
        if share < args.min_annotated:
            report.fail(f"{name}: activity on {100 * share:.1f}% of pins, {100 * args.min_annotated:.0f}% needed")

        # SPARE CELLS
        # Every spare cell of the netlist must be in the layout that the power tool reads, so that the leakage
        # above holds theirs.
        counted = re.search(r"^RESULT spare_cells (\d+)$", text, re.M)
        if not counted:
            raise CheckFailed(f"no spare cell count in {log}")
        if int(counted.group(1)) != spare_cells:
            report.fail(f"{name}: {spare_cells} spare cells in the netlist, {counted.group(1)} in the power report")
        elif spare_cells:
            instances = json.load(open(need_file(spare_file, "spare cells' power")))
            if len(instances) != spare_cells:
                raise CheckFailed(f"{len(instances)} spare cells in {spare_file}, {spare_cells} expected")
            leakage = 1000 * sum(item["leakage"] for item in instances)
            total = 1000 * sum(item["total"] for item in instances)
            if leakage <= 0 or leakage > parts[name]["leakage"]:
                report.fail(f"{name}: spare cells' leakage {leakage:.6f} mW against {parts[name]['leakage']:.6f} mW "
                            f"of all standard cells")
            else:
                report.line(f"{name}: {spare_cells} spare cells, all in the report: leakage {leakage:.4f} mW, "
                            f"{100 * leakage / parts[name]['leakage']:.2f}% of the standard cells' leakage; "
                            f"{total:.4f} mW in all, {100 * total / cell_mw:.2f}% of the standard cells' power")

    # TABLE
    # The parts add up to the standard-cell total. SRAM power is the Liberty's own plus the assumed figure.
    report.line(f"{'run':8} {'clock':>8} {'seq':>8} {'comb':>8} {'leakage':>8} {'cells':>8} {'SRAM':>8} "
                f"{'total':>8}  (mW)")
    for name, cell_mw in power.items():
        part = parts[name]
        dynamic = part["Clock"] + part["Sequential"] + part["Combinational"]
        if abs(dynamic + part["leakage"] - cell_mw) > 0.001:
            raise CheckFailed(f"the parts of {name} do not add up to its standard-cell total")
        sram = part["macro"] + macro_mw
        report.line(f"{name:8} {part['Clock']:8.3f} {part['Sequential']:8.3f} {part['Combinational']:8.3f} "
                    f"{part['leakage']:8.3f} {cell_mw:8.3f} {sram:8.3f} {cell_mw + sram:8.3f}")
    report.line(f"SRAM: {macro_mw:.1f} mW assumed for the macros beside their Liberty power, so SRAM and total are "
                f"estimates")
    # The assumed figure names no clock rate, so it is not scaled. At another rate the total is also given with it
    # scaled by the rate against 1 GHz.
    if abs(period - 1.0) > 1e-9:
        scale = 1.0 / period
        report.line(f"SRAM: the assumed {macro_mw:.1f} mW is not scaled to {1 / period:.2f} GHz; scaled by "
                    f"{scale:.2f} it is {macro_mw * scale:.1f} mW, and the totals are then:")
        for name, cell_mw in power.items():
            sram = parts[name]["macro"] + macro_mw * scale
            report.line(f"{name:8} total with the assumed SRAM power scaled {cell_mw + sram:8.3f} mW")

    # RATIOS
    full = power["workload"]
    if full <= 0:
        raise CheckFailed("workload power is zero")
    for name, limit in limits.items():
        line = f"{name} standard-cell power {100 * power[name] / full:.1f}% of full load, limit {100 * limit:.0f}%"
        if power[name] / full > limit:
            report.fail(line)
        else:
            report.line(line)


main("power", args.work, body)
