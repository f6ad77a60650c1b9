#!/usr/bin/env python3
"""Static IR drop of each supply in each mode, from the ir and power output of sign-off's runs."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

FIELDS = {
    "supply": r"Supply voltage\s*:\s*(\S+) V",
    "worst": r"Worstcase IR drop\s*:\s*(\S+) V",
    "average": r"Average IR drop\s*:\s*(\S+) V",
    "percent": r"Percentage drop\s*:\s*(\S+) %",
    "power": r"Total power\s*:\s*(\S+) W",
}


class ReportError(Exception):
    pass


def read_log(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReportError(f"{path}: {error}")
    values = {}
    for name, pattern in FIELDS.items():
        found = re.findall(pattern, text)
        if len(found) != 1:
            raise ReportError(f"{path}: {len(found)} lines of {name} in the IR report")
        try:
            values[name] = float(found[0])
        except ValueError:
            raise ReportError(f"{path}: unparsed {name} {found[0]}")
    return values


def read_run(folder, nets):
    """The ir check's items and the power figure of one sign-off output folder."""
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise ReportError(f"{path}: {error}")
    ir = report.get("checks", {}).get("ir")
    power = report.get("checks", {}).get("power")
    if not ir or not power:
        raise ReportError(f"{path}: no ir or no power check, so the run did not include them")
    items = {item["name"]: item for item in ir.get("items", [])}
    for net in nets:
        if f"drop/{net}" not in items:
            raise ReportError(f"{path}: the ir check has no item drop/{net}")
    figure = report.get("figures", {}).get("power_mw")
    if figure is None:
        raise ReportError(f"{path}: no power_mw figure")
    workload = next((item["text"] for item in power.get("items", []) if item["name"] == "total"), "")
    return ir["status"], items, figure, workload


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", action="append", metavar="MODE=FOLDER", required=True,
                        help="a sign-off output folder with report.json and ir/NET.log")
    parser.add_argument("--limits", default="signoff/hopeite.limits.toml", help="holds ir_drop_pct under [limits]")
    parser.add_argument("--factor", type=float, default=1.25, help="margin on the solved load")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()

    rows = []
    try:
        try:
            limit = tomllib.loads(Path(args.limits).read_text())["limits"]["ir_drop_pct"]
        except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
            raise ReportError(f"{args.limits}: no [limits] ir_drop_pct ({error})")
        for entry in args.case:
            mode, equals, folder = entry.partition("=")
            if not equals or not mode or not folder:
                raise ReportError(f"--case {entry}: give MODE=FOLDER")
            status, items, power, workload = read_run(folder, args.nets)
            for net in args.nets:
                values = read_log(Path(folder) / "ir" / f"{net}.log")
                item = items[f"drop/{net}"]
                # the check's own figures carry more digits than the solver's log
                match = re.match(r"(\S+) % \(at most (\S+)\), (\S+) mV at (.+)$", item["text"])
                if not match:
                    raise ReportError(f"{folder}/report.json: unparsed ir item drop/{net}: {item['text']}")
                if abs(float(match[2]) - limit) > 1e-9:
                    raise ReportError(f"{folder}/report.json: the ir check's bar is {match[2]}%, the limits file's {limit}%")
                values["percent"] = float(match[1])
                values["worst"] = float(match[3]) / 1e3
                rows.append((mode, net, values, status, item["status"], power, workload, match[4], folder))
    except ReportError as error:
        print(f"REPORT FAIL: {error}")
        return 1

    scaled_limit = limit * args.factor
    lines = [f"# Static IR drop of each supply and mode, written by flow/scripts/report_ir.py",
             f"# bar: {limit:g}% of the supply as solved, which is {scaled_limit:g}% at {args.factor:g} times the load",
             "",
             f"{'mode':<8} {'net':<4} {'drop mV':>8} {'drop %':>7} {'x' + format(args.factor, 'g') + ' %':>7} {'avg mV':>7} "
             f"{'power mW':>9} {'ir':<5}  worst at"]
    over = []
    for mode, net, values, status, item_status, power, workload, where, folder in rows:
        scaled = values["percent"] * args.factor
        if values["percent"] > limit or item_status != "pass":
            over.append(f"{mode} {net}")
        lines.append(f"{mode:<8} {net:<4} {values['worst'] * 1e3:>8.2f} {values['percent']:>7.3f} {scaled:>7.3f} "
                     f"{values['average'] * 1e3:>7.2f} {power:>9.1f} {item_status:<5}  {where}")
    lines += ["", "Workloads"]
    for mode in dict.fromkeys(row[0] for row in rows):
        row = next(row for row in rows if row[0] == mode)
        lines.append(f"{mode:<8} {row[6]} ({row[8]})")
    lines += ["", f"{len(rows)} supplies and modes, " + (f"over the bar: {', '.join(over)}" if over else "all within the bar")]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[3:]))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
