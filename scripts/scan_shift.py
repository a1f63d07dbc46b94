import argparse
import json
import re
import sys
from pathlib import Path

import netlist

CHAINS = 8
MARGIN = 160


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] != "chain":
            continue
        values = dict(zip(fields[2::2], fields[3::2]))
        chains[int(fields[1])] = {
            "length": int(values["length"]),
            "crossings": int(values.get("crossings", 0)),
            "first": values["first"].replace("\\", ""),
            "last": values["last"].replace("\\", ""),
        }
    return chains


def trace(module, cells):
    """walk each chain from scan_out back to scan_in through buffers, flops and latches"""
    drivers = module.drivers(netlist.outputs(cells))
    found = {}
    for index in range(CHAINS):
        net = f"scan_out[{index}]"
        flops, latches, problems = [], [], []
        inversions = 0
        while not net.startswith("scan_in["):
            if net not in drivers:
                problems.append(f"net {net} has no driver")
                break
            inst, pin = drivers[net]
            cell = cells.get(inst.cell, {})
            if "ff" in cell and "SCD" in inst.pins:
                flops.append(inst.name)
                net = inst.pins["SCD"][0]
            elif "latch" in cell:
                latches.append(inst.name)
                net = inst.pins["D"][0]
            elif re.sub(r"[\s()]", "", cell.get("function", {}).get(pin, "")) in ("A", "!A", "A'"):
                inversions += re.sub(r"[\s()]", "", cell["function"][pin]) != "A"
                net = inst.pins["A"][0]
            else:
                problems.append(f"{inst.name} ({inst.cell}) drives the chain")
                break
            if len(flops) > 100000:
                problems.append("the chain loops")
                break
        source = net if net.startswith("scan_in[") else None
        flops.reverse()
        found[index] = {"flops": flops, "latches": latches, "source": source, "problems": problems,
                        "inverted": inversions % 2 == 1}
    return found


