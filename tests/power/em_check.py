#!/usr/bin/env python3
"""Supply-grid electromigration check on the current maps of signoff's ir runs."""

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0
# Node coordinates are written to 1 nm. The solver joins two layers between
# nodes of its own grid, which can lie several um off the via array, so a via
# connection goes to the nearest array within VIA_REACH_UM.
WIRE_TOLERANCE_UM = 0.002
VIA_REACH_UM = 10.0
# The solver also puts nodes on each cell's own supply pin, joined to the rail
# by short links on the lowest layer. Those are the library's metal, not the
# grid's, and are counted but not judged.
CELL_PIN_UM = 2.0


class CheckError(Exception):
    pass


def read_lef(path):
    """Layers in stack order, each with its type and DC current limit (mA/um or mA a cut)."""
    layers = {}
    order = []
    current = None
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and current is None:
            current = {"name": words[1], "type": None, "limit": None}
        elif current is not None and words[0] == "END" and len(words) >= 2 and words[1] == current["name"]:
            layers[current["name"]] = current
            order.append(current["name"])
            current = None
        elif current is not None and words[0] == "TYPE":
            current["type"] = words[1].rstrip(";")
        elif current is not None and words[0] == "DCCURRENTDENSITY":
            match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", " ".join(words))
            if not match:
                raise CheckError(f"{path}:{number}: DCCURRENTDENSITY in a form this check does not read: {line.strip()}")
            current["limit"] = float(match[1])
    stack = [name for name in order if layers[name]["type"] in ("ROUTING", "CUT")]
    if not any(layers[name]["limit"] for name in stack):
        raise CheckError(f"{path}: no DCCURRENTDENSITY found")
    return {name: layers[name] for name in stack}, stack


def read_shapes(path, lef):
    """Supply wires and via arrays from supply_shapes.tcl, bucketed by net and layer."""
    wires = defaultdict(list)
    vias = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] in ("wire", "pin") and len(fields) == 7:
                box = tuple(float(value) for value in fields[3:7])
                if fields[2] not in lef or lef[fields[2]]["type"] != "ROUTING":
                    raise ValueError
                add_box(wires, (fields[1], fields[2]), box, (fields[0], fields[1], fields[2], box))
            elif fields[0] == "via" and len(fields) == 8:
                box = tuple(float(value) for value in fields[3:7])
                cuts = int(fields[7])
                if fields[2] not in lef or lef[fields[2]]["type"] != "CUT" or cuts < 1:
                    raise ValueError
                vias.append({"net": fields[1], "layer": fields[2], "box": box, "cuts": cuts, "current": {}})
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    via_index = defaultdict(list)
    for via in vias:
        add_box(via_index, (via["net"], via["layer"]), grow(via["box"], VIA_REACH_UM), via)
    if not wires or not vias:
        raise CheckError(f"{path}: {sum(map(len, wires.values()))} wires and {len(vias)} vias, so the file is not a supply grid")
    return wires, via_index, vias


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def add_box(index, key, box, item):
    for column in range(math.floor(box[0] / BUCKET_UM), math.floor(box[2] / BUCKET_UM) + 1):
        for row in range(math.floor(box[1] / BUCKET_UM), math.floor(box[3] / BUCKET_UM) + 1):
            index[key + (column, row)].append((box, item))


def near(index, key, x, y):
    return index.get(key + (math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM)), [])


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def inside(box, x, y, margin):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def read_currents(path, lef):
    """Rows of one current map: (layer0, x0, y0, layer1, x1, y1, amperes)."""
    rows = []
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if [field.strip() for field in header or []] != HEADER:
            raise CheckError(f"{path}:1: unexpected header {header}")
        for row in reader:
            try:
                if len(row) != 7 or row[0].strip() not in lef or row[3].strip() not in lef:
                    raise ValueError
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{reader.line_num}: unparsed line: {','.join(row)}")
            rows.append((row[0].strip(), values[0], values[1], row[3].strip(), values[2], values[3], abs(values[4])))
    if not rows:
        raise CheckError(f"{path}: no current in the table")
    return rows


