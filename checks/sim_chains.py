#!/usr/bin/env python3
"""Chain lengths for the scan shift simulation, from the scan chain reports, held against the netlists."""
import argparse
import pathlib
import re
import sys

CHAIN_LINE = re.compile(r"^chain (\d+) (\w+) (\d+) flops first (\S+) last (\S+)$")
ENABLE_LINE = re.compile(r"^scan enable level \d+: \d+ buffers$")
SCAN_FLOP = re.compile(r"^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s", re.M)


def read_report(path):
    if not pathlib.Path(path).is_file():
        sys.exit(f"FAIL no scan chain report {path}")
    chains = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        match = CHAIN_LINE.match(line)
        if match:
            chains[int(match.group(1))] = int(match.group(3))
        elif not ENABLE_LINE.match(line) and line.strip():
            sys.exit(f"FAIL {path}:{number}: unparsed line: {line}")
    if not chains:
        sys.exit(f"FAIL {path}: no chains")
    return chains


def scan_flops(path):
    if not pathlib.Path(path).is_file():
        sys.exit(f"FAIL no netlist {path}")
    return len(SCAN_FLOP.findall(pathlib.Path(path).read_text()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True, help="scan ports of the level")
    parser.add_argument("--partition-report")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partitions", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lengths = {}
    flops = scan_flops(args.netlist)
    if args.partitions:
        own = read_report(args.partition_report)
        for partition in range(args.partitions):
            for chain, length in own.items():
                lengths[partition * len(own) + chain] = length
        flops += args.partitions * scan_flops(args.partition_netlist)
    for chain, length in read_report(args.report).items():
        if chain in lengths:
            sys.exit(f"FAIL chain {chain} is reported twice")
        lengths[chain] = length

    if sorted(lengths) != list(range(args.chains)):
        sys.exit(f"FAIL the reports give chains {sorted(lengths)}, the level has scan ports 0 to {args.chains - 1}")
    if sum(lengths.values()) != flops:
        sys.exit(f"FAIL the chains hold {sum(lengths.values())} flops, the netlists have {flops} scan flops")

    values = ", ".join(str(lengths[chain]) for chain in range(args.chains))
    pathlib.Path(args.out).write_text(
        f"// written by checks/sim_chains.py from {args.report}\n"
        f"localparam int CHAINS = {args.chains};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{values}}};\n")
    print(f"{args.chains} chains, {flops} scan flops, longest {max(lengths.values())}")


if __name__ == "__main__":
    main()
