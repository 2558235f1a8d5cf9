#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import fnmatch
import glob
import json
import os
import re
import shlex

from own_common import CheckFailed, cells_without_liberty, described, main, need_file, run

parser = argparse.ArgumentParser(description="read the hand-off views back as a chip team would")
parser.add_argument("--views", default="build/views")
parser.add_argument("--flow", default="build/flow", help="the flow's final DEF and timing reports")
parser.add_argument("--signoff", default="build/signoff/bushtit_vmc", help="the sign-off run's output folder")
parser.add_argument("--work", default="build/views_check")
parser.add_argument("--reference-lef", help="a release's LEF whose outline, pins and layers this LEF must equal")
parser.add_argument("--floorplan", required=True, help="the release's floorplan description, for pin edges and layers")
parser.add_argument("--lef-only", action="store_true", help="stop after the LEF, without the timer sessions")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

DESIGN = "bushtit_vmc"
MODES = ["func", "shift"]
CORNERS = {"slow": "SS", "fast": "FF"}
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
TECH_LEF = os.path.join(PLATFORM, "lef/asap7_tech_1x_201209.lef")

# Limits in ps, 1% of the core clock's period. The view parasitics come from the same extraction as sign-off's, so
# the two read within a picosecond of each other; the layout tool's own extraction read 8.4 ps under sign-off on
# release 1.0 and 13.0 ps on derivative T.
SIGNOFF_LIMIT = 10.0
MODEL_LIMIT = 10.0

# Ports whose arcs the wrapper compares: raster and intake on core_clk, AHB-Lite on fab_clk.
WRAPPER_PORTS = ["rast_valid", "rast_record[0]", "in_valid", "in_prim[0]", "ahb_hrdata[0]", "ahb_hready"]

SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
NO_BUDGET = ["core_clk", "fab_clk", "core_rst_n", "fab_rst_n", "scan_en"]
# The resets have no input delay, only a bound from the port (set_max_delay -from), which check_setup reports.
EXPECTED_WARNINGS = {"input ports missing set_input_delay": ["core_rst_n", "fab_rst_n"]}
# A spare flop's clock pin is on its own cluster's tie net until a metal change uses it, so it has no clock.
UNCLOCKED = "unclocked register/latch pin"
SPARE_REASON = "spare flops, clock pins tied low until a metal change uses them"


# CLOCK GATES
# The kit's clock gates pass the clock only under a when condition on ENA and SE. OpenSTA lets no clock edge through
# while scan_en is held at 1, so in shift every gated register would go untimed. The timer reads copies of the
# sequential Liberty files without that condition.
ICG_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def clock_gate_libraries(folder):
    os.makedirs(folder, exist_ok=True)
    sources = sorted(glob.glob(os.path.join(PLATFORM, "lib/NLDM/asap7sc7p5t_SEQ_*_nldm_*.lib")))
    if not sources:
        raise CheckFailed(f"no sequential Liberty files in {PLATFORM}/lib/NLDM")
    for source in sources:
        with open(source) as handle:
            lines = handle.read().splitlines(keepends=True)
        kept = [line for line in lines if line.strip() != ICG_CONDITION]
        if len(kept) == len(lines):
            raise CheckFailed(f"no clock-gate condition in {source}")
        with open(os.path.join(folder, os.path.basename(source)), "w") as handle:
            handle.writelines(kept)
    return folder


def view(name):
    return need_file(os.path.join(args.views, name), "view")


def views():
    names = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}_slow.lib", f"{DESIGN}_fast.lib", f"{DESIGN}.v",
             f"{DESIGN}.spef"] + [f"{DESIGN}_{mode}.sdc" for mode in MODES]
    return {name: view(name) for name in names}


# PORTS OF THE VIEW NETLIST
def netlist_ports(path):
    with open(path) as handle:
        text = handle.read(1 << 20)
    start = text.find(f"module {DESIGN} ")
    end = text.find(");", start)
    if start < 0 or end < 0:
        raise CheckFailed(f"no module {DESIGN} in {path}")
    declared = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", text[end:], re.M)
    ports = []
    for direction, high, low, name in declared:
        if high:
            for bit in range(int(low), int(high) + 1):
                ports.append((f"{name}[{bit}]", direction))
        else:
            ports.append((name, direction))
    if not ports:
        raise CheckFailed(f"no port declarations in {path}")
    return declared, dict(ports)


