"""Find the window of the second frame of a two-frame run from its port activity, and write the power table."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="simulation log with the WINDOW lines of scripts/frame_window.sv")
    parser.add_argument("--config", required=True, help="sign-off configuration to extend")
    parser.add_argument("--workload", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    events = {"coef_sof": [], "vid_tuser": [], "vid_tlast": []}
    passed = False
    with open(options.log) as log:
        for line in log:
            fields = line.split()
            if fields[:1] == ["WINDOW"]:
                if len(fields) != 3 or fields[1] not in events:
                    sys.exit(f"unparsed line: {line.rstrip()}")
                events[fields[1]].append(float(fields[2]))
            elif line.startswith("BENCH PASS"):
                passed = True
    if not passed:
        sys.exit(f"{options.log}: the run did not pass")
    if len(events["coef_sof"]) != 2 or len(events["vid_tuser"]) != 2:
        sys.exit(f"{options.log}: {len(events['coef_sof'])} frame starts in and {len(events['vid_tuser'])} out, not two")

    # from the second frame's first coefficient, or the first frame's last line if that comes later,
    # to the second frame's last line
    second_in, second_out = events["coef_sof"][1], events["vid_tuser"][1]
    first_lines = [time for time in events["vid_tlast"] if time < second_out]
    second_lines = [time for time in events["vid_tlast"] if time > second_out]
    if not first_lines or not second_lines:
        sys.exit(f"{options.log}: no line ends on one side of the second frame's start")
    start = max(second_in, first_lines[-1])
    end = second_lines[-1]

    with open(options.config) as config:
        text = config.read()
    if "\n[power]" in text or text.startswith("[power]"):
        sys.exit(f"{options.config} has a [power] table of its own")
    with open(options.out, "w") as out:
        out.write(text)
        out.write(f'\n[power]\nworkload = "{options.workload}"\nfrom_ns = {start}\nto_ns = {end}\n')
    print(f"second frame: {start} ns to {end} ns ({len(second_lines)} lines), first frame ended at {first_lines[-1]} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
