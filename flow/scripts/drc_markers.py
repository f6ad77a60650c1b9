"""Markers of a KLayout report database (.lyrdb), counted by category.

python3 flow/scripts/drc_markers.py REPORT [--check REGEX] [--require CATEGORY]... [--summary FILE]

Exit status is 0 when the judged categories hold no marker, 1 when they do,
and 2 when the report cannot be trusted (missing, unparsed, a required
category absent, or no category matching the check).
"""
import argparse
import math
import re
import sys
import xml.etree.ElementTree as ET

GEOMETRY = ("polygon", "box", "edge", "edge-pair", "path", "label")
PLAIN = ("float", "text")
VALUE = re.compile(r"^(?:\[#(?P<tag>[^\]]+)\]\s*)?(?P<kind>[a-z-]+): (?P<body>.*)$", re.S)
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
POINT = re.compile(rf"({NUMBER}),({NUMBER})")
TRANS = re.compile(rf"^(?P<code>[rm])(?P<angle>{NUMBER}) \*(?P<mag>{NUMBER}) (?P<x>{NUMBER}),(?P<y>{NUMBER})$")


class ReportError(Exception):
    pass


def quoted_path(text):
    parts = re.findall(r"'((?:[^'\\]|\\.)*)'", text)
    return ".".join(parts) if parts else text.strip()


def read_categories(element, prefix, names):
    for category in element.findall("category"):
        name = category.findtext("name")
        if not name:
            raise ReportError("category without a name")
        full = prefix + name
        names.append(full)
        children = category.find("categories")
        if children is not None:
            read_categories(children, full + ".", names)


# Each cell keeps the first placement KLayout wrote for it, as (parent, trans).
def read_cells(root):
    cells = {}
    for cell in root.find("cells").findall("cell"):
        name = cell.findtext("name") or ""
        variant = cell.findtext("variant") or ""
        key = f"{name}:{variant}" if variant else name
        placement = None
        for ref in cell.findall("references/ref"):
            placement = (ref.findtext("parent") or "", ref.findtext("trans") or "")
            break
        cells[key] = placement
    return cells


def transform(trans, x, y):
    match = TRANS.match(trans.strip())
    if not match:
        raise ReportError(f"unparsed placement '{trans}'")
    angle = math.radians(float(match["angle"]))
    mag = float(match["mag"])
    if match["code"] == "r":
        x, y = x * math.cos(angle) - y * math.sin(angle), x * math.sin(angle) + y * math.cos(angle)
    else:
        x, y = x * math.cos(2 * angle) + y * math.sin(2 * angle), x * math.sin(2 * angle) - y * math.cos(2 * angle)
    return mag * x + float(match["x"]), mag * y + float(match["y"])


def to_top(cells, top, cell, x, y):
    seen = set()
    while cell != top:
        if cell not in cells or cell in seen:
            raise ReportError(f"marker cell '{cell}' is not placed under '{top}'")
        seen.add(cell)
        placement = cells[cell]
        if placement is None:
            raise ReportError(f"marker cell '{cell}' has no placement")
        x, y = transform(placement[1], x, y)
        cell = placement[0]
    return x, y


