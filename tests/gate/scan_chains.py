#!/usr/bin/env python3
"""Scan chain lengths and inversions, traced in a gate-level netlist."""

import argparse
import re
import sys

from netlist import Netlist

CHAINS = 4

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--place-log", help="placement log whose 'Scan chain' lines must agree")
parser.add_argument("--plusargs", help="file to receive the bench's +length and +invert arguments")
args = parser.parse_args()

design = Netlist(args.netlist)
scan_flops = [name for name in design.cells if "SCD" in design.pins[name]]
if not scan_flops:
    sys.exit("scan_chains: no scan flops in the netlist")

# Walk back from each scan_out pad to its scan_in pad.
lengths = []
inversions = []
problems = []
on_chain = set()
for chain in range(CHAINS):
    members, inverted, problem = design.trace_chain(chain)
    if problem:
        problems.append(f"chain {chain}: after {len(members)} flops, {problem}")
    on_chain.update(members)
    lengths.append(len(members))
    inversions.append(inverted)
    print(f"chain {chain}: {len(members)} flops, {'inverting' if inverted else 'not inverting'}")

# Every scan flop sits on one chain, and the chains are balanced as the
# stitching splits them.
if len(on_chain) != len(scan_flops):
    problems.append(f"{len(scan_flops) - len(on_chain)} of {len(scan_flops)} scan flops are on no chain")
if max(lengths) - min(lengths) > 1:
    problems.append(f"chain lengths {lengths} differ by more than one")

if args.place_log:
    with open(args.place_log) as handle:
        logged = {int(chain): int(count) for chain, count in re.findall(r"Scan chain (\d+): (\d+) flops", handle.read())}
    if sorted(logged) != list(range(CHAINS)):
        problems.append(f"{args.place_log} reports chains {sorted(logged)}")
    for chain, count in logged.items():
        if chain < CHAINS and count != lengths[chain]:
            problems.append(f"chain {chain}: {lengths[chain]} flops traced, {count} in {args.place_log}")

print(f"scan flops: {len(scan_flops)}")
if args.plusargs:
    with open(args.plusargs, "w") as handle:
        for chain in range(CHAINS):
            handle.write(f"+length{chain}={lengths[chain]} +invert{chain}={inversions[chain]}\n")

for problem in problems:
    print(f"scan_chains: {problem}")
sys.exit(1 if problems else 0)