def stream(index, length):
    marker = "111111" + format(index, "03b") + "0111110"
    body = "0011" * (length // 4 + 1)
    return (marker + body)[:length]


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    module = netlist.read(args.netlist)
    cells = netlist.read_liberty(args.liberty)
    chains = read_chains(args.chains)
    traced = trace(module, cells)

    longest = max([c["length"] for c in chains.values()] + [len(t["flops"]) for t in traced.values()])
    edges = longest + MARGIN
    streams = [stream(index, edges) for index in range(CHAINS)]
    with open(out / "stimulus.mem", "w") as handle:
        for edge in range(edges):
            handle.write("".join(streams[index][edge] for index in reversed(range(CHAINS))) + "\n")

    summary = {
        "netlist": args.netlist,
        "chains": {str(k): v for k, v in chains.items()},
        "traced": {str(k): {"length": len(v["flops"]), "first": v["flops"][0] if v["flops"] else None,
                            "last": v["flops"][-1] if v["flops"] else None, "latches": v["latches"],
                            "source": v["source"], "problems": v["problems"],
                            "inverted": v["inverted"]} for k, v in traced.items()},
        "edges": edges,
        "streams": streams,
    }
    (out / "expected.json").write_text(json.dumps(summary, indent=1))

    # testbench: one tester clock on both clock ports, shift mode held
    connections = []
    for name, direction in module.ports.items():
        width = module.widths.get(name)
        if direction == "output":
            wire = f"  wire [{width[0]}:{width[1]}] {name};" if width else f"  wire {name};"
            connections.append((wire, f".{name}({name})"))
            continue
        value = {"clk": "tester_clock", "pclk": "tester_clock", "rst_n": "1'b1", "presetn": "1'b1",
                 "scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in"}.get(name, "'0")
        connections.append((None, f".{name}({value})"))
    wires = "\n".join(w for w, _ in connections if w)
    ports = ",\n    ".join(c for _, c in connections)
    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic tester_clock = 1'b0;
  logic [{CHAINS - 1}:0] scan_in = '0;
  logic [{CHAINS - 1}:0] stimulus [0:{edges - 1}];
{wires}

  neenah_idwt dut (
    {ports}
  );

  initial begin
    $readmemb("{(out / 'stimulus.mem').resolve()}", stimulus);
    for (int edge_count = 1; edge_count <= {edges}; edge_count++) begin
      scan_in = stimulus[edge_count - 1];
      #10 tester_clock = 1'b1;
      #20 tester_clock = 1'b0;
      #9.9 $display("SHIFT %0d %b", edge_count, scan_out);
      #0.1;
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""
    (out / "scan_shift_tb.sv").write_text(bench)
    print(f"scan shift: {len(chains)} chains in {args.chains}, {edges} edges, bench in {out}")


def judge(args):
    summary = json.loads(Path(args.expected).read_text())
    streams = summary["streams"]
    chains = {int(k): v for k, v in summary["chains"].items()}
    traced = {int(k): v for k, v in summary["traced"].items()}
    edges = summary["edges"]
    failures = []

    seen = {}
    done = False
    for line in Path(args.log).read_text().splitlines():
        match = re.match(r"SHIFT (\d+) ([01xzXZ]+)$", line.strip())
        if match:
            seen[int(match.group(1))] = match.group(2)[::-1]
        elif line.strip() == "SHIFT DONE":
            done = True
    if not done or len(seen) != edges:
        print(f"FAIL scan shift: the simulation printed {len(seen)} of {edges} shifts")
        return 1

    if len(chains) != CHAINS:
        failures.append(f"the chain file lists {len(chains)} chains, not {CHAINS}")

    measured, observed = {}, {}
    for index in range(CHAINS):
        output = "".join(seen[edge][index] for edge in range(1, edges + 1))
        matches = []
        for source in range(CHAINS):
            for inverted in (False, True):
                pattern = streams[source].translate(str.maketrans("01", "10")) if inverted else streams[source]
                for length in range(1, edges - 16):
                    window = output[length - 1:]
                    if window == pattern[:len(window)]:
                        matches.append((source, length, inverted))
        if len(matches) == 1:
            observed[index] = matches[0][1]
        if len(matches) == 1 and matches[0][0] == index and not matches[0][2]:
            measured[index] = matches[0][1]
        elif matches:
            text = ", ".join(f"{'inverted ' if i else ''}scan_in[{s}] after {n}" for s, n, i in matches)
            failures.append(f"scan_out[{index}] shows {text}")
        else:
            failures.append(f"scan_out[{index}] never shows a shifted pattern")

    for index in range(CHAINS):
        length = measured.get(index)
        if length is not None:
            print(f"FIGURE scan_chain{index}_length {length}")
        expected = chains.get(index, {}).get("length")
        if length is not None and expected is not None and length != expected:
            failures.append(f"chain {index} shifts in {length} cycles, the chain file says {expected}")
        trace_info = traced[index]
        for problem in trace_info["problems"]:
            failures.append(f"chain {index} trace: {problem}")
        if trace_info["inverted"]:
            failures.append(f"chain {index} trace passes an odd number of inverters")
        if trace_info["source"] != f"scan_in[{index}]":
            failures.append(f"chain {index} trace starts at {trace_info['source']}")
        if expected is not None and trace_info["length"] != expected:
            failures.append(f"chain {index} traces {trace_info['length']} flops, the chain file says {expected}")
        if index in chains:
            for end in ("first", "last"):
                if trace_info[end] != chains[index][end]:
                    failures.append(f"chain {index} {end} flop is {trace_info[end]}, the chain file says {chains[index][end]}")
            if len(trace_info["latches"]) != chains[index]["crossings"]:
                failures.append(f"chain {index} has {len(trace_info['latches'])} lockup latches for "
                                f"{chains[index]['crossings']} crossings")

    lengths = list(observed.values())
    if lengths:
        spread = max(lengths) - min(lengths)
        print(f"FIGURE scan_flops {sum(measured.values())}")
        print(f"FIGURE scan_chain_spread {spread}")
        if spread > 1:
            failures.append(f"chains differ by {spread} flops ({min(lengths)} to {max(lengths)})")

    for failure in failures:
        print(f"FAIL scan shift: {failure}")
    if failures:
        return 1
    print(f"PASS scan shift: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, "
          f"each pattern out after exactly its chain length")
    return 0


def lengths(args):
    """chain lengths and lockup latches of a prepared bench against the planned ones"""
    summary = json.loads(Path(args.expected).read_text())
    listed = sorted((v["length"] for v in summary["chains"].values()), reverse=True)
    traced = sorted((v["length"] for v in summary["traced"].values()), reverse=True)
    latches = sum(len(v["latches"]) for v in summary["traced"].values())
    wanted = []
    for group in args.want.split(","):
        count, _, length = group.partition("x")
        wanted += [int(length)] * int(count)
    wanted.sort(reverse=True)
    failures = []
    for title, found in (("the chain file lists", listed), ("the netlist traces", traced)):
        if found != wanted:
            failures.append(f"{title} chains of {', '.join(map(str, found))}, not {', '.join(map(str, wanted))}")
    if latches != args.latches:
        failures.append(f"the chains pass {latches} lockup latches, not {args.latches}")
    for failure in failures:
        print(f"FAIL scan lengths: {failure}")
    if failures:
        return 1
    print(f"PASS scan lengths: chains of {args.want.replace(',', ' and ')} flops with {latches} lockup "
          f"{'latch' if latches == 1 else 'latches'}")
    return 0


def swap(args):
    """exchange the scan inputs of two flops in different chains"""
    chains = read_chains(args.chains)
    module = netlist.read(args.netlist)
    cells = netlist.read_liberty(args.liberty)
    traced = trace(module, cells)
    first = traced[args.first_chain]["flops"][args.position]
    second = traced[args.second_chain]["flops"][-args.position]
    text = Path(args.netlist).read_text()
    spans = {}
    for name in (first, second):
        start = text.index(" " + netlist.escape(name).strip() + " ")
        end = text.index(");", start)
        spans[name] = (start, end)
    nets = {}
    for name, (start, end) in spans.items():
        nets[name] = re.search(r"\.SCD\(([^)]*)\)", text[start:end])
    pieces = []
    cursor = 0
    for name, (start, end) in sorted(spans.items(), key=lambda item: item[1][0]):
        other = second if name == first else first
        match = nets[name]
        pieces.append(text[cursor:start + match.start(1)])
        pieces.append(nets[other].group(1))
        cursor = start + match.end(1)
    pieces.append(text[cursor:])
    Path(args.out).write_text("".join(pieces))

    # a copy of the chain file with one length off by one
    lines = Path(args.chains).read_text().splitlines()
    bad = []
    for line in lines:
        if line.startswith(f"chain {args.off_chain} "):
            length = chains[args.off_chain]["length"]
            line = line.replace(f"length {length} ", f"length {length + 1} ", 1)
        bad.append(line)
    Path(args.out_chains).write_text("\n".join(bad) + "\n")
    print(f"swapped the scan inputs of {first} and {second}; chain {args.off_chain} listed one flop long")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--liberty", action="append", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("judge")
    step.add_argument("--expected", required=True)
    step.add_argument("--log", required=True)
    step = commands.add_parser("lengths")
    step.add_argument("--expected", required=True)
    step.add_argument("--want", required=True, help="counts and lengths, such as 5x1171,3x1170")
    step.add_argument("--latches", type=int, required=True)
    step = commands.add_parser("swap")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--liberty", action="append", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--out-chains", required=True)
    step.add_argument("--first-chain", type=int, default=1)
    step.add_argument("--second-chain", type=int, default=5)
    step.add_argument("--position", type=int, default=300)
    step.add_argument("--off-chain", type=int, default=3)
    args = parser.parse_args()
    return {"prepare": prepare, "judge": judge, "lengths": lengths, "swap": swap}[args.command](args) or 0


if __name__ == "__main__":
    sys.exit(main())
