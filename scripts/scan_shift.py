#!/usr/bin/env python3
import argparse
import re

from own_common import CheckFailed, described, macro_models, main, need_file, run, simulator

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
CHAINS = 8


def body(report):
    netlist = described(args.netlist, "netlist")
    chain_list = described(args.chains, "chain list")
    report.line(f"netlist {netlist}, chains {chain_list}")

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
    on_chains = sum(length for _, length in chains.values())
    report.line(f"{scan_flops} scan flops in the netlist, {on_chains} on {CHAINS} chains")
    if scan_flops != on_chains:
        report.fail(f"{scan_flops - on_chains} scan flops are on no chain")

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
