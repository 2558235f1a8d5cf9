#!/usr/bin/env python3
import argparse
import re

from own_common import CheckFailed, described, macro_models, main, need_file, netlist_flavors, run, simulator

parser = argparse.ArgumentParser(description="scan shift through every chain of a netlist")
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--work", default="build/own/scan")
parser.add_argument("--pattern", type=int, default=256)
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()

CHAIN_LINE = re.compile(r"chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops\s+first\s+(\S+)\s+last\s+(\S+)$")
RESULT_LINE = re.compile(r"SCAN CHAIN (\d+) (\S+) length (\d+) bits (\d+) mismatches (\d+)")
SCAN_CELL = re.compile(r"\s*SDF\w+\s")
# A spare flop stays off the chains, its scan input on its own cluster's tie net, until a metal change uses it.
SPARE_FLOP = re.compile(r"^\s*SDF\w+\s+(spare_(\d+)_\w+)\s*\((.*?)\);", re.M | re.S)
SPARE_REASON = "spare flops, scan input tied low until a metal change uses them"
CHAINS = 8


def body(report):
    netlist = described(args.netlist, "netlist")
    chain_list = described(args.chains, "chain list")
    report.line(f"netlist {netlist}, chains {chain_list}")
    report.line(f"kit cells of the netlist by Vt flavor: {netlist_flavors(args.netlist, args.cells)}")

    # CHAIN LENGTHS
    chains = {}
    with open(need_file(args.chains, "chain list")) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                raise CheckFailed(f"unparsed line in {args.chains}: {line}")
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if sorted(chains) != list(range(CHAINS)):
        raise CheckFailed(f"{args.chains} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")

    # Every scan flop of the netlist must be on some chain.
    scan_flops = 0
    with open(need_file(args.netlist, "netlist")) as handle:
        for line in handle:
            if SCAN_CELL.match(line):
                scan_flops += 1
    with open(args.netlist) as handle:
        text = handle.read()
    spares_off = []
    for name, number, pins in SPARE_FLOP.findall(text):
        scan_in = re.search(r"\.SI\((\w+)\)", pins)
        if scan_in and scan_in.group(1) in (f"spare_{number}_lo", f"spare_{number}_hi"):
            spares_off.append(name)
    on_chains = sum(length for _, length in chains.values())
    line = f"{scan_flops} scan flops in the netlist, {on_chains} on {CHAINS} chains"
    if spares_off:
        line += f", {len(spares_off)} spare flops off them ({SPARE_REASON})"
    report.line(line)
    for start in range(0, len(spares_off), 8):
        report.line("  off the chains: " + " ".join(spares_off[start:start + 8]))
    if scan_flops - len(spares_off) != on_chains:
        report.fail(f"{scan_flops - len(spares_off) - on_chains} scan flops are on no chain")

    plusargs = [f"+pattern={args.pattern}"]
    for index, (domain, length) in chains.items():
        if domain not in ("-", "fab_clk"):
            raise CheckFailed(f"chain {index} is on an unknown clock {domain}")
        plusargs.append(f"+length{index}={length}")
        if domain == "fab_clk":
            plusargs.append(f"+fab{index}")

    # SHIFT
    files = [need_file(args.cells, "cell models")] + macro_models()
    files += [need_file(args.netlist, "netlist"), "scripts/scan_shift_tb.sv"]
    log = f"{args.work}/shift.log"
    code, text = run(simulator("scan_shift_tb", files, plusargs, netlist=True), log, args.timeout)

    # RESULTS
    seen = {}
    for match in RESULT_LINE.finditer(text):
        seen[int(match.group(1))] = match
    for index in range(CHAINS):
        if index not in seen:
            report.fail(f"chain {index}: no result in {log}")
            continue
        match = seen[index]
        clock, length, bits, mismatches = match.group(2), int(match.group(3)), int(match.group(4)), int(match.group(5))
        inverted = "inverted" if length % 2 else "not inverted"
        text_line = f"chain {index} {clock:8} {length:5} flops, {bits} bits out {inverted}, {mismatches} mismatches"
        if mismatches:
            report.fail(text_line)
        else:
            report.line(text_line)
    for line in text.splitlines():
        if line.startswith("SCAN MISMATCH") or line.startswith("SCAN ERROR"):
            report.line(line)
    if code != 0:
        report.fail(f"simulator exit code {code}, see {log}")
    if "SCAN PASS" not in text and not report.failures:
        report.fail(f"no verdict from the testbench, see {log}")


main("scan shift", args.work, body)
