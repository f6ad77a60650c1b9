#!/usr/bin/env python3
"""Scan chains traced in a gate-level netlist, written as or compared with a scan-chain description."""

import argparse
import hashlib
import os
import re
import sys
from collections import Counter

from netlist import OUTPUT_PINS, Netlist

CHAINS = 4
FORMAT = ("hopeite-scan-chains", "1")
SHIFT_CLOCK = "core_clk"

# Values the tester holds in each mode. Both modes must leave every chain
# flop clocked by core_clk and out of reset.
HOLD = {
    "test_mode": {"shift": 1, "capture": 1},
    "scan_en": {"shift": 1, "capture": 0},
    "rst_n": {"shift": 1, "capture": 1},
}
MODES = ("shift", "capture")

FIELDS = {
    "format": ["name", "version"],
    "design": ["module"],
    "netlist": ["file", "sha256"],
    "clock": ["port", "edge", "off state", "shift period (ns)", "capture period (ns)"],
    "hold": ["port", "shift", "capture"],
    "chain": ["chain", "scan-in port", "scan-out port", "length", "inverting"],
    "clock_mux": ["instance", "cell", "select pin", "shift", "capture", "chain flops"],
    "clock_gate": ["instance", "cell", "test enable pin", "shift", "capture", "chain flops"],
    "reset": ["source", "cell", "shift", "capture", "chain flops"],
    "flop": ["chain", "position", "instance", "cell", "output pin", "inversion from scan-in",
             "inversion to scan-out", "edge", "clock mux", "reset"],
}
NUMBERS = {
    "hold": [1, 2],
    "chain": [0, 3, 4],
    "clock_mux": [3, 4, 5],
    "clock_gate": [3, 4, 5],
    "reset": [2, 3, 4],
    "flop": [0, 1, 5, 6],
}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_spare_map(path):
    """Mapped spares as {instance: (cell, group)}, and the lines that do not
    parse. The map is tab-separated: instance, cell, group, x, y (um)."""
    spares = {}
    errors = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return spares, [f"cannot read {path}: {error.strerror}"]
    if not lines or lines[0] != "instance\tcell\tgroup\tx\ty":
        errors.append(f"{path}: header is {lines[0] if lines else 'missing'!r}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 5:
                raise ValueError
            int(fields[2])
            float(fields[3])
            float(fields[4])
        except ValueError:
            errors.append(f"{path} line {number} does not parse: {line!r}")
            continue
        if fields[0] in spares:
            errors.append(f"{path} line {number} repeats {fields[0]}")
        spares[fields[0]] = (fields[1], fields[2])
    if not spares and not errors:
        errors.append(f"{path} maps no spares")
    return spares, errors


def check_spares(design, spares, on_chain):
    """Problems of the mapped spares: every spare_ instance mapped and every
    mapped one present as its cell, every input on a tie cell of its group,
    outputs open, none on a chain."""
    problems = []
    for name, cell in design.cells.items():
        if plain(name).startswith("spare_") and plain(name) not in spares:
            problems.append(f"{plain(name)} is not in the spare map")
    present = {plain(name): name for name in design.cells}
    for spare, (cell, group) in sorted(spares.items()):
        name = present.get(spare)
        if name is None:
            problems.append(f"mapped spare {spare} is not in the netlist")
            continue
        if design.cells[name] != cell:
            problems.append(f"{spare} is {design.cells[name]}, mapped as {cell}")
        if name in on_chain:
            problems.append(f"spare {spare} is on a scan chain")
        if cell.startswith("sg13g2_tie"):
            continue
        for pin, net in design.pins[name].items():
            if pin in OUTPUT_PINS:
                if net:
                    problems.append(f"spare {spare} drives {net} from {pin}")
                continue
            driver = design.driver(net)
            tie = plain(driver[0]) if driver else None
            if tie not in spares or not spares[tie][0].startswith("sg13g2_tie") or spares[tie][1] != group:
                problems.append(f"spare {spare} has {pin} on {net or 'no net'}, not on a tie cell of group {group}")
    return problems


def test_period(path):
    with open(path) as handle:
        found = re.search(r"^set test_period (\S+)", handle.read(), re.M)
    if not found:
        sys.exit(f"scan_chains: no test_period in {path}")
    return found.group(1)


def describe(design, chains, periods, problems):
    """Records of the description, in file order, from the traced chains."""
    records = [("format", *FORMAT), ("design", "hopeite_chip"),
               ("clock", SHIFT_CLOCK, "rise", "0", periods["shift"], periods["capture"])]
    for port, values in HOLD.items():
        records.append(("hold", port, *(str(values[mode]) for mode in MODES)))
    for number, chain in enumerate(chains):
        records.append(("chain", str(number), chain.scan_in, chain.scan_out,
                        str(len(chain.flops)), str(chain.inverted)))

    held = {mode: {port: values[mode] for port, values in HOLD.items()} for mode in MODES}

    # clock and reset of every chain flop in both modes
    flops = []
    behind = Counter()
    resets = Counter()
    for number, chain in enumerate(chains):
        for position, link in enumerate(chain.flops):
            pins = design.pins[link.instance]
            where = f"chain {number} position {position} ({plain(link.instance)})"

            paths = {mode: design.clock_path(pins["CLK"], held[mode]) for mode in MODES}
            port, inverted, passed = paths["shift"]
            for mode, path in paths.items():
                if path[0] != SHIFT_CLOCK:
                    stop = plain(path[2][-1]) if path[2] else "an undriven net"
                    problems.append(f"{where}: in {mode} the clock stops at {stop}, not {SHIFT_CLOCK}")
            for instance in set(passed):
                behind[instance] += 1
            muxes = [plain(name) for name in passed if design.cells[name].startswith("sg13g2_mux2_")]

            reset_pin = "RESET_B" if "RESET_B" in pins else "SET_B" if "SET_B" in pins else None
            if reset_pin is None:
                reset = ("-", "-", *("1" for _ in MODES))
            else:
                driver, net, _ = design.source(pins[reset_pin])
                cell = design.cells[driver[0]] if driver else "-"
                source = "tie" if cell.startswith("sg13g2_tie") else plain(net)
                values = [design.value(pins[reset_pin], held[mode]) for mode in MODES]
                for mode, value in zip(MODES, values):
                    if value != 1:
                        problems.append(f"{where}: {reset_pin} is {'unknown' if value is None else value} in {mode}")
                reset = (source, cell, *("x" if value is None else str(value) for value in values))
            resets[reset] += 1

            flops.append(("flop", str(number), str(position), plain(link.instance), link.cell, link.pin,
                          str(chain.inverted ^ link.to_out), str(link.to_out),
                          "fall" if inverted else "rise", muxes[-1] if muxes else "-", reset[0]))

    # every clock mux and clock gate of the chip, whether or not a chain flop is behind it
    for instance, cell in sorted(design.cells.items(), key=lambda item: plain(item[0])):
        if cell.startswith("sg13g2_mux2_") and "/u_clocks/" in instance:
            kind, pin = "clock_mux", "S"
        elif re.match(r"sg13g2_s?lgcp_", cell):
            kind, pin = "clock_gate", "SCE" if "SCE" in design.pins[instance] else "GATE"
        else:
            continue
        values = [design.value(design.pins[instance][pin], held[mode]) for mode in MODES]
        records.append((kind, plain(instance), cell, pin,
                        *("x" if value is None else str(value) for value in values), str(behind[instance])))

    for reset, count in sorted(resets.items()):
        records.append(("reset", *reset, str(count)))
    return records + flops


def write(path, records, netlist):
    lines = [
        "# Scan chains of hopeite_chip",
        f"# Generated by tests/gate/scan_chains.py from {netlist}; do not edit.",
        "# Tab-separated; the first field names the record. Positions count from 0 at scan-in.",
    ]
    titles = set()
    for record in records:
        if record[0] not in titles:
            titles.add(record[0])
            lines.append("# " + "\t".join([record[0], *FIELDS[record[0]]]))
        lines.append("\t".join(record))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read(path):
    """Records of a description, in file order; every line must parse."""
    records = []
    errors = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = tuple(line.split("\t"))
            kind = fields[0]
            if kind not in FIELDS:
                errors.append(f"line {number}: unknown record '{kind}'")
            elif len(fields) != len(FIELDS[kind]) + 1:
                errors.append(f"line {number}: {kind} has {len(fields) - 1} fields, not {len(FIELDS[kind])}")
            elif any(not re.fullmatch(r"\d+", fields[index + 1]) for index in NUMBERS.get(kind, [])
                     if fields[index + 1] != "x"):
                errors.append(f"line {number}: {kind} has a field that is not a number")
            else:
                records.append(fields)
    if not errors:
        versions = [record[1:] for record in records if record[0] == "format"]
        if versions != [FORMAT]:
            errors.append(f"format line is {versions}, not {FORMAT}")
    return records, errors


def compare(described, traced):
    """Differences between a description and the netlist's own, each a line."""
    found = []
    flops = {}
    for side, records in (("description", described), ("netlist", traced)):
        flops[side] = {}
        for record in records:
            if record[0] == "flop":
                flops[side].setdefault(record[1], []).append(record)

    for chain in sorted(set(flops["description"]) | set(flops["netlist"])):
        mine = flops["description"].get(chain, [])
        theirs = flops["netlist"].get(chain, [])
        differing = 0
        for position in range(max(len(mine), len(theirs))):
            left = mine[position] if position < len(mine) else None
            right = theirs[position] if position < len(theirs) else None
            if left == right:
                continue
            differing += 1
            if differing > 5:
                continue
            if left is None or right is None:
                ends = "description" if left is None else "netlist"
                found.append(f"chain {chain} position {position}: the chain ends here in the {ends}")
            elif left[3] != right[3]:
                found.append(f"chain {chain} position {position}: description {left[3]}, netlist {right[3]}")
            else:
                fields = [f"{FIELDS['flop'][index - 1]} {left[index]} in the description, {right[index]} in the netlist"
                          for index in range(4, len(left)) if left[index] != right[index]]
                found.append(f"chain {chain} position {position} ({left[3]}): {', '.join(fields)}")
        if differing > 5:
            found.append(f"chain {chain}: {differing} positions differ in all")

    # other records as sets, the netlist's checksum aside
    others = {side: Counter(record for record in records if record[0] not in ("flop", "netlist"))
              for side, records in (("description", described), ("netlist", traced))}
    for record in sorted(others["description"] - others["netlist"]):
        found.append(f"only in the description: {' '.join(record)}")
    for record in sorted(others["netlist"] - others["description"]):
        found.append(f"only in the netlist: {' '.join(record)}")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--place-log", help="placement log whose 'Scan chain' lines must agree")
parser.add_argument("--write", help="scan-chain description to write from the netlist")
parser.add_argument("--compare", help="scan-chain description that must agree with the netlist")
parser.add_argument("--plusargs", help="file to receive the bench's arguments")
parser.add_argument("--sdc-dir", default="flow/sdc")
parser.add_argument("--spare-map", help="spare-cell map whose spares stay off the chains and out of the count")
args = parser.parse_args()

design = Netlist(args.netlist)
spares = {}
if args.spare_map:
    spares, errors = read_spare_map(args.spare_map)
    if errors:
        sys.exit("\n".join(f"scan_chains: {error}" for error in errors[:10]))
scan_flops = [name for name in design.cells if "SCD" in design.pins[name] and plain(name) not in spares]
if not scan_flops:
    sys.exit("scan_chains: no scan flops in the netlist")

# Walk back from each scan_out pad to its scan_in pad.
chains = []
problems = []
on_chain = set()
for number in range(CHAINS):
    chain = design.trace_chain(number)
    if chain.problem:
        problems.append(f"chain {number}: after {len(chain.flops)} flops, {chain.problem}")
    on_chain.update(link.instance for link in chain.flops)
    chains.append(chain)
    print(f"chain {number}: {len(chain.flops)} flops, {'inverting' if chain.inverted else 'not inverting'}")
lengths = [len(chain.flops) for chain in chains]

# Every scan flop sits on one chain, and the chains are balanced as the
# stitching splits them. Spares are counted apart.
if spares:
    problems += check_spares(design, spares, on_chain)
    on_chain = {name for name in on_chain if plain(name) not in spares}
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
if spares:
    spare_flops = sum(1 for cell, _ in spares.values() if "sdf" in cell)
    print(f"spares: {len(spares)} mapped in {len(set(group for _, group in spares.values()))} groups, "
          f"{spare_flops} scan flops among them, left out of the count")

# description of the netlist
bench = {f"length{number}": len(chain.flops) for number, chain in enumerate(chains)}
bench.update({f"invert{number}": chain.inverted for number, chain in enumerate(chains)})
if args.write or args.compare:
    periods = {mode: test_period(os.path.join(args.sdc_dir, f"{mode}.sdc")) for mode in MODES}
    try:
        records = describe(design, chains, periods, problems)
    except KeyError as error:
        sys.exit(f"scan_chains: {error.args[0]}")
    with open(args.netlist, "rb") as handle:
        records.insert(2, ("netlist", os.path.basename(args.netlist), hashlib.sha256(handle.read()).hexdigest()))
    muxed = Counter(record[9] for record in records if record[0] == "flop")
    reset = Counter(record[10] != "tie" for record in records if record[0] == "flop")
    print(f"clocks in test mode: {muxed['-']} flops on core_clk directly, "
          f"{len(scan_flops) - muxed['-']} through the clock muxes")
    print(f"resets in test mode: {reset[True]} flops with a reset, all released; {reset[False]} tied high")

if args.write and not problems:
    write(args.write, records, args.netlist)
    print(f"scan_chains: wrote {args.write}")

# The bench takes its lengths, inversions, period and held values from the
# description when one is compared, so a file that passes here is also the
# one that was shifted through.
if args.compare:
    if not os.path.isfile(args.compare):
        problems.append(f"no description at {args.compare}")
    else:
        described, errors = read(args.compare)
        problems += [f"{args.compare}: {error}" for error in errors]
        if not errors:
            differences = compare(described, records)
            problems += [f"{args.compare}: {difference}" for difference in differences]
            for record in described:
                if record[0] == "netlist" and record != records[2]:
                    print(f"note: {args.compare} was written from {record[1]} with another sha256")
            if not differences:
                print(f"scan_chains: {args.compare} agrees with the netlist")
            bench = {}
            for record in described:
                if record[0] == "chain":
                    bench[f"length{record[1]}"] = int(record[4])
                    bench[f"invert{record[1]}"] = int(record[5])
                elif record[0] == "clock":
                    bench["period"] = record[4]
                elif record[0] == "hold":
                    bench[record[1]] = int(record[2])

if args.plusargs:
    with open(args.plusargs, "w") as handle:
        handle.write(" ".join(f"+{name}={value}" for name, value in bench.items()) + "\n")

for problem in problems:
    print(f"scan_chains: {problem}")
sys.exit(1 if problems else 0)
