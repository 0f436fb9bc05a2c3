#!/usr/bin/env python3
"""Writes the scan chain lengths that the flow's stitching reported, as simulator plusargs."""

import argparse
import re
import sys
from pathlib import Path

CHAIN = re.compile(r"^scan: chain (\d+) has (\d+) flops", re.M)


def lengths(log):
    # Spare flops join the chains after stitching, and the flow reports each
    # chain again then, so a chain's last report counts.
    found = {}
    for bit, count in CHAIN.findall(Path(log).read_text()):
        found[int(bit)] = int(count)
    if not found:
        sys.exit(f"scan_lengths: no chain in {log}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="stitching log of this level")
    parser.add_argument("--bits", type=int, required=True, help="width of the scan ports")
    parser.add_argument("--partition-log", help="stitching log of the partition")
    parser.add_argument("--partitions", type=int, default=0, help="partitions on bits 0 and up")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    chains = lengths(args.log)
    if args.partitions:
        partition = lengths(args.partition_log)
        width = len(partition)
        for index in range(args.partitions):
            for chain, count in partition.items():
                bit = index * width + chain
                if bit in chains:
                    sys.exit(f"scan_lengths: bit {bit} is both a partition chain and a chain of {args.log}")
                chains[bit] = count
    missing = [bit for bit in range(args.bits) if bit not in chains]
    if missing or len(chains) != args.bits:
        sys.exit(f"scan_lengths: no length for bits {missing} of {args.bits}")
    Path(args.output).write_text("".join(f"+chain{bit}={chains[bit]}\n" for bit in range(args.bits)))


if __name__ == "__main__":
    main()
