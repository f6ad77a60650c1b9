#!/usr/bin/env python3
"""Slack summary, worst paths and port budgets of every mode and corner, from sign-off's timing output."""

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

SETUP_ROLES = ["setup", "output setup", "recovery"]
HOLD_ROLES = ["hold", "output hold", "removal"]


class ReportError(Exception):
    pass


def read_config(path):
    """Modes, corners and the limits file's port budgets, following includes."""
    merged = {"mode": [], "corner": [], "timing": {"port": []}}
    seen = set()

    def load(name):
        if name in seen:
            return
        seen.add(name)
        try:
            data = tomllib.loads(Path(name).read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise ReportError(f"{name}: {error}")
        if "include" in data:
            load(data["include"])
        merged["mode"] += data.get("mode", [])
        merged["corner"] += data.get("corner", [])
        merged["timing"]["port"] += data.get("timing", {}).get("port", [])

    load(path)
    if not merged["mode"] or not merged["corner"]:
        raise ReportError(f"{path}: no modes or corners")
    return merged


def read_facts(path):
    """Per-endpoint slacks of sign-off's timer: role -> list of (slack, endpoint, startpoint, is_port)."""
    slacks = defaultdict(list)
    worst = {}
    ended = False
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                raise ReportError(f"{path}:{number}: unparsed slack line: {line}")
            try:
                value = float(fields[4])
            except ValueError:
                raise ReportError(f"{path}:{number}: unparsed slack line: {line}")
            slacks[fields[2]].append((value, fields[5], fields[6], fields[3] == "1"))
        elif fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise ReportError(f"{path}: no end line, so the timer did not finish")
    if set(worst) != {"max", "min"} or not slacks:
        raise ReportError(f"{path}: no worst setup and hold slack")
    return slacks, worst


def read_paths(path):
    """Path blocks of a report_checks listing, each with its slack."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReportError(f"{path}: {error}")
    blocks = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        match = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not match:
            raise ReportError(f"{path}: a path with no slack line")
        blocks.append((float(match[1]), block.rstrip()))
    if not blocks:
        raise ReportError(f"{path}: no paths")
    return blocks


def path_line(block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M)[1]
    end = re.search(r"^Endpoint: (\S+)", block, re.M)[1]
    group = re.search(r"^Path Group: (.+)$", block, re.M)
    return f"{start} to {end}" + (f" ({group[1]})" if group else "")


def slack_summary(entries):
    values = [value for value, *_ in entries]
    if not values:
        return None
    failing = [value for value in values if value < 0]
    worst = min(entries, key=lambda entry: entry[0])
    return {"worst": worst[0], "endpoint": worst[1], "startpoint": worst[2], "count": len(values),
            "failing": len(failing), "total": sum(failing)}


def read_ports(path):
    rows = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error}")
    header = lines[0].split("\t") if lines else []
    if header[:6] != ["mode", "corner", "port", "direction", "side", "slack"]:
        raise ReportError(f"{path}:1: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        row = dict(zip(header, fields))
        try:
            for name in ("slack", "period"):
                row[name] = None if row[name] == "-" else float(row[name])
        except ValueError:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        rows[(row["port"], row["side"])] = row
    if not rows:
        raise ReportError(f"{path}: no ports")
    return rows


def read_delays(path):
    """External delays that the timer held: (port, kind, side) -> (value, clock)."""
    delays = {}
    pattern = re.compile(r"set_(input|output)_delay\s+(-?[0-9.]+)\s+-clock\s+\[get_clocks \{([^}]+)\}\]\s+(.*)\[get_ports \{([^}]+)\}\]")
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReportError(f"{path}: {error}")
    for line in text.splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = pattern.match(line)
        if not match:
            raise ReportError(f"{path}: unparsed line: {line}")
        kind, value, clock, options, port = match.groups()
        sides = [side for side in ("min", "max") if f"-{side}" in options.split()] or ["min", "max"]
        for side in sides:
            delays[(port, kind, side)] = (float(value), clock)
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="signoff/hopeite.toml")
    parser.add_argument("--signoff", required=True, help="sign-off output folder with timing/MODE/CORNER")
    parser.add_argument("--ports", required=True, help="folder of report_ports.tcl output, MODE_ROLE.tsv and .sdc")
    parser.add_argument("--out", required=True, help="folder for timing.txt, timing_paths.txt and ports.txt")
    args = parser.parse_args()

    try:
        config = read_config(args.config)
        modes = [mode["name"] for mode in config["mode"]]
        corners = [(corner["name"], corner["role"]) for corner in config["corner"]]
        timing = Path(args.signoff) / "timing"
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)

        # slack summary and worst paths from sign-off's own timer
        summary = []
        roles = []
        paths = []
        facts = {}
        for mode in modes:
            for corner, role in corners:
                folder = timing / mode / corner
                slacks, worst = read_facts(folder / "sta.tsv")
                facts[(mode, role)] = slacks
                setup = slack_summary([entry for name in SETUP_ROLES for entry in slacks.get(name, [])])
                hold = slack_summary([entry for name in HOLD_ROLES for entry in slacks.get(name, [])])
                if setup is None or hold is None:
                    raise ReportError(f"{folder / 'sta.tsv'}: no setup or no hold endpoints")
                for side, found in (("max", setup), ("min", hold)):
                    if abs(worst[side] - found["worst"]) > 1e-5:
                        raise ReportError(f"{folder / 'sta.tsv'}: worst {side} slack {worst[side]} but {found['worst']} over the endpoints")
                summary.append((mode, role, setup, hold))
                roles.append((mode, role, {name: slack_summary(slacks.get(name, [])) for name in SETUP_ROLES + HOLD_ROLES}))
                for side, report in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
                    slack, block = min(read_paths(folder / report), key=lambda entry: entry[0])
                    expected = setup["worst"] if side == "setup" else hold["worst"]
                    if abs(slack - expected) > 0.001:
                        raise ReportError(f"{folder / report}: worst listed path {slack:.4f} ns, but the worst endpoint is {expected:.4f} ns")
                    paths.append((mode, role, side, slack, block))

        # port budgets from our own timer sessions against the specification's values
        budgets = []
        for entry in config["timing"]["port"]:
            for kind in ("input", "output"):
                window = entry.get(f"{kind}_ns")
                if window is None:
                    continue
                for mode in entry.get("modes", modes):
                    for corner, role in corners:
                        stem = Path(args.ports) / f"{mode}_{role}"
                        rows = read_ports(stem.with_suffix(".tsv"))
                        delays = read_delays(stem.with_suffix(".sdc"))
                        ports = sorted({port for port, _ in rows if fnmatch.fnmatchcase(port, entry["name"])
                                        and rows[(port, "max")]["direction"] == kind})
                        if not ports:
                            raise ReportError(f"{stem}.tsv: no {kind} port matches {entry['name']}")
                        held = {(delays.get((port, kind, "min")), delays.get((port, kind, "max"))) for port in ports}
                        as_specified = all(low and high and abs(low[0] - window[0]) < 1e-4 and abs(high[0] - window[1]) < 1e-4
                                           for low, high in held)
                        clocks = sorted({side[1] for pair in held for side in pair if side})
                        worst = {}
                        signed = {}
                        for side, names in (("max", SETUP_ROLES), ("min", HOLD_ROLES)):
                            timed = [rows[(port, side)] for port in ports if rows[(port, side)]["slack"] is not None]
                            worst[side] = min(timed, key=lambda row: row["slack"]) if timed else None
                            # sign-off lists each endpoint's worst path only, so an input's own paths
                            # show there only where no other start is worse
                            column = 2 if kind == "input" else 1
                            found = [entry[0] for name in names for entry in facts[(mode, role)].get(name, [])
                                     if entry[column] in ports]
                            signed[side] = min(found) if found else None
                        budgets.append((entry["name"], kind, mode, role, window, as_specified, clocks, len(ports), worst, signed))
    except ReportError as error:
        print(f"REPORT FAIL: {error}")
        return 1

    # timing.txt
    lines = [f"# Slack of every mode and corner, from {timing}, written by flow/scripts/report_timing.py",
             "# setup counts setup, output setup and recovery checks; hold counts hold, output hold and removal",
             "",
             f"{'mode':<8} {'corner':<8} {'setup ns':>9} {'TNS':>8} {'fail':>5} {'ends':>6}  {'hold ns':>8} {'THS':>8} {'fail':>5} {'ends':>6}"]
    for mode, role, setup, hold in summary:
        lines.append(f"{mode:<8} {role:<8} {setup['worst']:>9.4f} {setup['total']:>8.3f} {setup['failing']:>5} {setup['count']:>6}  "
                     f"{hold['worst']:>8.4f} {hold['total']:>8.3f} {hold['failing']:>5} {hold['count']:>6}")
    lines += ["", "Worst slack by check (ns)", "",
              f"{'mode':<8} {'corner':<8} " + " ".join(f"{name:>13}" for name in SETUP_ROLES + HOLD_ROLES)]
    for mode, role, by_role in roles:
        cells = [f"{by_role[name]['worst']:>13.4f}" if by_role[name] else f"{'-':>13}" for name in SETUP_ROLES + HOLD_ROLES]
        lines.append(f"{mode:<8} {role:<8} " + " ".join(cells))
    lines += ["", "Worst paths (in full in timing_paths.txt)", ""]
    for mode, role, side, slack, block in paths:
        lines.append(f"{mode:<8} {role:<8} {side:<6} {slack:>8.4f}  {path_line(block)}")
    failing = sum(setup["failing"] + hold["failing"] for _, _, setup, hold in summary)
    lines += ["", f"{failing} failing endpoints in {len(summary)} mode and corner pairs"]
    (out / "timing.txt").write_text("\n".join(lines) + "\n")

    text = [f"# Worst setup and hold path of every mode and corner, from {timing}, written by flow/scripts/report_timing.py"]
    for mode, role, side, slack, block in paths:
        text += ["", f"==== {mode}, {role}, {side}", "", block]
    (out / "timing_paths.txt").write_text("\n".join(text) + "\n")

    # ports.txt
    lines = [f"# Port budgets against the specification's external delays, from {args.ports}, written by flow/scripts/report_timing.py",
             "# share is the capture period less the external delay; slack is the worst over the group's ports",
             "",
             f"{'ports':<11} {'dir':<6} {'mode':<7} {'corner':<8} {'spec ns':>11} {'SDC':>6} {'clock':<9} {'period':>7} {'share':>7} "
             f"{'setup':>8} {'hold':>8} {'signoff':>17}  worst setup port, worst hold port"]
    short = 0
    apart = 0

    def number(value, width):
        return f"{value:>{width}.4f}" if value is not None else f"{'-':>{width}}"

    for name, kind, mode, role, window, as_specified, clocks, count, worst, signed in budgets:
        setup, hold = worst["max"], worst["min"]
        period = setup["period"] if setup else None
        share = f"{period - window[1]:>7.2f}" if period else f"{'-':>7}"
        where = f"{setup['port'] if setup else '-'}, {hold['port'] if hold else '-'}"
        spec = f"{window[0]:g} to {window[1]:g}"
        lines.append(f"{name:<11} {kind:<6} {mode:<7} {role:<8} {spec:>11} {'same' if as_specified else 'DIFFER':>6} "
                     f"{','.join(clocks) or '-':<9} {number(period, 7)[:-2]} {share} "
                     f"{number(setup and setup['slack'], 8)} {number(hold and hold['slack'], 8)} "
                     f"{number(signed['max'], 8)} {number(signed['min'], 8)}  {where}")
        short += (not as_specified) + (setup is not None and setup["slack"] < 0) + (hold is not None and hold["slack"] < 0)
        for side, ours in (("max", setup), ("min", hold)):
            # an output's worst path is sign-off's too; an input's can only be better in sign-off's list
            if signed[side] is not None and ours is not None and (
                    signed[side] < ours["slack"] - 0.001 or (kind == "output" and signed[side] > ours["slack"] + 0.001)):
                apart += 1
    lines += ["", f"{len(budgets)} port budgets, {short} with a negative slack or an external delay other than the specification's",
              f"{apart} slacks apart from sign-off's own by more than 1 ps"]
    (out / "ports.txt").write_text("\n".join(lines) + "\n")
    print(f"timing: {len(summary)} mode and corner pairs, {failing} failing endpoints; "
          f"ports: {len(budgets)} budgets, {short} short, {apart} apart from sign-off")
    return 1 if apart else 0


if __name__ == "__main__":
    sys.exit(main())
