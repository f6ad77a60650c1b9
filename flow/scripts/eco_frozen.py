#!/usr/bin/env python3
"""The [frozen] table and ECO goals of the frame-check ECO's sign-off configuration.

Writes, or with --check compares, the block at the end of
signoff/hopeite-eco.toml from the lists that the ECO writes: the removed
cells, the new clock sinks and any added leaf buffer, and the count of
nets whose pins changed.
"""
import argparse
import sys

MARK = "# ---- written by flow/scripts/eco_frozen.py from the ECO's lists"

parser = argparse.ArgumentParser()
parser.add_argument("--config", default="signoff/hopeite-eco.toml")
parser.add_argument("--flow", default="build/eco/flow")
parser.add_argument("--check", action="store_true")
args = parser.parse_args()


def names(path):
    try:
        with open(path) as handle:
            return [line.split()[0] for line in handle if line.strip()]
    except OSError as error:
        sys.exit(f"eco_frozen: cannot read {path}: {error.strerror}")


# Sign-off counts no filler as a placed cell, so removed fillers need no entry
with open(f"{args.flow}/eco_removed_cells.txt") as handle:
    removed = [line.split()[0] for line in handle
               if line.strip() and not line.split()[1].startswith("sg13g2_fill_")]
sinks = names(f"{args.flow}/eco_new_sinks.txt")
leaves = names(f"{args.flow}/eco_leaf_buffers.txt")
nets = names(f"{args.flow}/eco_nets.txt")
with open(f"{args.flow}/eco_patched_nets.txt") as handle:
    patched = [line.split()[0] for line in handle if line.strip()]
gone = names(f"{args.flow}/eco_removed_nets.txt")
if not removed or not sinks or not nets:
    sys.exit("eco_frozen: an ECO list is empty")


def quoted(items):
    return "".join(f'  "{item.replace(chr(92), chr(92) * 2)}",\n' for item in items)


block = f"""{MARK}
# the release 1.0 database as the start; the lists come from the ECO's run
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal5", "TopMetal1", "TopMetal2"]
reason = "the ECO removes the {len(removed)} gates that its new logic leaves without loads, and puts its {len(sinks)} new check flops on leaf clock nets that have room"
except = [
{quoted(removed + sinks + leaves)}]

# no existing cell moves, and only the nets whose pins changed are routed
# ({len(nets)}), patched where removed pins were ({len(patched)}) or removed
# with their dead driver ({len(gone)}); sign-off counts all three as rerouted
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = {len(nets) + len(patched) + len(gone)}
"""

with open(args.config) as handle:
    text = handle.read()
head = text.split(MARK)[0].rstrip() + "\n\n"
if args.check:
    if MARK not in text or text.split(MARK)[1] != block.split(MARK)[1]:
        sys.exit(f"eco_frozen: the [frozen] block of {args.config} differs from the ECO's lists; "
                 f"run flow/scripts/eco_frozen.py")
    print(f"eco_frozen: {args.config} agrees with the ECO's lists "
          f"({len(removed)} removed, {len(sinks)} sinks, {len(leaves)} leaf buffers, {len(nets)} nets)")
else:
    with open(args.config, "w") as handle:
        handle.write(head + block)
    print(f"eco_frozen: wrote the [frozen] block of {args.config}")
