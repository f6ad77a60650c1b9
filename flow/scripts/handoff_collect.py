#!/usr/bin/env python3
"""Collect the hand-off folder from the final database and its views, and write its manifest."""
import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

CORNERS = {
    "slow": "slow corner (1.08 V, 125 C), max RC",
    "typical": "typical corner (1.20 V, 25 C), nominal RC",
    "fast": "fast corner (1.32 V, -40 C), min RC",
}
MODES = {"func", "bist", "shift", "capture"}


def fail(message):
    sys.exit(f"handoff: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def log_time(flow_dir, log):
    path = os.path.join(flow_dir, "logs", log)
    if not os.path.exists(path):
        fail(f"no stage log {path}")
    return f"{log} of {utc(os.path.getmtime(path))}"


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout.strip()


def spef_scale(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\*C_UNIT (\S+) PF", line)
            if match:
                return match.group(1)
            if line.startswith("*NAME_MAP"):
                break
    fail(f"no capacitance unit in the header of {path}")


def describe_view(path):
    name = os.path.basename(path)
    stem = name.removeprefix("hopeite_chip")
    if stem == ".v":
        return "netlist without supply pins; fillers, pad fillers, corners and bond pads left out"
    if stem == "_pg.v":
        return "netlist with supply pins, the same cells as hopeite_chip.v"
    if stem == "_lvs.v":
        return ("LVS netlist: every instance of the database with its supply pins, which is what "
                "sign-off's lvs compares the extracted GDS with (write_verilog -include_pwr_gnd)")
    if stem == ".lef":
        return "abstract LEF (write_abstract_lef -bloat_occupied_layers)"
    match = re.fullmatch(r"_(\w+)\.(lib|spef|sdc)", stem)
    if match and match.group(2) == "lib" and match.group(1) in CORNERS:
        return f"timing model of the func mode, {CORNERS[match.group(1)]}"
    if match and match.group(2) == "spef" and match.group(1) in CORNERS:
        return f"parasitics, {CORNERS[match.group(1)]}, capacitance unit {spef_scale(path)} pF"
    if match and match.group(2) == "sdc" and match.group(1) in MODES:
        return f"constraints of the {match.group(1)} mode (flow/sdc/{match.group(1)}.sdc), written flat"
    fail(f"no description for view {name}")


def scan_chains_source(path, netlist):
    """The time of a scan-chain description, which must name this netlist's checksum."""
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as handle:
        recorded = [line.rstrip("\n").split("\t") for line in handle if line.startswith("netlist\t")]
    if len(recorded) != 1 or len(recorded[0]) != 3:
        fail(f"{path} has no netlist line; run make scan-chains")
    if recorded[0][2] != sha256(netlist):
        fail(f"{path} was written from another {os.path.basename(netlist)}; run make scan-chains")
    return f"from 6_final.v, {utc(os.path.getmtime(path))}"


def signoff_status(report_path, config_path, sources):
    """Sign-off's verdict on this GDS and database, from its report."""
    if not os.path.exists(report_path):
        fail(f"no sign-off report {report_path}; run make signoff on this database first")
    with open(config_path, "rb") as handle:
        files = tomllib.load(handle)["files"]
    with open(report_path) as handle:
        report = json.load(handle)
    for key in ("gds", "odb"):
        read = report.get("inputs", {}).get(files[key])
        if read is None:
            fail(f"{report_path} records no input {files[key]}")
        if read != sha256(sources[key]):
            fail(f"{sources[key]} is not the {key} that sign-off read ({report_path}); run make signoff again")
    checks = report.get("checks", {})
    status = {}
    for name in ("lvs", "drc"):
        if name not in checks:
            fail(f"{report_path} has no {name} check")
        status[name] = checks[name].get("status")
    if status["lvs"] != "pass":
        fail(f"sign-off's lvs is {status['lvs']} on this GDS")
    if status["drc"] != "pass":
        fail(f"sign-off's drc is {status['drc']} on this GDS")
    line = f"lvs {status['lvs']}, drc {status['drc']}"
    return line, utc(os.path.getmtime(report_path))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--views", nargs="+", required=True)
    parser.add_argument("--pad-order", required=True)
    parser.add_argument("--pad-check", required=True)
    parser.add_argument("--scan-chains", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--signoff-config", default="signoff/hopeite.toml")
    parser.add_argument("--spare-map", help="the spare-cell map, from release 1.2 on")
    parser.add_argument("--leads", help="the memory clock lead table, from release 1.2 on")
    args = parser.parse_args()

    flow_dir = args.flow_dir
    gds = os.path.join(flow_dir, "6_final.gds")
    odb = os.path.join(flow_dir, "6_final.odb")
    signoff_line, signoff_time = signoff_status(args.signoff_report, args.signoff_config, {"gds": gds, "odb": odb})

    finish_log = log_time(flow_dir, "6_finish.log")
    views_log = log_time(flow_dir, "views.log")
    files = [("hopeite_chip.gds", gds, finish_log,
              "sealed and filled layout, the GDS that sign-off's drc and lvs read")]
    for view in args.views:
        files.append((os.path.basename(view), view, views_log, describe_view(view)))
    pad_time = f"from 6_final.odb, {utc(os.path.getmtime(args.pad_order))}"
    files.append(("hopeite_chip_pads.tsv", args.pad_order, pad_time,
                  "pad order: number, edge, position, I/O cell, net and bond pad centre"))
    files.append(("hopeite_chip_pads_check.txt", args.pad_check, pad_time,
                  "pad order against the design plan and the interface specification"))
    files.append(("hopeite_chip_scan_chains.tsv", args.scan_chains,
                  scan_chains_source(args.scan_chains, os.path.join(flow_dir, "6_final.v")),
                  "scan chains of 6_final.v: scan-in and scan-out port, length, inversion and flop order "
                  "of each chain, the shift clock and its periods, test_mode, scan_en and rst_n in shift "
                  "and capture, and the clock muxes, clock gates and resets in test mode "
                  "(tests/gate/scan_chains.py, make scan-chains)"))

    if args.spare_map:
        files.append(("hopeite_chip_spares.tsv", args.spare_map, log_time(flow_dir, "3_place.log"),
                      "spare cells: instance, cell, group and origin (um) of every spare, all inputs tied "
                      "and outputs open, written by the placement stage"))
    if args.leads:
        files.append(("hopeite_chip_memory_leads.md", args.leads, f"from 6_final.odb, {utc(os.path.getmtime(args.leads))}",
                      "memory clock leads: each memory's window, planned lead and lead measured at slow and "
                      "fast on the final extracted database (make b-leads)"))

    # Copies, never links, so that a later run cannot change a hand-off file
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    rows = []
    for name, source, stage, content in files:
        if not os.path.exists(source):
            fail(f"missing {source}")
        target = os.path.join(args.out, name)
        shutil.copyfile(source, target)
        rows.append((name, os.path.getsize(target), sha256(target), os.path.relpath(source, flow_dir), stage, content))

    head = git("rev-parse", "HEAD")
    described = git("describe", "--always", "--dirty")
    changed = git("status", "--porcelain", "--untracked-files=no").splitlines()
    checkout = f"{os.getcwd()} at {described} ({head})"
    if changed:
        checkout += f", {len(changed)} files changed and not committed"

    lines = [
        "Hand-off of hopeite_chip",
        "",
        f"Generated by flow/scripts/handoff_collect.py (make handoff) on "
        f"{utc(datetime.datetime.now().timestamp())}; do not edit.",
        "",
        f"Checkout:  {checkout}",
        f"Run:       {os.path.abspath(flow_dir)}",
        f"Sign-off:  {signoff_line}, report {os.path.abspath(args.signoff_report)} of {signoff_time},",
        "           which read this GDS and this 6_final.odb (equal sha256)",
        "",
        "The stage logs give the time each file was written. The flow records no commit in its",
        "database, so the commit above is the checkout's at hand-off.",
        "",
    ]
    widths = [max(len(str(row[column])) for row in rows) for column in range(5)]
    titles = ("file", "bytes", "sha256", "source in the run", "written")
    lines.append("  ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip())
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row[:5], widths)).rstrip())
    lines += ["", "Contents:", ""]
    for row in rows:
        lines.append(f"{row[0]}: {row[5]}")
    with open(os.path.join(args.out, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff: {len(rows)} files and manifest.txt in {args.out}")


if __name__ == "__main__":
    main()
