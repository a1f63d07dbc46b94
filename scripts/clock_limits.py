import argparse
import re
import sys
import tomllib
from pathlib import Path


def spec_limits(path):
    text = " ".join(Path(path).read_text().split())
    insertion = re.search(r"Insertion delay at the slow corner.*?under the limit of ([\d.]+) ns", text)
    skew = re.search(r"Skew is counted over every clk sink.*?against ([\d.]+) ns", text)
    return (float(insertion.group(1)) if insertion else None, float(skew.group(1)) if skew else None)


def toml_limits(path):
    if not Path(path).exists():
        return None, None
    data = tomllib.loads(Path(path).read_text())
    found = {}

    def walk(node):
        for key, value in node.items():
            if isinstance(value, dict):
                walk(value)
            elif key in ("clock_insertion_ns", "clock_skew_ns"):
                found[key] = float(value)

    walk(data)
    return found.get("clock_insertion_ns"), found.get("clock_skew_ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--log", action="append", required=True)
    parser.add_argument("--skew-limit", type=float)
    parser.add_argument("--insertion-limit", type=float)
    parser.add_argument("--extracted", action="store_true", help="refuse figures from estimated wires")
    args = parser.parse_args()

    insertion, skew = toml_limits(args.limits)
    source = {"insertion": args.limits, "skew": args.limits}
    spec_insertion, spec_skew = spec_limits(args.spec)
    if insertion is None:
        insertion, source["insertion"] = spec_insertion, args.spec
    if skew is None:
        skew, source["skew"] = spec_skew, args.spec
    if args.insertion_limit is not None:
        insertion, source["insertion"] = args.insertion_limit, "the command line"
    if args.skew_limit is not None:
        skew, source["skew"] = args.skew_limit, "the command line"
    if insertion is None or skew is None:
        print("FAIL clock: no insertion or skew limit found")
        return 1
    print(f"clock limits: insertion {insertion} ns ({source['insertion']}), skew {skew} ns ({source['skew']})")

    failures = []
    for log in args.log:
        text = Path(log).read_text() if Path(log).exists() else ""
        figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
        corners = [name[len("clock_skew_ns_"):] for name in figures if name.startswith("clock_skew_ns_")]
        if not corners:
            failures.append(f"{log} has no clock figures")
            continue
        for line in text.splitlines():
            if line.startswith(("FIGURE clock_", "clock ")):
                print(line)
        wires = re.search(r"^clock \S+: .* wires from (.+)$", text, re.M)
        if not wires:
            failures.append(f"{log} does not say where its wires come from")
        elif args.extracted and wires.group(1) != "spef":
            failures.append(f"{log} has wires from {wires.group(1)}, not from extracted parasitics")
        for corner in corners:
            latest = float(figures[f"clock_insertion_max_ns_{corner}"])
            spread = float(figures[f"clock_skew_ns_{corner}"])
            if int(figures.get(f"clock_unknown_sinks_{corner}", 0)):
                failures.append(f"{corner}: {figures[f'clock_unknown_sinks_{corner}']} sinks have no arrival")
            if latest > insertion:
                failures.append(f"{corner}: insertion delay {latest:.3f} ns is over {insertion} ns")
            if spread > skew:
                failures.append(f"{corner}: skew {spread:.3f} ns is over {skew} ns")
    for failure in failures:
        print(f"FAIL clock {failure}")
    if failures:
        return 1
    print(f"PASS clock: insertion delay and skew within {insertion} ns and {skew} ns at every corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