def on_pin(wires, net, layer, x, y):
    return any(item[0] == "pin" and inside(box, x, y, WIRE_TOLERANCE_UM) for box, item in near(wires, (net, layer), x, y))


def wire_width(wires, net, layer, x0, y0, x1, y1):
    """Narrowest width along the segment of the supply wires that carry it, or None.

    Abutting shapes (a bond pad and its I/O cell's pin, two pad fillers) carry
    one segment between them, so the width is taken piece by piece: the widest
    shape over each piece, and the narrowest piece.
    """
    if abs(y1 - y0) <= WIRE_TOLERANCE_UM and abs(x1 - x0) > WIRE_TOLERANCE_UM:
        along, across, low, high, line = 0, 1, min(x0, x1), max(x0, x1), y0
    elif abs(x1 - x0) <= WIRE_TOLERANCE_UM and abs(y1 - y0) > WIRE_TOLERANCE_UM:
        along, across, low, high, line = 1, 0, min(y0, y1), max(y0, y1), x0
    else:
        best = None
        for box, _ in near(wires, (net, layer), (x0 + x1) / 2, (y0 + y1) / 2):
            if inside(box, x0, y0, WIRE_TOLERANCE_UM) and inside(box, x1, y1, WIRE_TOLERANCE_UM):
                width = min(box[2] - box[0], box[3] - box[1])
                best = width if best is None else max(best, width)
        return best

    pieces = {}
    position = low
    while True:
        point = (position, line) if along == 0 else (line, position)
        for box, item in near(wires, (net, layer), *point):
            if box[across] - WIRE_TOLERANCE_UM <= line <= box[across + 2] + WIRE_TOLERANCE_UM \
                    and box[along] < high + WIRE_TOLERANCE_UM and box[along + 2] > low - WIRE_TOLERANCE_UM:
                pieces[id(item)] = (box[along], box[along + 2], box[across + 2] - box[across])
        if position >= high:
            break
        position = min(high, (math.floor(position / BUCKET_UM) + 1) * BUCKET_UM)
    if not pieces:
        return None
    edges = sorted({low, high, *(edge for start, stop, _ in pieces.values() for edge in (start, stop) if low < edge < high)})
    narrowest = None
    for start, stop in zip(edges, edges[1:]):
        middle = (start + stop) / 2
        widths = [width for first, last, width in pieces.values() if first - WIRE_TOLERANCE_UM <= middle <= last + WIRE_TOLERANCE_UM]
        if not widths:
            return None
        narrowest = max(widths) if narrowest is None else min(narrowest, max(widths))
    return narrowest


def judge(cases, shapes, lef, stack, nets):
    wires, via_index, vias = shapes
    segments = {}
    lost = defaultdict(int)
    cell_pins = defaultdict(lambda: [0, 0.0])
    block_pins = defaultdict(lambda: [0, 0.0])
    lowest = next(name for name in stack if lef[name]["type"] == "ROUTING")
    for case, folder in cases:
        for net in nets:
            path = Path(folder) / "ir" / f"{net}.current.csv"
            for layer0, x0, y0, layer1, x1, y1, amperes in read_currents(path, lef):
                if layer0 == layer1:
                    key = (net, layer0, x0, y0, x1, y1)
                    if key not in segments:
                        width = wire_width(wires, net, layer0, x0, y0, x1, y1)
                        if width is None and layer0 == lowest and math.dist((x0, y0), (x1, y1)) <= CELL_PIN_UM:
                            link = cell_pins[(case, net)]
                            link[0] += 1
                            link[1] = max(link[1], amperes)
                            continue
                        # a macro or pad pin is one node to the solver, which
                        # links its shapes whether they touch or not
                        if width is None and on_pin(wires, net, layer0, x0, y0) and on_pin(wires, net, layer0, x1, y1):
                            link = block_pins[(case, net)]
                            link[0] += 1
                            link[1] = max(link[1], amperes)
                            continue
                        if width is None:
                            lost[(case, net, layer0)] += 1
                            continue
                        segments[key] = {"width": width, "current": {}}
                    segment = segments[key]["current"]
                    segment[case] = max(segment.get(case, 0.0), amperes)
                    continue

                # a via connection passes every cut layer between its two layers
                low, high = sorted((stack.index(layer0), stack.index(layer1)))
                x, y = (x0 + x1) / 2, (y0 + y1) / 2
                for cut in [name for name in stack[low + 1:high] if lef[name]["type"] == "CUT"]:
                    reach = [(distance(via["box"], x, y), via) for _, via in near(via_index, (net, cut), x, y)]
                    reach = [(gap, via) for gap, via in reach if gap <= VIA_REACH_UM]
                    nearest = min((gap for gap, _ in reach), default=None)
                    found = [via for gap, via in reach if gap == nearest]
                    if not found:
                        lost[(case, net, cut)] += 1
                        continue
                    # arrays that both hold the point share its current by their cuts
                    total = sum(via["cuts"] for via in found)
                    for via in found:
                        via["current"][case] = via["current"].get(case, 0.0) + amperes * via["cuts"] / total

    used = {key[1] for key in segments} | {via["layer"] for via in vias if via["current"]}
    if missing := sorted(layer for layer in used if lef[layer]["limit"] is None):
        raise CheckError(f"the LEF gives no DCCURRENTDENSITY for {', '.join(missing)}, which carry current")
    return segments, vias, lost, cell_pins, block_pins


