#!/usr/bin/env python3
"""k-induction proofs that four surviving mutants change no read of their register"""
import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

CASES = [
    {
        "name": "load_rotation",
        "module": "correlator_load",
        "rtl": ["rtl/correlator_load.sv"],
        "depth": 10,
        "reject_depth": 20,
        "bad": ("if ((state == LOAD) && !win_ack) begin", "if (state == IDLE) begin"),
    },
    {
        "name": "sum_group_end",
        "module": "correlator_sum",
        "rtl": ["rtl/correlator_sum.sv"],
        "params": ["-G", "LANES=4"],
        "depth": 3,
        "bad": ("group_end_m <= window_end;", "group_end_m <= 1'b0;"),
    },
    {
        "name": "tracker_base_pos",
        "module": "tracker",
        "rtl": ["rtl/tracker_divider.sv", "rtl/tracker_fit_table.sv", "rtl/tracker.sv"],
        "depth": 4,
        "reject_depth": 40,
        "bad": ("end else if (is_base) begin", "end else if (state == SHIFT) begin"),
    },
    {
        "name": "capture_prev_abs",
        "module": "capture",
        "rtl": ["rtl/sync_2ff.sv", "rtl/adc_fifo.sv", "rtl/capture_divider.sv",
                "rtl/capture_interp.sv", "rtl/capture.sv"],
        "depth": 4,
        "multiclock": True,
        "reject_depth": 40,
        "bad": ("prev_abs_m <= abs_now;", "if (take && crossing) prev_abs_m <= abs_now;"),
    },
]


def build(case, source, out, broken):
    shadow = (HERE / f"{case['name']}.sv").read_text()
    if broken:
        old, new = case["bad"]
        assert old in shadow, f"{case['name']}: {old!r} not in the shadow"
        shadow = shadow.replace(old, new, 1)

        # only the reads are checked, so that the failure shows at a read
        shadow = shadow.split("    // invariants for the induction")[0]

    # the module under proof, renamed, with the shadow before its endmodule
    main = source / case["rtl"][-1]
    text = main.read_text()
    top = f"{case['module']}_shadow"
    text, count = re.subn(rf"\bmodule\s+{case['module']}\b", f"module {top}", text, count=1)
    assert count == 1, f"{main}: module {case['module']} not found"
    end = text.rfind("endmodule")
    text = text[:end] + shadow + "\n" + text[end:]

    out.mkdir(parents=True, exist_ok=True)
    (out / "shadow.sv").write_text(text)

    # release 2.0 has no FIT table
    files = [str(source / path) for path in case["rtl"][:-1] if (source / path).exists()]
    files.append(str(out / "shadow.sv"))
    names = [pathlib.Path(path).name for path in files]
    # a broken shadow must give a counterexample, which may lie deeper
    if broken:
        options = ["mode bmc", f"depth {case.get('reject_depth', case['depth'])}"]
    else:
        options = ["mode prove", f"depth {case['depth']}"]
    if case.get("multiclock"):
        options.append("multiclock on")
    sby = "\n".join([
        "[options]", *options, "",
        "[engines]", "smtbmc yices", "",
        "[script]", "plugin -i slang",
        " ".join(["read_slang", *names, "--top", top, *case.get("params", [])]),
        f"prep -top {top}", "",
        "[files]", *files, "",
    ])
    (out / "proof.sby").write_text(sby)
    return out / "proof.sby"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reject", action="store_true", help="break each shadow; every proof must fail")
    parser.add_argument("--out", default="build/mutants")
    parser.add_argument("--source", default=".",
                        help="folder that holds rtl/, such as build/eco/src for the release 1.1 copy")
    args = parser.parse_args()
    source = ROOT / args.source

    expected = "FAIL" if args.reject else "PASS"
    failures = 0
    for case in CASES:
        out = ROOT / args.out / ("reject" if args.reject else "prove") / case["name"]
        sby = build(case, source, out, args.reject)
        run = subprocess.run(["sby", "-f", "-d", str(out / "run"), str(sby)],
                             capture_output=True, text=True, timeout=900)
        (out / "sby.log").write_text(run.stdout + run.stderr)
        status = {0: "PASS", 2: "FAIL"}.get(run.returncode, f"ERROR (rc {run.returncode})")
        failed = [line.split("failed assertion", 1)[1].strip()
                  for line in run.stdout.splitlines() if "failed assertion" in line]
        detail = f"  {failed[0]}" if failed else ""
        verdict = "ok" if status == expected else "WRONG"
        print(f"{case['name']:<18} {status:<6} {verdict}{detail}")
        failures += status != expected

    print("MUTANT PROOFS PASS" if failures == 0 else f"MUTANT PROOFS FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
