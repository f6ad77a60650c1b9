#!/usr/bin/env python3
"""Own checks of the frame-check ECO against the release 1.0 layout.

- every net whose wiring changed is on the ECO's list of nets whose pins
  changed (routed again, or given Metal1 patches where removed pins were),
  and every listed net did change its pins (or is a named parent net of an
  added leaf buffer);
- the cells that left are exactly the ECO's list of removed cells;
- the nets from the res_data registers to their pads are untouched;
- the ECO stage, from the release database to the ECO's final database,
  took under the time limit.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--release-def", required=True)
parser.add_argument("--eco-def", required=True)
parser.add_argument("--flow", required=True, help="the ECO's flow folder with its lists")
parser.add_argument("--log", required=True, help="the ECO stage's log")
parser.add_argument("--minutes", type=float, default=30.0)
args = parser.parse_args()

problems = []


def read_def(path):
    """Components {name: (master, placement)} and nets {name: (pins, routing)}."""
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        sys.exit(f"eco_check: cannot read {path}: {error.strerror}")
    components = {}
    nets = {}
    section = None
    entry = []
    for line in lines:
        if re.match(r"(COMPONENTS|NETS) \d+ ;", line):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        entry.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "".join(entry)
        entry = []
        words = text.split()
        if not words or words[0] != "-":
            sys.exit(f"eco_check: unparsed {section} entry in {path}: {text[:80]!r}")
        if section == "COMPONENTS":
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            components[words[1]] = (words[2], placed.groups() if placed else None)
        else:
            head, _, routing = text.partition("+ ROUTED")
            pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
            nets[words[1]] = (pins, routing)
    if not components or not nets:
        sys.exit(f"eco_check: {path} has no components or no nets")
    return components, nets


def names(path):
    try:
        with open(path) as handle:
            return [line.split()[0] for line in handle if line.strip()]
    except OSError as error:
        sys.exit(f"eco_check: cannot read {path}: {error.strerror}")


release_cells, release_nets = read_def(args.release_def)
eco_cells, eco_nets = read_def(args.eco_def)
listed = set(names(f"{args.flow}/eco_nets.txt")) | set(names(f"{args.flow}/eco_patched_nets.txt"))
try:
    with open(f"{args.flow}/eco_leaf_buffers.txt") as handle:
        parents = {line.split()[1] for line in handle if len(line.split()) == 2}
except OSError as error:
    sys.exit(f"eco_check: cannot read the leaf buffer list: {error.strerror}")
removed = set(names(f"{args.flow}/eco_removed_cells.txt"))
removed_nets = set(names(f"{args.flow}/eco_removed_nets.txt"))

# Rerouted nets
rerouted = set()
for name, (pins, routing) in eco_nets.items():
    before = release_nets.get(name)
    if before is None or before[1] != routing:
        rerouted.add(name)
unlisted = sorted(rerouted - listed - parents)
if unlisted:
    problems.append(f"{len(unlisted)} nets rerouted without a pin change: {unlisted[:5]}")
unchanged = sorted(name for name in listed
                   if name in release_nets and name in eco_nets and release_nets[name][0] == eco_nets[name][0]
                   and name not in parents)
if unchanged:
    problems.append(f"{len(unchanged)} listed nets kept their pins: {unchanged[:5]}")
print(f"eco_check: {len(rerouted)} nets rerouted, {len(listed)} listed, "
      f"{sum(1 for name in rerouted if name not in release_nets)} of them new")

# Removed cells
gone = set(release_cells) - set(eco_cells)
if gone != removed:
    problems.append(f"cells gone but not listed: {sorted(gone - removed)[:5]}; "
                    f"listed but present: {sorted(removed - gone)[:5]}")
print(f"eco_check: {len(gone)} cells removed, {len(set(eco_cells) - set(release_cells))} added")

# Removed nets
gone_nets = set(release_nets) - set(eco_nets)
if gone_nets != removed_nets:
    problems.append(f"nets gone but not listed: {sorted(gone_nets - removed_nets)[:5]}; "
                    f"listed but present: {sorted(removed_nets - gone_nets)[:5]}")
print(f"eco_check: {len(gone_nets)} nets removed with their dead drivers")

# res_data to the pads
pending = [name for name, (pins, _) in release_nets.items()
           if any(re.search(r"u_result/res_data\\?\[\d+\\?\]\$\w+$", inst) and pin == "Q" for inst, pin in pins)]
if len(pending) != 8:
    problems.append(f"{len(pending)} res_data register outputs found, 8 expected")
driven_by = {}
for name, (pins, _) in release_nets.items():
    for inst, pin in pins:
        driven_by.setdefault(inst, []).append((pin, name))
port_nets = set()
while pending:
    name = pending.pop()
    if name in port_nets:
        continue
    port_nets.add(name)
    for inst, pin in release_nets[name][0]:
        master = release_cells.get(inst, ("", None))[0]
        if re.match(r"sg13g2_(buf|dlygate)", master):
            pending += [net for out_pin, net in driven_by.get(inst, []) if out_pin == "X"]
touched = sorted(name for name in port_nets if name in rerouted or name in listed)
if touched:
    problems.append(f"result data nets touched: {touched[:5]}")
print(f"eco_check: {len(port_nets)} nets from res_data to the pads, {len(touched)} touched")

# Time
try:
    with open(args.log) as handle:
        found = re.findall(r"^eco_crc: final check done at (\d+) min (\d+) s", handle.read(), re.M)
except OSError as error:
    sys.exit(f"eco_check: cannot read {args.log}: {error.strerror}")
if len(found) != 1:
    problems.append(f"{args.log}: {len(found)} lines with the ECO's final time, one expected")
else:
    minutes = int(found[0][0]) + int(found[0][1]) / 60
    print(f"eco_check: the ECO took {minutes:.1f} min")
    if minutes >= args.minutes:
        problems.append(f"the ECO took {minutes:.1f} min, the limit is {args.minutes:.0f}")

for problem in problems:
    print(f"eco_check: FAIL {problem}")
print("eco_check: " + ("FAIL" if problems else "pass"))
sys.exit(1 if problems else 0)