def rate(segments, vias, lef, factor, share, cases):
    """Each wire and via that carries current in any of the cases, at the highest of them."""
    items = []
    for (net, layer, x0, y0, x1, y1), segment in segments.items():
        currents = [(case, segment["current"][case]) for case in cases if case in segment["current"]]
        if not currents:
            continue
        case, amperes = max(currents, key=lambda entry: entry[1])
        limit_ma = share * lef[layer]["limit"] * segment["width"]
        where = f"{x0:.3f},{y0:.3f} to {x1:.3f},{y1:.3f}, {segment['width']:.3f} um wide"
        items.append((layer, factor * amperes * 1e3 / limit_ma, case, net, where, amperes * 1e3, limit_ma))
    for via in vias:
        currents = [(case, via["current"][case]) for case in cases if case in via["current"]]
        if not currents:
            continue
        case, amperes = max(currents, key=lambda entry: entry[1])
        limit_ma = share * lef[via["layer"]]["limit"] * via["cuts"]
        box = via["box"]
        where = f"{(box[0] + box[2]) / 2:.3f},{(box[1] + box[3]) / 2:.3f}, {via['cuts']} cuts"
        items.append((via["layer"], factor * amperes * 1e3 / limit_ma, case, via["net"], where, amperes * 1e3, limit_ma))
    return items


def print_table(items, stack, top):
    """The worst items of each layer, in stack order."""
    print(f"{'layer':<10} {'items':>7} {'worst':>7}  {'case':<8} {'net':<5} {'mA':>8} {'limit mA':>9}  where")
    by_layer = defaultdict(list)
    for item in items:
        by_layer[item[0]].append(item)
    for layer in [name for name in stack if name in by_layer]:
        ranked = sorted(by_layer[layer], key=lambda item: item[1], reverse=True)
        for rank, (name, ratio, case, net, where, milliamps, limit_ma) in enumerate(ranked[:top]):
            count = f"{len(ranked):>7}" if rank == 0 else " " * 7
            label = name if rank == 0 else ""
            print(f"{label:<10} {count} {ratio:>7.3f}  {case:<8} {net:<5} {milliamps:>8.4f} {limit_ma:>9.4f}  {where}")