# Clock pins of the netlist's spare flops that sit on their own cluster's tie net.
def tied_spare_clocks(path):
    with open(path) as handle:
        text = handle.read()
    found = re.findall(r"^\s*SDF\w+\s+(spare_(\d+)_\w+)\s*\(\s*\.CLK\((\w+)\)", text, re.M)
    return {f"{name}/CLK" for name, number, net in found if net in (f"spare_{number}_lo", f"spare_{number}_hi")}


# HAND-OFF SDC
def sdc_commands(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def check_sdc(report, mode, path, ports):
    commands = sdc_commands(path)
    forbidden = [line for line in commands
                 if re.match(r"(source|proc|set|namespace|package|if|foreach|eval|uplevel)\s", line)
                 or "$" in re.sub(r"\{[^}]*\}", "", line) or re.search(r"(^|[\s{\"])/[A-Za-z]", line)
                 or re.search(r"\[(expr|at_mean_arrival|mean_clock_arrival|file|glob|info)\b", line)]
    for line in forbidden[:5]:
        report.fail(f"{mode} SDC is not plain: {line[:100]}")

    counts = {}
    for line in commands:
        counts[line.split()[0]] = counts.get(line.split()[0], 0) + 1
    references = {}
    delays = {}
    for line in commands:
        match = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay"
                         r"(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$", line)
        if line.startswith(("set_input_delay", "set_output_delay")) and not match:
            report.fail(f"{mode} SDC: unexpected port delay: {line[:100]}")
            continue
        if not match:
            continue
        kind, value, clock, side, pin, port = match.groups()
        if not pin:
            report.fail(f"{mode} SDC: {port} has a budget without a reference pin")
        else:
            references.setdefault(clock, set()).add(pin)
        delays.setdefault(port, set()).add(side)

    inputs = [name for name, direction in ports.items() if direction == "input"]
    outputs = [name for name, direction in ports.items() if direction == "output"]
    budgeted = [name for name in ports if name not in NO_BUDGET]
    missing = [name for name in budgeted if delays.get(name) != {"min", "max"}]
    if missing:
        report.fail(f"{mode} SDC: {len(missing)} ports without -min and -max budgets, first {missing[0]}")
    for command, expected in [("create_clock", 2), ("set_clock_uncertainty", 4), ("set_propagated_clock", 2),
                              ("set_case_analysis", 1), ("set_load", len(outputs)),
                              ("set_driving_cell", len(inputs))]:
        if counts.get(command, 0) != expected:
            report.fail(f"{mode} SDC: {counts.get(command, 0)} {command}, expected {expected}")
    derates = [line for line in commands if line.startswith("set_timing_derate")]
    if not {"set_timing_derate -early 0.9500", "set_timing_derate -late 1.0500"} <= set(derates) or len(derates) != 8:
        report.fail(f"{mode} SDC: derates are not 5% on every cell and net and 10% on the three SRAMs")
    if any(" -library " in line for line in commands if line.startswith("set_driving_cell")):
        report.fail(f"{mode} SDC: a driving cell names a corner's library")
    pins = {clock: sorted(pins) for clock, pins in references.items()}
    if sorted(pins) != ["core_clk", "fab_clk"] or any(len(names) != 1 for names in pins.values()):
        report.fail(f"{mode} SDC: expected one reference pin for each clock, found {pins}")
    case = [line for line in commands if line.startswith("set_case_analysis")]
    report.line(f"{mode} SDC: {len(commands)} commands, {len(delays)} ports with budgets, {counts.get('set_load', 0)} "
                f"loads, {counts.get('set_driving_cell', 0)} driving cells, {len(derates)} derates, "
                f"{'; '.join(case)}")
    for clock, names in sorted(pins.items()):
        report.line(f"{mode} SDC: {clock} budgets count from {', '.join(names)}")
    return {clock: names[0] for clock, names in pins.items()}


# TIMER SESSIONS
Session = collections.namedtuple("Session", "slack arrivals ports sinks warnings")


