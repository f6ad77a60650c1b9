#!/usr/bin/env python3
"""Compare the surviving mutants of a sign-off report with the four that prove.py proves.

Reads the notes of the mutants check in sign-off's report.json. Every survivor
must be one of the four proved sites (file, line and register); a survivor
elsewhere, a missing mutants check or a survivor note that does not parse fails.
--self-test runs the comparison on planted reports and expects each bad one to fail.
"""
import argparse
import json
import pathlib
import re
import sys

# file, line and register of each proved survivor (tests/mutants/prove.py
# CASES); release 2.0's patches move the tracker and capture lines, and
# release 2.1's leave them where release 2.0 has them
PROVED_LINES = {
    "1.1": {"correlator_load.sv": 169, "correlator_sum.sv": 51, "tracker.sv": 362, "capture.sv": 180},
    "2.0": {"correlator_load.sv": 169, "correlator_sum.sv": 51, "tracker.sv": 363, "capture.sv": 189},
    "2.1": {"correlator_load.sv": 169, "correlator_sum.sv": 51, "tracker.sv": 363, "capture.sv": 189},
}
REGISTERS = {
    "correlator_load.sv": ("u_core.u_corr.u_load.rotation", "load_rotation"),
    "correlator_sum.sv": ("u_core.u_corr.u_sum.group_end", "sum_group_end"),
    "tracker.sv": ("u_core.u_track.base_pos", "tracker_base_pos"),
    "capture.sv": ("u_core.u_capture.prev_abs", "capture_prev_abs"),
}


def proved(release):
    return {(name, line, REGISTERS[name][0]): REGISTERS[name][1]
            for name, line in PROVED_LINES[release].items()}


PROVED = proved("1.1")

NOTE = re.compile(r"^survivor (\d+) \((\w+)\): (\S+?):(\d+): (.*)$")
# the register is named after 'in the logic of', or is the subject of 'is never reset'
LOGIC = re.compile(r"in the logic of (\S+?)\s*$")
NEVER_RESET = re.compile(r"^(\S+) is never reset")


def survivors(report):
    """(number, kind, file, line, register) of each survivor; raises ValueError on a bad report"""
    checks = report.get("checks")
    if not isinstance(checks, dict) or "mutants" not in checks:
        raise ValueError("the report has no mutants check")
    check = checks["mutants"]
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"the mutants check did not run (status {check.get('status')!r})")
    found = []
    for note in check.get("notes", []):
        if not note.startswith("survivor"):
            continue
        match = NOTE.match(note)
        if not match:
            raise ValueError(f"survivor note not understood: {note}")
        number, kind, path, line, rest = match.groups()
        register = LOGIC.search(rest) or NEVER_RESET.match(rest)
        if not register:
            raise ValueError(f"no register in survivor note: {note}")
        found.append((int(number), kind, pathlib.PurePosixPath(path).name, int(line),
                      register.group(1)))
    return found


def compare(report):
    """list of problems, empty when every survivor is a proved one"""
    try:
        found = survivors(report)
    except ValueError as error:
        return [str(error)]
    problems = []
    for number, kind, name, line, register in found:
        case = PROVED.get((name, line, register))
        if case:
            print(f"survivor {number} ({kind}) {name}:{line} {register}: proved by {case}")
        else:
            problems.append(f"survivor {number} ({kind}) {name}:{line} {register} has no proof")
    return problems


def self_test():
    good = {"checks": {"mutants": {"status": "pass", "notes": [
        "survivor 91 (control): rtl/correlator_load.sv:169: u_core.u_track.win_ack inverted as "
        "the condition of 'if (win_ack) begin', in the logic of u_core.u_corr.u_load.rotation",
        "survivor 92 (control): rtl/correlator_sum.sv:51: u_core.u_corr.u_sum.group_end is never reset",
    ]}}}
    bad = {
        "a survivor without a proof": {"checks": {"mutants": {"status": "pass", "notes": [
            "survivor 7 (control): rtl/result_port.sv:120: x stuck at 1 as the condition of "
            "'if (x) begin', in the logic of u_core.u_result.crc"]}}},
        "a proved site at another line": {"checks": {"mutants": {"status": "pass", "notes": [
            "survivor 92 (control): rtl/correlator_sum.sv:52: u_core.u_corr.u_sum.group_end is never reset"]}}},
        "no mutants check": {"checks": {"bench": {"status": "pass"}}},
        "a mutants check that did not run": {"checks": {"mutants": {"status": "error", "notes": []}}},
        "a note that does not parse": {"checks": {"mutants": {"status": "pass", "notes": [
            "survivor 3: somewhere"]}}},
    }
    wrong = 0
    if compare(good):
        print("self-test: the good report was rejected")
        wrong += 1
    for name, report in bad.items():
        problems = compare(report)
        print(f"self-test: {name}: {'rejected' if problems else 'ACCEPTED'}")
        wrong += not problems
    print("SURVIVOR CHECK SELF-TEST PASS" if wrong == 0 else f"SURVIVOR CHECK SELF-TEST FAIL ({wrong})")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="?", help="sign-off's report.json")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--release", choices=sorted(PROVED_LINES), default="1.1")
    args = parser.parse_args()
    PROVED.clear()
    PROVED.update(proved(args.release))
    if args.self_test:
        return self_test()
    if not args.report:
        parser.error("give a report.json or --self-test")
    path = pathlib.Path(args.report)
    if not path.is_file():
        print(f"SURVIVOR CHECK FAIL: {path} not found")
        return 1
    problems = compare(json.loads(path.read_text()))
    for problem in problems:
        print(problem)
    print("SURVIVOR CHECK PASS" if not problems else f"SURVIVOR CHECK FAIL ({len(problems)})")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