def print_unjudged(cases, lost, cell_pins, block_pins):
    names = {name for name, _ in cases}
    for (case, net), (count, amperes) in sorted(cell_pins.items()):
        if case in names:
            print(f"not judged: {count} links of {net} to cell pins in case {case}, at most {amperes * 1e3:.4f} mA")
    for (case, net), (count, amperes) in sorted(block_pins.items()):
        if case in names:
            print(f"not judged: {count} links of {net} inside macro and pad pins in case {case}, at most {amperes * 1e3:.4f} mA")
    unmatched = 0
    for (case, net, layer), count in sorted(lost.items()):
        if case in names:
            print(f"not matched: {count} connections of {net} on {layer} in case {case} lie on no supply shape of the net")
            unmatched += count
    return unmatched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", action="append", metavar="NAME=FOLDER", required=True,
                        help="a signoff output folder holding ir/NET.current.csv")
    parser.add_argument("--each", action="store_true",
                        help="judge and report every case on its own current map; by default the worst case of all counts")
    parser.add_argument("--top", type=int, default=1, help="worst items listed for each layer")
    parser.add_argument("--shapes", default="build/power/supply_shapes.tsv", help="written by supply_shapes.tcl")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--factor", type=float, default=1.25, help="margin on the solved current")
    parser.add_argument("--share", type=float, default=0.6, help="share of the LEF limit allowed")
    args = parser.parse_args()

    try:
        cases = []
        for entry in args.case:
            name, equals, folder = entry.partition("=")
            if not equals or not name or not folder:
                raise CheckError(f"--case {entry}: give NAME=FOLDER")
            if name in (known for known, _ in cases):
                raise CheckError(f"--case {entry}: case {name} given twice")
            cases.append((name, folder))
        if args.top < 1:
            raise CheckError("--top must be at least 1")
        lef, stack = read_lef(args.lef)
        shapes = read_shapes(args.shapes, lef)
        segments, vias, lost, cell_pins, block_pins = judge(cases, shapes, lef, stack, args.nets)
    except CheckError as error:
        print(f"EM FAIL: {error}")
        return 1

    groups = [[case] for case in cases] if args.each else [cases]
    summary = []
    layers = {}
    for group in groups:
        names = [name for name, _ in group]
        items = rate(segments, vias, lef, args.factor, args.share, names)
        if args.each:
            print(f"case {names[0]} ({group[0][1]}): current x {args.factor:g} against {100 * args.share:g}% of the LEF DC limit")
        else:
            print(f"current x {args.factor:g} against {100 * args.share:g}% of the LEF DC limit, worst of {', '.join(names)}")
        if not items:
            print(f"no current map row of {', '.join(names)} fell on a supply wire or via")
            summary.append((", ".join(names), 0, None, 0, 0))
            continue
        print_table(items, stack, args.top)
        unmatched = print_unjudged(group, lost, cell_pins, block_pins)
        worst = max(items, key=lambda item: item[1])
        over = sum(1 for item in items if item[1] > 1.0)
        print(f"worst: {worst[1]:.3f} on {worst[0]} ({worst[3]}, {worst[4]}, case {worst[2]})")
        summary.append((", ".join(names), len(items), worst, over, unmatched))
        for item in items:
            layers[(summary[-1][0], item[0])] = max(layers.get((summary[-1][0], item[0]), 0.0), item[1])
        if args.each:
            print()

    failed = False
    if args.each:
        names = [name for name, _ in cases]
        print("worst ratio of each layer and case")
        print(f"{'layer':<10} " + " ".join(f"{name:>8}" for name in names))
        for layer in [name for name in stack if any((case, name) in layers for case in names)]:
            print(f"{layer:<10} " + " ".join(f"{layers[(case, layer)]:>8.3f}" if (case, layer) in layers else f"{'-':>8}" for case in names))
        print()
        print(f"{'case':<10} {'items':>7} {'worst':>7}  {'layer':<10} {'net':<5} {'over':>6} {'no shape':>9}")
    for name, count, worst, over, unmatched in summary:
        failed |= worst is None or over > 0 or unmatched > 0
        if args.each:
            ratio, layer, net = (f"{worst[1]:.3f}", worst[0], worst[3]) if worst else ("-", "-", "-")
            print(f"{name:<10} {count:>7} {ratio:>7}  {layer:<10} {net:<5} {over:>6} {unmatched:>9}")
    total = max(count for _, count, _, _, _ in summary)
    over = sum(entry[3] for entry in summary)
    cases_text = f" in {len(summary)} cases" if args.each else ""
    if failed:
        print(f"EM FAIL: {over} of {total} wires and vias over the limit{cases_text}"
              + (", and connections with no shape" if any(entry[4] for entry in summary) else "")
              + (", and a case with no current on the grid" if any(entry[2] is None for entry in summary) else ""))
        return 1
    print(f"EM PASS: {total} wires and vias within the limit{cases_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
