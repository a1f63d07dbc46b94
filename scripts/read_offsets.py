import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

COLUMNS = ["macro", "macro_arrival_ns", "capture_pin", "capture_arrival_ns", "offset_ns", "credit_ns", "clock_to_d_ns",
           "setup_ns", "needed_ns", "margin_ns", "dout_buffer", "common_pin", "common_latency_ns"]
TOLERANCE = 0.002


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True, help="table written by read_offsets.tcl")
    parser.add_argument("--log", required=True, help="log of the timer run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--macros", type=int, required=True, help="number of SRAM macros in the layout")
    parser.add_argument("--spare", type=float, required=True, help="margin that the needed offset keeps, ns")
    parser.add_argument("--cycles", type=int, default=1, help="clock periods that a read takes")
    parser.add_argument("--clock-period", type=float, help="clk period, ns, which --cycles other than 1 needs")
    parser.add_argument("--capture", help="pattern of the capture pins within the wrapper of each macro")
    args = parser.parse_args()
    if args.cycles != 1 and args.clock_period is None:
        parser.error("--cycles needs --clock-period")

    log = Path(args.log).read_text() if Path(args.log).exists() else ""
    summary = re.search(r"^read offsets: (\d+) macros of \S+ in (\S+), wires from (\S+), constraints (\S+)$", log, re.M)
    if not summary or not Path(args.paths).exists():
        for line in log.splitlines():
            if line.startswith("FAIL"):
                print(line)
        print(f"FAIL read offsets: the timer run in {args.log} did not finish")
        return 1
    print(f"read offsets: {summary.group(2)}, wires from {summary.group(3)}, constraints {summary.group(4)}")

    with open(args.paths) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    failures = []
    if int(summary.group(1)) != args.macros or len(rows) != args.macros:
        failures.append(f"the timer found {summary.group(1)} macros and listed {len(rows)}, not {args.macros}")

    table = []
    periods = set()
    for row in rows:
        name = row["macro"]
        if row["capture_pin"] == "-":
            failures.append(f"no read path from {name} into a capture flop")
            continue
        values = {key: float(row[key]) for key in ("macro_arrival_ns", "capture_arrival_ns", "credit_ns", "clock_to_d_ns",
                                                   "setup_ns", "uncertainty_ns", "period_ns", "slack_ns",
                                                   "common_latency_ns", "common_early_ns")}
        periods.add((values["period_ns"], values["uncertainty_ns"]))

        # a read of several cycles must be timed over them, into the capture registers of its own wrapper
        if args.cycles != 1 and abs(values["period_ns"] - args.cycles * args.clock_period) > TOLERANCE:
            failures.append(f"{name}: read timed over {values['period_ns']:.3f} ns, not {args.cycles} periods of "
                            f"{args.clock_period:.3f} ns")
        if args.capture:
            wrapper = name.rpartition(".")[0] + "."
            pin = row["capture_pin"]
            if not pin.startswith(wrapper) or not fnmatch.fnmatchcase(pin[len(wrapper):], args.capture):
                failures.append(f"{name}: worst read ends at {row['capture_pin']}, not at its capture registers")
        offset = values["capture_arrival_ns"] - values["macro_arrival_ns"]
        needed = (values["clock_to_d_ns"] + values["setup_ns"] + values["uncertainty_ns"] - values["period_ns"]
                  + args.spare)
        margin = offset + values["credit_ns"] - needed
        table.append({
            "macro": name,
            "macro_arrival_ns": f"{values['macro_arrival_ns']:.3f}",
            "capture_pin": row["capture_pin"],
            "capture_arrival_ns": f"{values['capture_arrival_ns']:.3f}",
            "offset_ns": f"{offset:.3f}",
            "credit_ns": f"{values['credit_ns']:.3f}",
            "clock_to_d_ns": f"{values['clock_to_d_ns']:.3f}",
            "setup_ns": f"{values['setup_ns']:.3f}",
            "needed_ns": f"{needed:.3f}",
            "margin_ns": f"{margin:.3f}",
            "dout_buffer": row["dout_buffer"],
            "common_pin": row["common_pin"],
            "common_latency_ns": f"{values['common_latency_ns']:.3f}",
        })

        # the margin restates the path's slack, and the credit is taken at the common pin
        if abs(margin - (values["slack_ns"] - args.spare)) > TOLERANCE:
            failures.append(f"{name}: margin {margin:.4f} ns differs from the path slack {values['slack_ns']:.4f} ns "
                            f"less {args.spare} ns")
        common_credit = values["common_latency_ns"] - values["common_early_ns"]
        if abs(common_credit - values["credit_ns"]) > TOLERANCE:
            failures.append(f"{name}: credit {values['credit_ns']:.4f} ns differs from {common_credit:.4f} ns "
                            f"at {row['common_pin']}")
        if margin < 0:
            failures.append(f"{name}: margin {margin:.3f} ns is negative (offset {offset:.3f} ns, credit "
                            f"{values['credit_ns']:.3f} ns, needed {needed:.3f} ns)")

    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(table)
    widths = {key: max([len(key)] + [len(row[key]) for row in table]) for key in COLUMNS}
    print("  ".join(key.ljust(widths[key]) for key in COLUMNS))
    for row in table:
        print("  ".join(row[key].ljust(widths[key]) for key in COLUMNS))

    for period, uncertainty in sorted(periods):
        print(f"clk period {period:.3f} ns, setup uncertainty {uncertainty:.3f} ns, {args.spare} ns to spare")
    if args.cycles != 1:
        print(f"reads of {args.cycles} periods of {args.clock_period:.3f} ns")
    if table:
        worst = min(table, key=lambda row: float(row["margin_ns"]))
        print(f"FIGURE read_margin_min_ns {worst['margin_ns']}")
        print(f"FIGURE read_common_latency_min_ns {min(float(row['common_latency_ns']) for row in table):.3f}")
        print(f"FIGURE read_paths_buffered {sum(row['dout_buffer'] == 'yes' for row in table)}")
    for failure in failures:
        print(f"FAIL read offsets: {failure}")
    if failures:
        return 1
    print(f"PASS read offsets: every one of the {len(table)} macros has a read margin of 0 ns or more "
          f"(least {worst['margin_ns']} ns at {worst['macro']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