def session(name, corner, netlist, top, sdc, spef="", model="", references=(), ports=(), insertion=False):
    env = dict(os.environ, VIEWS_CORNER=corner, VIEWS_NETLIST=netlist, VIEWS_TOP=top, VIEWS_SDC=sdc,
               VIEWS_LIBERTY=os.path.join(args.work, "liberty"),
               VIEWS_SPEF=spef, VIEWS_MODEL=model, VIEWS_REFERENCES=" ".join(references),
               VIEWS_PORTS=" ".join(ports), VIEWS_INSERTION="1" if insertion else "0")
    log = os.path.join(args.work, f"{name}.log")
    command = shlex.split(os.environ.get("STA", "sta")) + ["-no_splash", "-exit", "scripts/views_timing.tcl"]
    code, text = run(command, log, args.timeout, env=env)
    if code != 0 or "RESULT done 1" not in text:
        raise CheckFailed(f"timer session {name} did not finish (exit code {code}), see {log}")
    missing = cells_without_liberty(text, log)
    if missing:
        raise CheckFailed(f"timer session {name}: {missing}")
    results = {key: float(value) for key, value in re.findall(r"^RESULT (setup|hold) (\S+)$", text, re.M)}
    if set(results) != {"setup", "hold"}:
        raise CheckFailed(f"timer session {name}: no worst slack in {log}")
    arrivals = {pin: (float(early), float(late))
                for pin, early, late in re.findall(r"^REFERENCE (\S+) (\S+) (\S+)$", text, re.M)}
    found = {}
    for port, side, slack, arrival, endpoint in re.findall(r"^PORT (\S+) (max|min) (\S+) (\S+) (\S+)$", text, re.M):
        found[port, side] = (float(slack), float(arrival), endpoint)
    for port in ports:
        for side in ("max", "min"):
            if (port, side) not in found:
                raise CheckFailed(f"timer session {name}: no {side} path through {port}, see {log}")
    for pin in references:
        if pin not in arrivals:
            raise CheckFailed(f"timer session {name}: no clock arrival at {pin}, see {log}")
    warnings = {kind: names.split() for kind, names in
                re.findall(r"^Warning: There (?:is|are) \d+ (.+?)\.\n((?:  \S+\n)*)", text, re.M)}
    sinks = {}
    for clock, kind, arrival in re.findall(r"^SINK (\S+) (\S+) (\S+)$", text, re.M):
        sinks.setdefault((clock, kind), []).append(float(arrival))
    if insertion and not sinks:
        raise CheckFailed(f"timer session {name}: no clock sinks, see {log}")
    return Session(results, arrivals, found, sinks, warnings)


def write_insertion_sdc(source, path):
    # The clocks' own edges, without the port driver, which the model leaves to the top as well.
    with open(source) as handle:
        lines = handle.read().splitlines()
    kept = [line for line in lines
            if not re.match(r"set_driving_cell .*\[get_ports \{(core_clk|fab_clk)\}\]$", line)]
    if len(lines) - len(kept) != 2:
        raise CheckFailed(f"{source}: expected a driving cell on each clock port")
    with open(path, "w") as handle:
        handle.write("\n".join(kept) + "\n")


