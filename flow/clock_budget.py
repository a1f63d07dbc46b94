#!/usr/bin/env python3
import argparse
import re
import sys


def read_report(path, clock, corner):
    figures = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"(\S+) (\S+) sinks \d+ latency (\S+) skew (\S+) earliest (\S+)$", line.strip())
            if match and match.group(1) == clock and match.group(2) == corner:
                figures["latency"] = float(match.group(3))
                figures["skew"] = float(match.group(4))
            match = re.match(r"(\S+) (\S+) root (\S+)$", line.strip())
            if match and match.group(1) == clock and match.group(2) == corner:
                figures["root"] = float(match.group(3))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True, help="clock report of the tree stage")
    parser.add_argument("--root", required=True, help="arrival at the trunk's last buffer")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--latency", type=float, required=True)
    parser.add_argument("--skew", type=float, required=True)
    parser.add_argument("--root-budget", type=float, required=True)
    parser.add_argument("--below-budget", type=float, required=True)
    args = parser.parse_args()

    figures = read_report(args.tree, args.clock, args.corner)
    figures.update(read_report(args.root, args.clock, args.corner))
    missing = [name for name in ("latency", "skew", "root") if name not in figures]
    if missing:
        print("FAIL no %s figure for %s at the %s corner" % (", ".join(missing), args.clock, args.corner))
        return 1

    below = figures["latency"] - figures["root"]
    gates = [
        ("insertion", figures["latency"], args.latency),
        ("skew", figures["skew"], args.skew),
    ]
    shares = [
        ("port to root", figures["root"], args.root_budget),
        ("root to latest sink", below, args.below_budget),
    ]
    failed = False
    for name, value, limit in gates:
        failed |= value > limit
        print("%s %s %s %.3f ns, limit %.3f ns" % ("pass" if value <= limit else "FAIL", args.clock, name, value, limit))

    # the split between trunk and tree is a plan, so a share over its part is shown but stops nothing
    for name, value, limit in shares:
        print("%s %s %s %.3f ns, budget %.3f ns" % ("within" if value <= limit else "over", args.clock, name, value, limit))
    if failed:
        print("the tree's estimate is over its limit at the %s corner, so the layout does not go on to routing" % args.corner)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