class Marker:
    def __init__(self, category, cell):
        self.category = category
        self.cell = cell
        self.box = None
        self.properties = {}

    def add_points(self, body):
        points = [(float(x), float(y)) for x, y in POINT.findall(body)]
        if not points:
            raise ReportError(f"no coordinates in '{body[:80]}'")
        xs = [p[0] for p in points] + ([self.box[0], self.box[2]] if self.box else [])
        ys = [p[1] for p in points] + ([self.box[1], self.box[3]] if self.box else [])
        self.box = (min(xs), min(ys), max(xs), max(ys))

    def centre(self):
        return (self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2

    # The antenna deck puts per-layer ratios (m1_ratio, v1_ratio, ...) and the
    # cumulative sums (sum_m1_m2, ..., sum_v1_v2, ...) on the gate as
    # properties; a marker holds only the sums up to its own level.
    def ratios(self):
        metal = [v for k, v in self.properties.items() if k == "m1_ratio" or k.startswith("sum_m1")]
        via = [v for k, v in self.properties.items() if k.startswith("sum_v")]
        text = []
        if metal:
            text.append(f"metal ratio {max(metal):.4g}")
        if via:
            text.append(f"via ratio {max(via):.4g}")
        return ", ".join(text)


def read_report(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    if root.tag != "report-database":
        raise ReportError(f"{path} is not a KLayout report database")
    for section in ("categories", "cells", "items"):
        if root.find(section) is None:
            raise ReportError(f"{path} has no <{section}> section")

    top = (root.findtext("top-cell") or "").strip()
    categories = []
    read_categories(root.find("categories"), "", categories)
    cells = read_cells(root)

    markers = []
    for item in root.find("items").findall("item"):
        category = quoted_path(item.findtext("category") or "")
        cell = (item.findtext("cell") or "").strip()
        if category not in categories:
            raise ReportError(f"marker in undeclared category '{category}'")
        marker = Marker(category, cell)
        for value in item.findall("values/value"):
            match = VALUE.match((value.text or "").strip())
            if not match or match["kind"] not in GEOMETRY + PLAIN:
                raise ReportError(f"unparsed value '{(value.text or '')[:80]}' in {category}")
            if match["kind"] in GEOMETRY:
                marker.add_points(match["body"])
            elif match["tag"] and match["kind"] == "float":
                marker.properties[match["tag"]] = float(match["body"])
        if marker.box is None:
            raise ReportError(f"marker without geometry in {category}")
        marker.location = to_top(cells, top, cell, *marker.centre())
        markers.append(marker)
    return top, categories, markers


def main():
    parser = argparse.ArgumentParser(description="Count and judge the markers of a KLayout report database.")
    parser.add_argument("report")
    parser.add_argument("--check", help="regular expression of the categories in which any marker fails")
    parser.add_argument("--require", action="append", default=[], help="category that must be in the report")
    parser.add_argument("--summary", help="text file for the counts and the result")
    parser.add_argument("--show", type=int, default=5, help="markers listed per category")
    args = parser.parse_args()

    lines = [f"report: {args.report}"]

    def finish(result, status):
        lines.append(f"result: {result}")
        print(lines[-1])
        if args.summary:
            with open(args.summary, "w") as summary:
                summary.write("\n".join(lines) + "\n")
        return status

    try:
        top, categories, markers = read_report(args.report)
        judged = re.compile(args.check) if args.check else None
    except (ReportError, re.error) as error:
        print(f"drc_markers: {error}", file=sys.stderr)
        return finish(f"error, {error}", 2)

    print(f"report: {args.report} (top cell {top})")
    by_category = {name: [m for m in markers if m.category == name] for name in categories}
    checked = [name for name in categories if judged and judged.search(name)]

    # counts
    width = max([len(name) for name in categories] + [8])
    header = f"{'category':<{width}}  markers  judged"
    print(header)
    lines.append(header)
    for name in categories:
        row = f"{name:<{width}}  {len(by_category[name]):7d}  {'yes' if name in checked else 'no'}"
        print(row)
        lines.append(row)

    # first markers of each category
    for name in categories:
        found = by_category[name]
        if not found:
            continue
        print(f"{name}: {len(found)} marker{'s' if len(found) != 1 else ''}")
        for marker in found[: args.show]:
            x, y = marker.location
            where = f"  at ({x:.3f}, {y:.3f}) um"
            if marker.cell != top:
                where += f" in {marker.cell}"
            ratios = marker.ratios()
            print(where + (f", {ratios}" if ratios else ""))
        if len(found) > args.show:
            print(f"  and {len(found) - args.show} more")

    missing = [name for name in args.require if name not in categories]
    if missing:
        return finish(f"error, required categories absent: {' '.join(missing)}", 2)
    if judged and not checked:
        return finish(f"error, no category matches '{args.check}'", 2)
    # each marked shape once, with the categories that mark it; an antenna
    # gate is marked on every level from the first one over the limit up
    shapes = {}
    for name in checked:
        for marker in by_category[name]:
            key = (round(marker.location[0], 3), round(marker.location[1], 3))
            shapes.setdefault(key, []).append(marker)
    if shapes:
        print(f"{len(shapes)} marked shapes:")
        lines.append(f"{len(shapes)} marked shapes:")
        for (x, y), found in sorted(shapes.items()):
            ratios = max((m.ratios() for m in found), key=len)
            row = f"  ({x:.3f}, {y:.3f}) um: {found[0].category} to {found[-1].category}" + (f", {ratios}" if ratios else "")
            print(row)
            lines.append(row)

    flagged = [name for name in checked if by_category[name]]
    if flagged:
        count = sum(len(by_category[name]) for name in flagged)
        return finish(f"fail, {count} markers in {' '.join(flagged)}", 1)
    return finish(f"pass, no marker in {len(checked)} judged categories", 0)


if __name__ == "__main__":
    sys.exit(main())
