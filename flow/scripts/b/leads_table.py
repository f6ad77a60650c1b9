#!/usr/bin/env python3
"""Memory clock leads on a database against their plan; fails beyond the tolerance."""
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--plan", required=True, help="the tree stage's windows and plans")
parser.add_argument("--slow", required=True)
parser.add_argument("--fast", required=True)
parser.add_argument("--tolerance", type=float, default=0.2)
parser.add_argument("--read-target", type=float, default=0.25)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"leads: {path} has no rows")
    return {row["memory"]: row for row in rows}


plan = table(args.plan)
slow = table(args.slow)
fast = table(args.fast)
if set(plan) != set(slow) or set(plan) != set(fast):
    sys.exit(f"leads: the memories differ between {args.plan}, {args.slow} and {args.fast}")

failures = 0
lines = ["| memory | window (ns) | plan slow / fast | lead slow / fast | off slow / fast | read, write at slow | hold at fast |",
         "|---|---|---|---|---|---|---|"]
for memory in sorted(plan):
    planned = float(plan[memory]["plan"]), float(plan[memory]["plan_fast"])
    measured = float(slow[memory]["lead"]), float(fast[memory]["lead"])
    off = [m - p for m, p in zip(measured, planned)]
    ok = all(abs(value) <= args.tolerance for value in off)
    failures += not ok
    low, high = float(plan[memory]["low"]), float(plan[memory]["high"])
    window = f"{low:.3f} to {high:.3f}" if high >= low else f"{low:.3f} to {high:.3f} (crossed)"
    lines.append(f"| {memory} | {window} | {planned[0]:.3f} / {planned[1]:.3f} | {measured[0]:.3f} / {measured[1]:.3f} | "
                 f"{off[0]:+.3f} / {off[1]:+.3f}{'' if ok else ' FAIL'} | {float(slow[memory]['read']):.3f}, "
                 f"{float(slow[memory]['write']):.3f} | {float(fast[memory]['hold']):.3f} |")
lines.append("")
lines.append(f"{len(plan) - failures} of {len(plan)} leads within {args.tolerance} ns of their plan at slow and fast")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
