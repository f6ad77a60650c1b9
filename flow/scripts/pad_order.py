#!/usr/bin/env python3
"""Compare the pad order of the final database with the design plan and the interface specification."""
import argparse
import re
import sys

COLUMNS = ["pad", "edge", "position", "cell", "instance", "net", "kind", "bond_x", "bond_y"]
EDGES = {"west", "south", "east", "north"}
LETTERS = {"W": "west", "S": "south", "E": "east", "N": "north"}
NUMBERS = {"one": 1, "two": 2, "three": 3, "four": 4, "five": 5, "six": 6,
           "seven": 7, "eight": 8, "nine": 9, "ten": 10, "eleven": 11, "twelve": 12}


class CannotCheck(Exception):
    pass


def read_pads(path):
    pads = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if fields != COLUMNS:
                    raise CannotCheck(f"{path}:{number}: header is {fields}, expected {COLUMNS}")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                raise CannotCheck(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            pad = dict(zip(COLUMNS, fields))
            try:
                pad["pad"] = int(pad["pad"])
                for key in ("position", "bond_x", "bond_y"):
                    pad[key] = float(pad[key])
            except ValueError as error:
                raise CannotCheck(f"{path}:{number}: {error}")
            if pad["edge"] not in EDGES or pad["kind"] not in ("signal", "supply"):
                raise CannotCheck(f"{path}:{number}: unknown edge or kind in '{line}'")
            pads.append(pad)
    if not pads:
        raise CannotCheck(f"{path}: no pads")
    if [pad["pad"] for pad in pads] != list(range(1, len(pads) + 1)):
        raise CannotCheck(f"{path}: pads are not numbered 1 to {len(pads)} in order")
    return pads


def find(pattern, text, what, source):
    found = re.findall(pattern, text, re.M)
    if not found:
        raise CannotCheck(f"{source} no longer states {what} (pattern '{pattern}')")
    return found


def plan_facts(path):
    """What the design plan says about pads, as (subject, expected) pairs."""
    with open(path) as handle:
        text = handle.read()
    source = f"the design plan ({path})"
    facts = []
    total = find(r"\b(\d+)-pad ring", text, "the number of pads", source)
    facts.append(("pads in all", int(total[0])))
    for name, edge in find(r"^(\w+)\s+(?:output )?pad, (west|east|north|south)\b", text,
                           "the clock pads' edges", source):
        facts.append((f"edge of {name}", edge))
    for name, edge in find(r"\b(\w+) \((?:output )?pad, (west|east|north|south)\)", text,
                           "the edge of a pad in its text", source):
        facts.append((f"edge of {name}", edge))
    rail = find(r"\b(\w+) core pads of each rail", text, "the core supply pads of each rail", source)
    if rail[0] not in NUMBERS:
        raise CannotCheck(f"{source}: '{rail[0]} core pads of each rail' is not a number")
    facts.append(("VDD pads", NUMBERS[rail[0]]))
    facts.append(("VSS pads", NUMBERS[rail[0]]))
    most = find(r"at most (\d+) pads\b", text, "the most pads on an edge", source)
    facts.append(("most pads on an edge", int(most[0])))
    find(r"pad ring on all four edges", text, "the ring on all four edges", source)
    facts.append(("edges with pads", 4))
    return facts


def interface_ports(path):
    """Ports of the interface specification's port table: name, direction, edge."""
    with open(path) as handle:
        text = handle.read()
    source = f"the interface specification ({path})"
    rows = find(r"^(\w+)(?:\[(\d+):(\d+)\])?\s+(in|out|inout)\s+([NSEW])\s", text, "its port table", source)
    ports = {}
    for name, high, low, direction, letter in rows:
        bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
        for bit in bits:
            if bit in ports:
                raise CannotCheck(f"{source}: port {bit} is listed twice")
            ports[bit] = (direction, LETTERS[letter])
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pad_order", help="pad order written by flow/scripts/pad_order.tcl")
    parser.add_argument("--plan", default="doc/plan.rst")
    parser.add_argument("--interface", default="doc/interface.rst")
    args = parser.parse_args()

    try:
        pads = read_pads(args.pad_order)
        facts = plan_facts(args.plan)
        ports = interface_ports(args.interface)
    except (CannotCheck, OSError) as error:
        print(f"pad order: cannot check: {error}")
        return 2

    by_net = {}
    for pad in pads:
        by_net.setdefault(pad["net"], []).append(pad)
    per_edge = {edge: sum(pad["edge"] == edge for pad in pads) for edge in EDGES}
    found = {
        "pads in all": len(pads),
        "VDD pads": len(by_net.get("VDD", [])),
        "VSS pads": len(by_net.get("VSS", [])),
        "most pads on an edge": max(per_edge.values()),
        "edges with pads": sum(count > 0 for count in per_edge.values()),
    }
    failures = 0

    def report(ok, line):
        nonlocal failures
        failures += not ok
        print(("ok        " if ok else "MISMATCH  ") + line)

    # Design plan
    for subject, expected in facts:
        if subject.startswith("edge of "):
            name = subject[len("edge of "):]
            placed = by_net.get(name, [])
            edges = ", ".join(f"pad {pad['pad']} on the {pad['edge']} edge" for pad in placed) or "no pad"
            report(len(placed) == 1 and placed[0]["edge"] == expected,
                   f"plan: {name} on the {expected} edge; database: {edges}")
        elif subject == "most pads on an edge":
            report(found[subject] <= expected, f"plan: at most {expected} pads on an edge; database: "
                   + ", ".join(f"{per_edge[edge]} {edge}" for edge in ("west", "south", "east", "north")))
        else:
            report(found[subject] == expected, f"plan: {subject} {expected}; database: {found[subject]}")

    # Interface specification, port by port
    signals = {pad["net"] for pad in pads if pad["kind"] == "signal"}
    def pad_number(item):
        placed = by_net.get(item[0], [])
        return (placed[0]["pad"] if placed else len(pads) + 1, item[0])

    for name, (direction, edge) in sorted(ports.items(), key=pad_number):
        placed = by_net.get(name, [])
        if len(placed) != 1:
            report(False, f"interface: {name} on the {edge} edge; database: {len(placed)} pads")
            continue
        pad = placed[0]
        cell_direction = "in" if pad["cell"].startswith("sg13g2_IOPadIn") else "out" if "Out" in pad["cell"] else "?"
        report(pad["edge"] == edge and cell_direction == direction,
               f"interface: {name} {direction} on the {edge} edge; database: pad {pad['pad']}, "
               f"{pad['cell']} on the {pad['edge']} edge")
    for name in sorted(signals - set(ports)):
        report(False, f"interface: no port {name}; database: pad {by_net[name][0]['pad']}")

    print("note: neither document gives the order of the pads along an edge, their positions, or the "
          "number of I/O supply pads, so a swap within one edge is not found here")
    print(f"pad order: {len(pads)} pads, {failures} mismatches against the design plan and the interface specification")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
