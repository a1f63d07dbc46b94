import argparse
import os
import re
import shlex
import subprocess
import sys


def write_wrapper(netlist, top, path):
    declarations = []
    names = []
    with open(netlist) as netlist_file:
        inside = False
        for line in netlist_file:
            words = line.split()
            if words[:2] == ["module", top]:
                inside = True
            elif inside and words and words[0] in ("input", "output", "inout"):
                declarations.append(line.strip())
                names.append(words[-1].rstrip(";"))
            elif inside and words and words[0] in ("wire", "endmodule"):
                break
    if not names:
        raise ValueError(f"{netlist}: no ports of module {top}")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    with open(path, "w") as wrapper:
        wrapper.write(f"module {top}_model ({', '.join(names)});\n")
        wrapper.write("\n".join(f"  {declaration}" for declaration in declarations) + "\n")
        wrapper.write(f"  {top} block (\n    {connections});\nendmodule\n")


def read_slacks(path):
    slacks = {}
    with open(path) as slack_file:
        for line in slack_file:
            port, direction, check, value = line.split()
            slacks[(port, direction, check)] = None if value == "none" else float(value)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--inputs", required=True)
    parser.add_argument("--outputs", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="most the model may be optimistic, ns")
    parser.add_argument("--pessimism", type=float, required=True, help="most the model may be pessimistic, ns")
    parser.add_argument("--work", required=True)
    parser.add_argument("--corner", action="append", default=[])
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--libs", action="append", default=[])
    parser.add_argument("--spef", action="append", default=[])
    parser.add_argument("--sdc", action="append", default=[])
    args = parser.parse_args()

    corners = list(zip(args.corner, args.model, args.libs, args.spef, args.sdc))
    if not corners or len({len(args.corner), len(args.model), len(args.libs), len(args.spef), len(args.sdc)}) != 1:
        sys.exit("give --corner, --model, --libs, --spef and --sdc once for each corner")
    for corner in corners:
        for path in corner[1:2] + tuple(corner[2].split()) + corner[3:]:
            if not os.path.isfile(path):
                sys.exit(f"{path}: no such file")
    os.makedirs(args.work, exist_ok=True)
    wrapper = os.path.join(args.work, f"{args.top}_model.v")
    write_wrapper(args.netlist, args.top, wrapper)

    # flat and model timing of every corner side by side, one timer session each
    runs = {}
    for corner, model, libs, spef, sdc in corners:
        for kind, environment in (
                ("flat", {"PORTS_LIBS": libs, "PORTS_NETLIST": args.netlist, "PORTS_TOP": args.top,
                          "PORTS_SPEF": spef}),
                ("model", {"PORTS_LIBS": f"{libs} {model}", "PORTS_NETLIST": wrapper, "PORTS_TOP": f"{args.top}_model",
                           "PORTS_SPEF": ""})):
            out = os.path.join(args.work, f"{corner}_{kind}")
            environment.update(PORTS_SDC=sdc, PORTS_OUT=out + ".slacks", PORTS_INPUTS=args.inputs,
                               PORTS_OUTPUTS=args.outputs)
            log = open(out + ".log", "w")
            runs[(corner, kind)] = (subprocess.Popen(shlex.split(args.sta) + [args.script], stdout=log,
                                                     stderr=subprocess.STDOUT, env={**os.environ, **environment}),
                                    out, log)
    faults = []
    slacks = {}
    for key, (process, out, log) in runs.items():
        try:
            process.wait(timeout=1800)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
        log.close()
        if process.returncode != 0 or not os.path.isfile(out + ".slacks"):
            with open(out + ".log") as log_file:
                tail = log_file.read()[-600:]
            faults.append(f"{key[0]} {key[1]} timing failed ({out}.log): {tail}")
            continue
        slacks[key] = read_slacks(out + ".slacks")
    if faults:
        print("\n".join(faults))
        sys.exit("model check: the timer did not run")

    # slack with the model minus flat slack is the model's error, positive where the model is optimistic
    print(f"tolerance {args.tolerance * 1000:.0f} ps optimistic, {args.pessimism * 1000:.0f} ps pessimistic")
    notes = []
    print(f"{'corner':<7}{'ports':<8}{'check':<7}{'pairs':>6}{'worst ps':>10}  port")
    for corner, *_ in corners:
        flat = slacks[(corner, "flat")]
        model = slacks[(corner, "model")]
        with open(os.path.join(args.work, f"{corner}_differences.tsv"), "w") as table:
            table.write("port\tdirection\tcheck\tflat_ns\tmodel_ns\tdifference_ns\n")
            worst = {}
            unclocked = sorted({key[0] for key in flat if flat[key] is None and model.get(key, 0) is None})
            for key in sorted(flat):
                port, direction, check = key
                if key not in model:
                    faults.append(f"{corner}: the model has no port {port}")
                    continue
                if flat[key] is None and model[key] is None:
                    continue
                if flat[key] is None or model[key] is None:
                    side = "flat timing" if flat[key] is None else "the model"
                    faults.append(f"{corner}: {port} {check} has no path in {side}")
                    continue
                difference = model[key] - flat[key]
                table.write(f"{port}\t{direction}\t{check}\t{flat[key]:.4f}\t{model[key]:.4f}\t{difference:.4f}\n")
                group = (direction, check)
                count, worst_difference, worst_port = worst.get(group, (0, 0.0, ""))
                if abs(difference) >= abs(worst_difference):
                    worst_difference, worst_port = difference, port
                worst[group] = (count + 1, worst_difference, worst_port)
                if difference > args.tolerance or difference < -args.pessimism:
                    faults.append(f"{corner}: {port} {check} slack {model[key]:.4f} ns with the model,"
                                  f" {flat[key]:.4f} ns flat, {difference * 1000:+.1f} ps")
        if unclocked:
            notes.append(f"{corner}: no clocked path in either at {len(unclocked)} ports: {' '.join(unclocked)}")
        for direction in ("input", "output"):
            for check in ("setup", "hold"):
                if (direction, check) not in worst:
                    faults.append(f"{corner}: no {direction} {check} paths compared")
                    continue
                count, difference, port = worst[(direction, check)]
                print(f"{corner:<7}{direction:<8}{check:<7}{count:>6}{difference * 1000:>+10.1f}  {port}")
    for note in notes:
        print(note)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"model check: {len(faults)} faults")
    print(f"PASS models: {', '.join(c[0] for c in corners)} at most {args.tolerance * 1000:.0f} ps optimistic and"
          f" {args.pessimism * 1000:.0f} ps pessimistic against flat timing at every port")


if __name__ == "__main__":
    main()