def model_clock_tree(path, clock):
    # The first entry of each clock tree table, for an ideal edge at the pin.
    with open(path) as handle:
        text = handle.read()
    start = text.find(f'pin("{clock}")')
    pattern = r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(\"([-\d.]+)"
    found = {kind: float(value) for kind, value in re.findall(pattern, text[start:text.find("pin(", start + 5)])}
    if set(found) != {"min", "max"}:
        raise CheckFailed(f"{path}: no clock tree tables for {clock}")
    return found


# WRAPPER
def write_wrapper(declared, path):
    names = [name for _, _, _, name in declared]
    lines = [f"module {DESIGN}_top ({', '.join(names)});"]
    for direction, high, low, name in declared:
        lines.append(f"  {direction} {f'[{high}:{low}] ' if high else ''}{name};")
    lines.append(f"  {DESIGN} u_vmc ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_wrapper_sdc(source, arrivals, path):
    # Each budget is moved from its reference pin to the clock port by that pin's arrival in the flat session, late
    # for -max and early for -min, as the flat session counts it.
    pattern = re.compile(r"^set_(input|output)_delay (\S+) (.*) -(min|max) -add_delay -reference_pin "
                         r"\[get_pins \{(\S+)\}\] (.*)$")
    with open(source) as handle:
        lines = handle.read().splitlines()
    out = []
    for line in lines:
        if line.startswith("current_design"):
            continue
        match = pattern.match(line)
        if match:
            kind, value, middle, side, pin, rest = match.groups()
            early, late = arrivals[pin]
            shift = late if side == "max" else early
            value = float(value) + shift if kind == "input" else float(value) - shift
            line = f"set_{kind}_delay {value:.4f} {middle} -{side} -add_delay {rest}"
        out.append(line)
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


# FIGURES TO COMPARE WITH
def signoff_figure(mode, corner, check):
    path = need_file(os.path.join(args.signoff, "report.json"), "sign-off report")
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
    if not isinstance(figures.get(key), (int, float)):
        raise CheckFailed(f"no figure {key} in {path}")
    return 1000.0 * figures[key]


def flow_figure(mode, corner, check):
    path = need_file(os.path.join(args.flow, f"final_{mode}.rpt"), "flow timing report")
    with open(path) as handle:
        match = re.search(rf"^{corner}\s+{check}\s+worst\s+(-?\d+\.\d+) ps", handle.read(), re.M)
    if not match:
        raise CheckFailed(f"no {corner} {check} slack in {path}")
    return float(match.group(1))


# LEF ABSTRACT
def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise CheckFailed(f"no SIZE in {path}")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for word, rest in re.findall(r"^\s*(LAYER|RECT)\s+([^;]*);", body, re.M):
            if word == "LAYER":
                layer = rest.split()[0]
            else:
                shapes.append((layer, tuple(round(float(value), 4) for value in rest.split()[-4:])))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    blocked = re.findall(r"LAYER (\S+) ;", obstruction.group(1)) if obstruction else []
    return (float(size.group(1)), float(size.group(2))), pins, blocked


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text,
                                                         re.M).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {}
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", block)
        if not place:
            raise CheckFailed(f"DEF pin {name} is not placed")
        if place.group(3) != "N":
            raise CheckFailed(f"DEF pin {name} has orientation {place.group(3)}, which the check does not turn")
        x, y = float(place.group(1)), float(place.group(2))
        shapes = [(layer, tuple(round(value / units, 4) for value in
                                (x + float(x0), y + float(y0), x + float(x1), y + float(y1))))
                  for layer, x0, y0, x1, y1 in
                  re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block)]
        pins[name] = shapes
    straps = {}
    special = text[text.index("\nSPECIALNETS "):text.index("\nEND SPECIALNETS")]
    for block in special.split("\n    - ")[1:]:
        net = block.split()[0]
        for width, x0, y0, x1, y1 in re.findall(rf"{SUPPLY_LAYER} (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) "
                                                rf"\( (\S+) (\S+) \)", block):
            if x0 != x1:
                raise CheckFailed(f"{net}: horizontal {SUPPLY_LAYER} strap at y {y0}")
            half = float(width) / 2
            straps.setdefault(net, []).append(tuple(round(value / units, 4) for value in
                                                    (float(x0) - half, float(y0), float(x0) + half, float(y1))))
    return die, pins, straps


# FLOORPLAN DESCRIPTION
# The keys and word counts that scripts/check_floorplan.tcl reads. This check uses the pin edges and layers, and any
# other line must still parse.
PLAN_WORDS = {"utilization": (2, 2), "aspect": (2, 2), "macro": (2, 3), "stack_gap": (1, 1), "pins": (2, None),
              "pin_layers": (2, None), "clear_of_row": (1, None), "over_row": (1, None), "bridge_cells": (1, None),
              "bridge": (4, None), "spare_cell": (2, 2), "spare_clusters": (2, 2), "spare_reach": (1, 1),
              "spare_edge": (1, 1), "spare_clear_of": (1, None), "spare_tied": (0, 0)}
EDGES = ("north", "south", "east", "west")


def read_plan(path):
    edges, layers = [], {}
    with open(need_file(path, "floorplan description")) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key, values = words[0], words[1:]
            if key not in PLAN_WORDS:
                raise CheckFailed(f"{path} line {number}: unknown key {key}")
            least, most = PLAN_WORDS[key]
            if len(values) < least or (most is not None and len(values) > most):
                count = least if least == most else f"{least} or more"
                raise CheckFailed(f"{path} line {number}: {key} takes {count} words")
            if key in ("pins", "pin_layers") and values[0] not in EDGES:
                raise CheckFailed(f"{path} line {number}: unknown edge {values[0]}")
            if key == "pins":
                edges.append((values[0], values[1:]))
            elif key == "pin_layers":
                layers[values[0]] = values[1:]
    if not edges:
        raise CheckFailed(f"{path}: no pins line")
    missing = sorted({edge for edge, _ in edges} - set(layers))
    if missing:
        raise CheckFailed(f"{path}: no pin_layers for {', '.join(missing)}")
    return edges, layers


