#!/usr/bin/env python3
"""Copy of a chip netlist with one planted fault, for showing that the gate checks fail."""

import argparse
import re
import sys

from netlist import Netlist

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("fault", choices=["swap-scd", "tie-sce", "float-d", "drop-reset", "spliced", "unmapped"])
parser.add_argument("--position", type=int, default=100, help="flop on the chain, counted from scan_in")
parser.add_argument("--chain", type=int, default=0)
parser.add_argument("--port", default="irq", help="output whose driving flop takes the fault")
parser.add_argument("--spare-map", help="spare-cell map, whose first spare flop is stitched")
args = parser.parse_args()

design = Netlist(args.netlist)


def chain_flop(chain):
    traced = design.trace_chain(chain)
    if traced.problem or args.position >= len(traced.flops):
        sys.exit(f"break_netlist: chain {chain} cannot take a fault at {args.position}")
    return traced.flops[args.position].instance


def port_flop(port):
    pad = design.pad_on_port(port, "sg13g2_IOPadOut")
    found, _, _ = design.source(design.pins[pad]["c2p"])
    if found is None or "RESET_B" not in design.pins[found[0]]:
        sys.exit(f"break_netlist: {port} is not driven by a flop")
    return found[0]


# Swapping at the same position on two chains keeps every length, so the
# chains cross without changing size.
if args.fault == "swap-scd":
    first = chain_flop(args.chain)
    second = chain_flop((args.chain + 1) % 4)
    first_net = design.pins[first]["SCD"]
    design.reconnect(first, "SCD", design.pins[second]["SCD"])
    design.reconnect(second, "SCD", first_net)
    target = f"{first} and {second}"
elif args.fault == "tie-sce":
    target = chain_flop(args.chain)
    design.reconnect(target, "SCE", "1'b0")
elif args.fault == "float-d":
    target = port_flop(args.port)
    design.reconnect(target, "D", "")
elif args.fault == "drop-reset":
    target = port_flop(args.port)
    design.reconnect(target, "RESET_B", "1'b1")
elif args.fault == "spliced":
    # The first mapped spare flop goes in ahead of a chain flop, on scan
    # enable; its output had no pin in the netlist.
    if not args.spare_map:
        sys.exit("break_netlist: spliced needs --spare-map")
    with open(args.spare_map) as handle:
        spare = next(line.split("\t")[0] for line in handle if "\tsg13g2_sdfrbpq_" in line)
    target = chain_flop(args.chain)
    design.reconnect(spare, "SCD", design.pins[target]["SCD"])
    design.reconnect(spare, "SCE", design.pins[design.pad_on_port("scan_en", "sg13g2_IOPadIn")]["p2c"])
    design.text = re.sub(rf"(\s{re.escape(spare)}\s*\()", r"\1.Q(planted_spare_q),\n    ", design.text, count=1)
    design.reconnect(target, "SCD", "planted_spare_q")
    target = f"{spare} ahead of {target}"
else:
    # a scan flop named as a spare and tied off like one, in no map and on
    # no chain
    target = "spare_planted_flop"
    pins = ", ".join(f".{pin}(1'b0)" for pin in ("CLK", "D", "SCD", "SCE", "RESET_B"))
    end = design.text.rindex("endmodule")
    design.text = design.text[:end] + f" sg13g2_sdfrbpq_1 {target} ({pins});\n" + design.text[end:]

with open(args.output, "w") as handle:
    handle.write(design.text)
print(f"break_netlist: {args.fault} on {target}")
