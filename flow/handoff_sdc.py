import argparse
import re
import sys

DELAY = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (-max|-min) (\S+) (.*)$")
ARRIVAL = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]\s*$")
OBJECTS = re.compile(r"^set (\w+) (\[get_\w+ .*\])\s*$")


def read_arrivals(path):
    arrivals = {}
    if path:
        with open(path) as arrival_file:
            for line in arrival_file:
                words = line.split()
                if len(words) == 4:
                    arrivals[words[0]] = (words[1], float(words[2]), float(words[3]))
    return arrivals


def resolve(lines, arrivals, corner):
    reference = {}
    objects = {}
    out = []
    for number, line in enumerate(lines, 1):
        text = line.rstrip("\n")
        if text.startswith("source "):
            continue
        match = ARRIVAL.match(text)
        if match:
            variable, clock = match.groups()
            if clock not in arrivals:
                raise ValueError(f"line {number}: no arrival of {clock} measured")
            pin, early, late = arrivals[clock]
            reference[variable] = clock
            out.append(f"# {clock} budgets count from the arrival at {pin}, {early:.4f} ns early and {late:.4f} ns late"
                       f" at the {corner} corner, added to input delays and taken from output delays")
            continue
        match = OBJECTS.match(text)
        if match:
            objects[match.group(1)] = match.group(2)
            continue
        match = DELAY.match(text)
        if match:
            command, variable, side, budget, rest = match.groups()
            if variable not in reference:
                raise ValueError(f"line {number}: ${variable} is not a clock arrival")
            clock = reference[variable]
            pin, early, late = arrivals[clock]
            arrival = late if side == "-max" else early
            delay = float(budget) + arrival if command == "set_input_delay" else float(budget) - arrival
            text = f"{command} -clock {clock} {side} {delay:.4f} {rest}"
        for variable, value in objects.items():
            text = re.sub(r"\$" + variable + r"\b", lambda _: value, text)
        if not text.startswith("#") and ("$" in text or "mean_arrival" in text):
            raise ValueError(f"line {number}: left unresolved: {text}")
        out.append(text)
        # the port delays hold the routed tree's arrival, so they need propagated clocks
        if text.startswith("create_clock") and not any(later.startswith("create_clock") for later in lines[number:]):
            out.append("set_propagated_clock [all_clocks]")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--arrivals")
    parser.add_argument("--corner")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.sdc) as sdc_file:
        lines = sdc_file.readlines()
    try:
        resolved = resolve(lines, read_arrivals(args.arrivals), args.corner)
    except ValueError as error:
        sys.exit(f"{args.sdc}: {error}")
    with open(args.out, "w") as out_file:
        scope = f"the {args.corner} corner of {args.layout}" if args.corner else f"{args.layout}, every corner"
        out_file.write(f"# {args.sdc} for {scope}, written by flow/handoff_sdc.py\n")
        out_file.write("\n".join(resolved).lstrip("\n") + "\n")
    print(f"{args.out}: {len(resolved)} lines from {args.sdc}")


if __name__ == "__main__":
    main()
