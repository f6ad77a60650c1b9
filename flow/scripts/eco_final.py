#!/usr/bin/env python3
"""The ECO stage's final check: every mode at every sign-off corner.

The slow passes judge their routing with the flow's own SDC at the slow
corner only. Sign-off reads each mode's SDC at the slow, typical and fast
corners, one corner a session. In the eighth run's database a slow pass's
repair_design put a buf_8 behind the fast pass's scan_en delay cell, and
shift-mode hold at the fast corner fell to -0.147 ns unseen by the stage.
This check reads the database that the stage hands on as sign-off reads it
(flow/scripts/timing.tcl, one session per mode and corner, each with its
own extraction) and sorts what it finds:

  exit 0  no negative setup or hold slack in any mode at any corner
  exit 3  hold missed at the fast or typical corner only: a fast hold pass
          can repair it, and the slow check must then run again
  exit 1  anything else: setup missed anywhere, hold missed at the slow
          corner, or a session that failed or wrote no line that parses

usage: eco_final.py --db 5_3_slow_2 [--jobs 4]          (runs the sessions)
       eco_final.py --db NAME --read-only               (sorts existing lines)
"""
import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODES = ["func", "bist", "shift", "capture"]
CORNERS = ["slow", "typical", "fast"]
LINE = re.compile(r"^(\S+)\s+(\S+)\s+setup\s+(\S+)\s+(\S+)\s+hold\s+(\S+)\s+(\S+)\s*$")


def parse(path, mode, corner):
    """(setup WNS, setup TNS, hold WNS, hold TNS) from one report, or an error text."""
    if not os.path.isfile(path):
        return f"{path}: missing"
    with open(path) as handle:
        lines = [line for line in handle.read().splitlines() if line.strip()]
    if len(lines) != 1:
        return f"{path}: {len(lines)} lines, one expected"
    match = LINE.match(lines[0])
    if not match or match.group(1) != mode or match.group(2) != corner:
        return f"{path}: unparsed line: {lines[0]!r}"
    try:
        values = tuple(float(text) for text in match.groups()[2:])
    except ValueError:
        return f"{path}: unparsed number: {lines[0]!r}"
    # OpenSTA writes an unconstrained design's slack as a huge number; a
    # mode with no path at all is no pass
    if any(value != value for value in values) or abs(values[0]) > 1e6 or abs(values[2]) > 1e6:
        return f"{path}: no constrained path: {lines[0]!r}"
    return values


def judge(results):
    """Exit code and summary lines for {(mode, corner): values or error text}."""
    lines = []
    errors = []
    hold_only = True
    missed = False
    for mode in MODES:
        for corner in CORNERS:
            result = results.get((mode, corner), "not run")
            if isinstance(result, str):
                errors.append(f"{mode} {corner}: {result}")
                lines.append(f"{mode:8s}  {corner:7s}  could not be read: {result}")
                continue
            setup, setup_tns, hold, hold_tns = result
            marks = []
            if setup < 0:
                marks.append("setup missed")
                hold_only = False
            if hold < 0:
                marks.append("hold missed")
                if corner == "slow":
                    hold_only = False
            if marks:
                missed = True
            lines.append(f"{mode:8s}  {corner:7s}  setup {setup:8.3f} {setup_tns:10.2f}  hold {hold:8.3f} {hold_tns:10.2f}"
                         + (f"  {', '.join(marks)}" if marks else ""))
    if errors:
        return 1, lines + [f"ECO final check: FAIL, {len(errors)} of {len(MODES) * len(CORNERS)} reports unread"]
    if not missed:
        return 0, lines + ["ECO final check: clean"]
    if hold_only:
        return 3, lines + ["ECO final check: hold missed at the fast or typical corner only"]
    return 1, lines + ["ECO final check: FAIL, setup or slow-corner hold missed"]


def run_one(openroad, flow_dir, db, mode, corner):
    report = os.path.join(flow_dir, "reports", f"{db}_{mode}_{corner}.txt")
    if os.path.exists(report):
        os.remove(report)
    log = os.path.join(flow_dir, "logs", f"{db}_{mode}_{corner}.log")
    env = dict(os.environ, STAGE_DB=db, MODE=mode, CORNER=corner)
    with open(log, "w") as handle:
        code = subprocess.call(shlex.split(openroad) + ["flow/scripts/timing.tcl"], env=env,
                               stdout=handle, stderr=subprocess.STDOUT)
    if code != 0:
        return f"session exited with {code}, see {log}"
    return parse(report, mode, corner)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--db", required=True, help="database name in the flow folder, without .odb")
    parser.add_argument("--flow-dir", default=os.environ.get("FLOW_DIR", "build/flow"))
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--read-only", action="store_true", help="sort the reports already written")
    args = parser.parse_args()
    results = {}
    if args.read_only:
        for mode in MODES:
            for corner in CORNERS:
                results[(mode, corner)] = parse(os.path.join(args.flow_dir, "reports", f"{args.db}_{mode}_{corner}.txt"),
                                                mode, corner)
    else:
        if not args.openroad:
            print("ECO final check: FAIL, no OpenROAD command (set OPENROAD)")
            return 1
        if not os.path.isfile(os.path.join(args.flow_dir, f"{args.db}.odb")):
            print(f"ECO final check: FAIL, no database {args.db}.odb")
            return 1
        os.makedirs(os.path.join(args.flow_dir, "logs"), exist_ok=True)
        # the sessions are independent: each reads the database and extracts
        # its own parasitics, so their order does not change what they find
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {(mode, corner): pool.submit(run_one, args.openroad, args.flow_dir, args.db, mode, corner)
                       for mode in MODES for corner in CORNERS}
            results = {key: future.result() for key, future in futures.items()}
    code, lines = judge(results)
    text = "\n".join([f"ECO final check of {args.db}: each mode at each corner, worst slack and TNS in ns"] + lines) + "\n"
    sys.stdout.write(text)
    with open(os.path.join(args.flow_dir, "reports", f"{args.db}_final_check.txt"), "w") as handle:
        handle.write(text)
    return code


if __name__ == "__main__":
    sys.exit(main())
