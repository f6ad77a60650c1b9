#!/usr/bin/env python3
"""The nets of each router marker that touches an ECO net, for a clean-up route.

Routed alone again, an ECO net kept its marker against the held net beside
it (three of four in the first trial), so the marker's other net, unless
it is a clock net, is routed with it and listed apart.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--nets", required=True, nargs="+", help="files of the nets that the ECO routed")
parser.add_argument("--out", required=True)
args = parser.parse_args()

listed = {line.split()[0] for path in args.nets for line in open(path) if line.strip()}
CLOCK = re.compile(r"^(clknet_|clksplit|lead_|skew_|far_clock)")
try:
    text = open(args.report).read()
except OSError as error:
    sys.exit(f"eco_marker_nets: {args.report}: {error.strerror}")
found = set()
markers = 0
for marker in text.split("violation type:")[1:]:
    markers += 1
    sources = set(re.findall(r"net:(\S+)", marker))
    if sources & listed:
        found |= {name for name in sources if name in listed or not CLOCK.match(name.split("/")[-1])}
with open(args.out, "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(found)))
print(f"eco_marker_nets: {markers} markers, {len(found)} routed nets in them")
