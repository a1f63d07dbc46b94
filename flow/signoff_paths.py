"""List the worst paths of sign-off timing reports with the class of each."""

import argparse
import re
import sys


def unit(name):
    name = re.sub(r"\$_.*$", "", name.replace("\\", ""))
    name = re.sub(r"\[\d+\]", "[*]", name)
    parts = name.split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else "port " + parts[0]


def path_class(path):
    start, end, check = path["start"], path["end"], path["check"]
    if check in ("recovery", "removal"):
        return f"reset release ({check}) to {unit(end)}"
    if path["start_kind"] == "input port":
        return f"input {unit(start)[5:]} to {unit(end)}"
    if path["end_kind"] == "output port":
        return f"{unit(start)} to output {unit(end)[5:]}"
    if start.endswith("u_macro"):
        return f"SRAM read, {start} to its capture registers" if "captured" in end else f"SRAM read, {start} to {unit(end)}"
    if "u_macro/" in end or end.endswith("u_macro"):
        return f"{unit(start)} into SRAM {end}"
    return f"{unit(start)} to {unit(end)}"


def read_paths(report_path):
    paths = []
    path = None
    with open(report_path) as report:
        for line in report:
            if line.startswith("Startpoint:"):
                kind = re.search(r"\((.*?)( clocked by .*)?\)", line)
                path = {"start": line.split()[1], "start_kind": kind.group(1) if kind else "", "check": "setup"}
            elif line.startswith("Endpoint:") and path is not None:
                kind = re.search(r"\((.*?)( clocked by .*)?\)", line)
                path["end"] = line.split()[1]
                path["end_kind"] = kind.group(1) if kind else ""
            elif path is not None and re.match(r"\s+\((recovery|removal) check against", line):
                path["check"] = re.match(r"\s+\((\S+) check against", line).group(1)
            elif path is not None and line.startswith("Path Type:") and path["check"] == "setup":
                path["check"] = "setup" if line.split()[2] == "max" else "hold"
            elif path is not None and line.startswith("Path Group:"):
                path["group"] = line.split(":", 1)[1].strip()
                if path["group"] == "path delay":
                    path["check"] = "max_delay"
            elif path is not None and "slack (" in line:
                path["slack"] = float(line.split()[0])
                paths.append(path)
                path = None
    if not paths:
        sys.exit(f"{report_path}: no paths")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", required=True, help="LABEL=FILE")
    parser.add_argument("--count", type=int, default=5)
    options = parser.parse_args()

    print("| run | slack ns | group | check | startpoint | endpoint | class |")
    print("|---|---|---|---|---|---|---|")
    for item in options.report:
        label, report_path = item.split("=", 1)
        for path in sorted(read_paths(report_path), key=lambda p: p["slack"])[:options.count]:
            print(f"| {label} | {path['slack']:.3f} | {path.get('group', '')} | {path['check']} | {path['start']} "
                  f"| {path['end']} | {path_class(path)} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
