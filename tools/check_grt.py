#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_grt.py : global route judgement from the router log
# ----------------------------------------------------------------------------
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--report", action="append", default=[])
# The top read 20 to 40 ps worse at global route than once routed and
# extracted (-23 ps became +17), so a miss of up to 40 ps may go on.
parser.add_argument("--least-setup", type=float, default=-40.0,
                    help="worst setup slack at 893 ps that detailed routing may start from, ps")
parser.add_argument("--least-hold", type=float, default=0.0,
                    help="worst hold slack at FF, ps")
parser.add_argument("--period", type=int, default=893,
                    help="period in ps whose setup slack is judged")
args = parser.parse_args()

failures = []

# Overflow, by the router's last word on it: the total of the final
# congestion report, or the edges over the derated capacity. Edges that
# still have free tracks are no overflow.
overflow = None
free = False
for line in open(args.log):
    if line.startswith("global_route"):
        free = False
    match = re.search(r"exceed the adjusted capacity by (\d+) tracks(; all have free tracks)?", line)
    if match:
        free = match.group(2) is not None
        overflow = 0 if free else int(match.group(1))
    match = re.match(r"Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", line)
    if match:
        overflow = 0 if free else int(match.group(1))
if overflow is None:
    failures.append("no congestion report in the global route log")
elif overflow:
    failures.append(f"overflow {overflow}")

# slack
figures = {}
for path in args.report:
    for line in open(path):
        match = re.match(r"(.+?)\s+\((SS|FF)\)\s+(\S+)$", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(3))
setup = figures.get(f"WNS at {args.period} ps (ps)")
hold = figures.get("worst hold (ps)")
if setup is None or hold is None:
    failures.append("slack missing from the reports")
else:
    if setup < args.least_setup:
        failures.append(f"setup slack {setup} ps at {args.period} ps, under {args.least_setup}")
    if hold < args.least_hold:
        failures.append(f"hold slack {hold} ps at FF, under {args.least_hold}")

print(f"global route: overflow {overflow}, "
      f"setup {setup} ps at {args.period} ps, hold {hold} ps at FF")
for failure in failures:
    print(f"check_grt: {failure}")
sys.exit(1 if failures else 0)