def layer_directions():
    with open(need_file(TECH_LEF, "technology LEF")) as handle:
        text = handle.read()
    return dict(re.findall(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING ;\s*\n\s*DIRECTION (\w+) ;", text, re.M))


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    touching = [name for name, hit in [("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0),
                                       ("north", y1 >= height)] if hit]
    return touching[0] if len(touching) == 1 else None


def planned_edge(name, plan):
    for edge, patterns in plan:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return edge
    return None


def check_lef(report, lef_path, def_path, ports, plan, plan_layers):
    (width, height), lef_pins, blocked = read_lef(lef_path)
    die, def_pins, straps = read_def(def_path)
    report.line(f"LEF {described(lef_path, 'LEF')} against {described(def_path, 'DEF')}")
    report.line(f"pin plan {described(args.floorplan, 'floorplan description')}")
    if (die[0], die[1]) != (0.0, 0.0) or abs(die[2] - width) > 1e-3 or abs(die[3] - height) > 1e-3:
        report.fail(f"LEF size {width} x {height} um, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    else:
        report.line(f"LEF size {width} x {height} um, equal to the die ({width * height:.0f} um2)")

    report.line(f"LEF obstructions on {', '.join(blocked) if blocked else 'no layer'}")

    # SIGNAL PINS
    directions = layer_directions()
    signals = {name: shapes for name, (use, shapes) in lef_pins.items() if use == "SIGNAL"}
    if sorted(signals) != sorted(ports):
        extra = sorted(set(signals) - set(ports))[:3]
        absent = sorted(set(ports) - set(signals))[:3]
        report.fail(f"LEF signal pins differ from the netlist's ports: extra {extra}, missing {absent}")
    table = {}
    for name, shapes in sorted(signals.items()):
        if len(shapes) != 1:
            report.fail(f"pin {name} has {len(shapes)} shapes")
            continue
        layer, rect = shapes[0]
        edge = edge_of(rect, width, height)
        expected = planned_edge(name, plan)
        if edge is None or edge != expected:
            report.fail(f"pin {name} on edge {edge}, planned {expected}")
        if expected and layer not in plan_layers[expected]:
            report.fail(f"pin {name} on {layer}, planned {' or '.join(plan_layers[expected])} on the {expected} edge")
        across = "HORIZONTAL" if edge in ("west", "east") else "VERTICAL"
        if directions.get(layer) != across:
            report.fail(f"pin {name} on {layer} ({directions.get(layer)}) at the {edge} edge")
        if def_pins.get(name) != [(layer, rect)]:
            report.fail(f"pin {name}: LEF {layer} {rect}, DEF {def_pins.get(name)}")
        table.setdefault(edge, {}).setdefault(layer, 0)
        table[edge][layer] += 1
    for edge, _ in plan:
        layers = table.get(edge, {})
        report.line(f"pins {edge:5} {sum(layers.values()):4}: " +
                    ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))

    # SUPPLY PINS
    for net, use in SUPPLIES.items():
        if net not in lef_pins:
            report.fail(f"LEF has no pin {net}")
            continue
        found_use, shapes = lef_pins[net]
        if found_use != use:
            report.fail(f"pin {net} has USE {found_use}, expected {use}")
        layers = sorted({layer for layer, _ in shapes})
        if layers != [SUPPLY_LAYER]:
            report.fail(f"pin {net} on {layers}, expected {SUPPLY_LAYER}")
        rects = sorted(rect for _, rect in shapes)
        grid = sorted(straps.get(net, []))
        if not grid:
            report.fail(f"the DEF has no {SUPPLY_LAYER} straps on {net}")
        elif rects != grid:
            report.fail(f"pin {net}: {len(rects)} LEF shapes, {len(grid)} {SUPPLY_LAYER} straps in the DEF, "
                        f"and they differ")
        if not rects:
            continue
        widths = sorted({round(x1 - x0, 3) for x0, _, x1, _ in rects})
        pitches = sorted({round(b[0] - a[0], 3) for a, b in zip(rects, rects[1:])})
        report.line(f"pin {net}, USE {found_use}: {len(rects)} straps on {'/'.join(layers)}, width {widths} um, "
                    f"pitch {pitches} um, x {rects[0][0]} to {rects[-1][2]}, y {rects[0][1]} to {rects[0][3]} um, "
                    f"{'equal to' if rects == grid else 'unlike'} the grid's straps")


def compare_lef(report, lef_path, reference_path):
    size, pins, blocked = read_lef(lef_path)
    reference_size, reference_pins, reference_blocked = read_lef(need_file(reference_path, "reference LEF"))
    report.line(f"LEF against {described(reference_path, 'reference LEF')}")
    if size != reference_size:
        report.fail(f"LEF size {size[0]} x {size[1]} um, reference {reference_size[0]} x {reference_size[1]} um")
    if list(pins) != list(reference_pins):
        extra = sorted(set(pins) - set(reference_pins))[:5]
        absent = sorted(set(reference_pins) - set(pins))[:5]
        report.fail(f"LEF pins or their order differ from the reference: extra {extra}, missing {absent}")
    differing = [name for name in pins if name in reference_pins and pins[name] != reference_pins[name]]
    for name in differing[:5]:
        report.fail(f"pin {name}: {pins[name][0]} {pins[name][1][:2]}, reference {reference_pins[name][0]} "
                    f"{reference_pins[name][1][:2]}")
    if sorted(set(blocked)) != sorted(set(reference_blocked)):
        report.fail(f"obstruction layers {sorted(set(blocked))}, reference {sorted(set(reference_blocked))}")
    if size == reference_size and list(pins) == list(reference_pins) and not differing \
            and sorted(set(blocked)) == sorted(set(reference_blocked)):
        layers = sorted({layer for use, shapes in pins.values() for layer, rect in shapes})
        report.line(f"LEF equal to the reference: size {size[0]} x {size[1]} um, {len(pins)} pins with the same "
                    f"use, layers and shapes ({', '.join(layers)}), obstructions on {', '.join(sorted(set(blocked)))}")


# READ-BACK
def body(report):
    files = views()
    os.makedirs(args.work, exist_ok=True)
    report.line("files: " + ", ".join(sorted(files)))
    declared, ports = netlist_ports(files[f"{DESIGN}.v"])
    references = {mode: check_sdc(report, mode, files[f"{DESIGN}_{mode}.sdc"], ports) for mode in MODES}

    plan, plan_layers = read_plan(args.floorplan)
    check_lef(report, files[f"{DESIGN}.lef"], need_file(os.path.join(args.flow, "final.def"), "final DEF"), ports,
              plan, plan_layers)
    if args.reference_lef:
        compare_lef(report, files[f"{DESIGN}.lef"], args.reference_lef)
    if args.lef_only:
        report.line("timing not read back: LEF only")
        return

    # FIGURES TO MEET
    expected = {(mode, corner, check): (signoff_figure(mode, corner, check), flow_figure(mode, corner, check))
                for mode in MODES for corner in CORNERS for check in ("setup", "hold")}

    # FLAT SESSIONS
    clock_gate_libraries(os.path.join(args.work, "liberty"))
    netlist, spef = files[f"{DESIGN}.v"], files[f"{DESIGN}.spef"]
    report.line(f"netlist {described(netlist, 'netlist')}, parasitics {described(spef, 'SPEF')}")
    flat = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {(mode, corner): pool.submit(session, f"flat_{mode}_{corner}", corner, netlist, DESIGN,
                                            files[f"{DESIGN}_{mode}.sdc"], spef=spef,
                                            references=sorted(references[mode].values()),
                                            ports=WRAPPER_PORTS if mode == "func" else ())
                for mode in MODES for corner in CORNERS}
        for key, job in jobs.items():
            flat[key] = job.result()

    tied_spares = tied_spare_clocks(netlist)
    for (mode, corner), results in sorted(flat.items()):
        for kind, names in sorted(results.warnings.items()):
            if kind.startswith(UNCLOCKED):
                spares = [name for name in names if name in tied_spares]
                names = [name for name in names if name not in tied_spares]
                if spares:
                    report.line(f"{mode} {CORNERS[corner]}: {len(spares)} spare flops unclocked, as expected "
                                f"({SPARE_REASON})")
                if not names:
                    continue
            line = f"{mode} {CORNERS[corner]}: {len(names)} {kind} ({' '.join(names[:4])})"
            if sorted(names) == EXPECTED_WARNINGS.get(kind):
                report.line(line)
            else:
                report.fail(line)

    report.line("mode  corner check  sign-off  read-back  flow  (ps)")
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                signoff, flow = expected[mode, corner, check]
                mine = flat[mode, corner].slack[check]
                report.line(f"{mode:5} {CORNERS[corner]:6} {check:5} {signoff:+9.1f} {mine:+10.1f} {flow:+6.1f}")
                if abs(mine - signoff) > SIGNOFF_LIMIT:
                    report.fail(f"{mode} {CORNERS[corner]} {check}: read-back {mine:+.1f} ps, sign-off "
                                f"{signoff:+.1f} ps, more than {SIGNOFF_LIMIT:.0f} ps apart")

    for corner in CORNERS:
        for clock, pin in sorted(references["func"].items()):
            early, late = flat["func", corner].arrivals[pin]
            report.line(f"{CORNERS[corner]} {clock} reference pin arrival {early:.1f} early, {late:.1f} late ps")

    # WRAPPER AND CLOCK INSERTION
    wrapper = os.path.join(args.work, f"{DESIGN}_top.v")
    write_wrapper(declared, wrapper)
    ideal = os.path.join(args.work, f"{DESIGN}_func_ideal_clocks.sdc")
    write_insertion_sdc(files[f"{DESIGN}_func.sdc"], ideal)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        models, trees = {}, {}
        for corner in CORNERS:
            sdc = os.path.join(args.work, f"{DESIGN}_top_{corner}.sdc")
            write_wrapper_sdc(files[f"{DESIGN}_func.sdc"], flat["func", corner].arrivals, sdc)
            models[corner] = pool.submit(session, f"model_{corner}", corner, wrapper, f"{DESIGN}_top", sdc,
                                         model=files[f"{DESIGN}_{corner}.lib"], ports=WRAPPER_PORTS)
            trees[corner] = pool.submit(session, f"insertion_{corner}", corner, netlist, DESIGN, ideal, spef=spef,
                                        insertion=True)
        model = {corner: job.result() for corner, job in models.items()}
        insertion = {corner: job.result().sinks for corner, job in trees.items()}

    report.line("insertion from an ideal edge at the clock pin, nominal (ps): sinks, mean, min, max")
    for corner in CORNERS:
        for clock in ("core_clk", "fab_clk"):
            flops = insertion[corner].get((clock, "flop"), [])
            macros = insertion[corner].get((clock, "macro"), [])
            if not flops:
                raise CheckFailed(f"{CORNERS[corner]}: no flops on {clock}")
            table = model_clock_tree(files[f"{DESIGN}_{corner}.lib"], clock)
            every = flops + macros
            report.line(f"{CORNERS[corner]} {clock:8} {len(every):5} {sum(every) / len(every):6.1f} {min(every):6.1f} "
                        f"{max(every):6.1f}; flops {min(flops):.1f} to {max(flops):.1f}"
                        f"{f', macros {min(macros):.1f} to {max(macros):.1f}' if macros else ''}; "
                        f"model tables {table['min']:.1f} to {table['max']:.1f}")

    report.line("corner port           check  model   flat   (ps)")
    for corner in CORNERS:
        for port in WRAPPER_PORTS:
            figures = []
            for side in ("max", "min"):
                mine, theirs = model[corner].ports[port, side], flat["func", corner].ports[port, side]
                figures.append((f"{side} slack", mine[0], theirs[0]))
                if ports[port] == "output":
                    figures.append((f"{side} arrival", mine[1], theirs[1]))
            for label, mine, theirs in figures:
                report.line(f"{CORNERS[corner]:6} {port:14} {label:11} {mine:7.1f} {theirs:7.1f}")
                if abs(mine - theirs) > MODEL_LIMIT:
                    report.fail(f"{CORNERS[corner]} {port} {label}: model {mine:.1f} ps, flat {theirs:.1f} ps, "
                                f"more than {MODEL_LIMIT:.0f} ps apart")


main("views", args.work, body)
