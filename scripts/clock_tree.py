#!/usr/bin/env python3
import argparse
import os
import re
import statistics

from own_common import CheckFailed, cells_without_liberty, described, main, openroad, run, settings_named, tool_error

parser = argparse.ArgumentParser(description="utilization, and clock skew and insertion delay over all sinks")
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--spef", default="", help="extracted parasitics; without them they are estimated from placement")
parser.add_argument("--work", default="build/own/clock_tree")
parser.add_argument("--corner", action="append", choices=["slow", "fast"], help="default both")
parser.add_argument("--timeout", type=int, default=1200)
args = parser.parse_args()

CLOCKS = ["core_clk", "fab_clk"]
CORNERS = args.corner or ["slow", "fast"]
# A spare flop's clock pin sits on its own cluster's tie net until a metal change connects it.
SPARE_PIN = re.compile(r"spare_(\d+)_\w+/CLK$")
SPARE_REASON = "spare flops, clock pins tied low until a metal change uses them"


def measure(corner):
    env = dict(os.environ, OWN_DEF=args.layout, OWN_SPEF=args.spef, OWN_CORNER=corner)
    log = f"{args.work}/{corner}.log"
    code, text = run(openroad() + ["scripts/clock_tree.tcl"], log, args.timeout, env=env)
    if code != 0 or "RESULT done 1" not in text:
        raise CheckFailed(f"{corner} corner did not finish (exit code {code}){tool_error(text)}, see {log}")
    missing = cells_without_liberty(text, log)
    if missing:
        raise CheckFailed(f"{corner}: {missing}")
    results = dict(re.findall(r"^RESULT (\w+) (\S+)$", text, re.M))
    sources = dict(re.findall(r"^RESULT source (\w+) (\S+)$", text, re.M))
    sinks = re.findall(r"^SINK (\S+) (\w+) (\S*) (\S+)$", text, re.M)
    spares = dict(re.findall(r"^SPARE (\S+) (\S+)$", text, re.M))
    return results, sources, sinks, spares


def tied_spare(pin, spares):
    match = SPARE_PIN.match(pin)
    return bool(match) and spares.get(pin) in (f"spare_{match.group(1)}_lo", f"spare_{match.group(1)}_hi")


def body(report):
    parasitics = described(args.spef, "parasitics") if args.spef else "estimated from placement"
    layout = described(args.layout, "layout")
    report.line(f"layout {layout}, parasitics {parasitics}, libraries of {settings_named()}")

    for corner in CORNERS:
        results, sources, sinks, spares = measure(corner)

        # UTILIZATION
        if corner == CORNERS[0]:
            core, cells, macros = (float(results[key]) for key in ("core_area", "cell_area", "macro_area"))
            if core <= 0:
                raise CheckFailed("core area is zero")
            report.line(f"utilization {100 * (cells + macros) / core:.1f}%: standard cells {cells:.0f} um2 and "
                        f"macros {macros:.0f} um2 over a core of {core:.0f} um2")

        # SKEW AND INSERTION
        by_clock = {clock: [] for clock in CLOCKS}
        unclocked_spares = 0
        for pin, kind, clocks, arrival in sinks:
            names = [name for name in clocks.split(",") if name]
            if not names and tied_spare(pin, spares):
                unclocked_spares += 1
                continue
            if len(names) != 1 or names[0] not in by_clock:
                report.fail(f"{corner}: sink {pin} has clocks '{clocks}'")
                continue
            try:
                value = float(arrival)
            except ValueError:
                report.fail(f"{corner}: sink {pin} has no clock arrival ({arrival})")
                continue
            if abs(value) > 1e6:
                report.fail(f"{corner}: sink {pin} has no clock arrival ({arrival})")
                continue
            by_clock[names[0]].append((value - float(sources[names[0]]), kind, pin))
        if spares:
            report.line(f"{corner}: {unclocked_spares} of {len(spares)} spare flops unclocked, as expected "
                        f"({SPARE_REASON}); a clocked spare is an ordinary sink")
        for clock in CLOCKS:
            entries = by_clock[clock]
            macros = [entry for entry in entries if entry[1] == "macro"]
            if not entries:
                report.fail(f"{corner} {clock}: no sinks")
                continue
            delays = [entry[0] for entry in entries]
            low, high = min(entries), max(entries)
            line = (f"{corner:4} {clock:8} {len(entries):5} sinks ({len(macros)} macros): insertion "
                    f"{min(delays):.1f} to {max(delays):.1f} ps, mean {statistics.mean(delays):.1f}, "
                    f"skew {max(delays) - min(delays):.1f} ps")
            report.line(line)
            report.line(f"     earliest {low[2]} ({low[0]:.1f} ps), latest {high[2]} ({high[0]:.1f} ps)")
            if macros:
                macro_delays = [entry[0] for entry in macros]
                flop_delays = [entry[0] for entry in entries if entry[1] == "flop"]
                report.line(f"     macro clock pins {min(macro_delays):.1f} to {max(macro_delays):.1f} ps; flops alone "
                            f"{min(flop_delays):.1f} to {max(flop_delays):.1f} ps, skew "
                            f"{max(flop_delays) - min(flop_delays):.1f} ps")


main("clock tree", args.work, body)
