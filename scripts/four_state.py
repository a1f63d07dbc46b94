import argparse
import re
import sys
from pathlib import Path

CONTROLS = {
    "coef_ready": "clk",
    "vid_tvalid": "clk",
    "vid_tuser": "clk",
    "vid_tlast": "clk",
    "apb_pready": "pclk",
    "apb_pslverr": "pclk",
    "irq": "pclk",
    "scan_out": "clk",
}
PORT = re.compile(r"^\s*(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$", re.M)


def ports(top):
    text = Path(top).read_text()
    header = text[text.index("module"):text.index(");", text.index("module"))]
    return [(way, width or "", name) for way, width, name in PORT.findall(header)]


def bench(args):
    listed = ports(args.top)
    missing = [name for name in CONTROLS if name not in {name for _, _, name in listed}]
    if missing:
        print(f"FAIL four-state: the top has no port {', '.join(missing)}")
        return 1

    declarations, connections = [], []
    idle = {"vid_tready": "1'b1"}
    for way, width, name in listed:
        if way == "output":
            declarations.append(f"  wire {width} {name};")
        elif name not in ("clk", "pclk", "rst_n", "presetn"):
            declarations.append(f"  logic {width} {name} = {idle.get(name, chr(39) + '0')};")
        connections.append(f".{name}({name})")

    checks = []
    for name, clock in CONTROLS.items():
        checks.append(f"""  always @(posedge {clock})
    if (checking_{clock} && $isunknown({name}) && !reported_{name}) begin
      reported_{name} = 1'b1;
      $display("UNKNOWN %0.1f %s %b", $realtime, "{name}", {name});
    end""")
    flags = "\n".join(f"  bit reported_{name} = 1'b0;" for name in CONTROLS)
    cycles = args.cycles
    text = f"""`timescale 1ns/1ps
module four_state_tb;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  bit checking_clk = 1'b0;
  bit checking_pclk = 1'b0;
{chr(10).join(declarations)}
{flags}

  neenah_idwt dut ({", ".join(connections)});

  always #4.3475 clk = ~clk;
  always #10 pclk = ~pclk;

  // both resets held, then released away from the edges
  initial begin
    repeat (10) @(posedge pclk);
    #3 rst_n = 1'b1;
    presetn = 1'b1;
    repeat ({args.settle}) @(negedge clk);
    checking_clk = 1'b1;
  end

  initial begin
    wait (presetn);
    repeat ({args.settle}) @(negedge pclk);
    checking_pclk = 1'b1;
  end

{chr(10).join(checks)}

  initial begin
    wait (checking_clk);
    repeat ({cycles}) @(posedge clk);
    $display("FOURSTATE VALUES {' '.join(n + '=%b' for n in CONTROLS)}", {', '.join(CONTROLS)});
    $display("FOURSTATE CYCLES %0d", {cycles});
    $display("FOURSTATE DONE");
    $finish;
  end
endmodule
"""
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    return 0


def judge(args):
    log = Path(args.log).read_text() if Path(args.log).exists() else ""
    unknown = re.findall(r"^UNKNOWN ([\d.]+) (\w+) (\S+)$", log, re.M)
    done = re.search(r"^FOURSTATE DONE$", log, re.M)
    cycles = re.search(r"^FOURSTATE CYCLES (\d+)$", log, re.M)
    label = args.label
    for time, name, value in unknown:
        print(f"FAIL four-state {label}: {name} is {value} at {time} ns, after reset")
    if not done:
        print(f"FAIL four-state {label}: the simulation did not finish (see {args.log})")
        return 1
    if unknown:
        return 1
    values = re.search(r"^FOURSTATE VALUES (.*)$", log, re.M)
    if values:
        print(f"four-state {label} at the end: {values.group(1)}")
    print(f"FIGURE four_state_cycles {cycles.group(1)}")
    print(f"PASS four-state {label}: no control output X or Z in {cycles.group(1)} idle cycles after reset "
          f"({', '.join(CONTROLS)})")
    return 0


def unreset(args):
    """copy a source with the reset assignment of one register removed"""
    text = Path(args.source).read_text()
    pattern = re.compile(rf"^\s*{re.escape(args.register)}\s*<=[^;]*;\s*\n", re.M)
    reset_block = re.search(r"if \(!rst_n\) begin(.*?)end else", text, re.S)
    start = 0
    while reset_block:
        match = pattern.search(reset_block.group(1))
        if match:
            begin = reset_block.start(1) + match.start()
            end = reset_block.start(1) + match.end()
            Path(args.out).parent.mkdir(parents=True, exist_ok=True)
            Path(args.out).write_text(text[:begin] + text[end:])
            print(f"{args.out}: the reset of {args.register} is removed")
            return 0
        start = reset_block.end()
        reset_block = re.compile(r"if \(!rst_n\) begin(.*?)end else", re.S).search(text, start)
    print(f"no reset of {args.register} in {args.source}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("bench")
    step.add_argument("--top", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--cycles", type=int, default=400)
    step.add_argument("--settle", type=int, default=4)
    step = commands.add_parser("judge")
    step.add_argument("--log", required=True)
    step.add_argument("--label", required=True)
    step = commands.add_parser("unreset")
    step.add_argument("--source", required=True)
    step.add_argument("--register", required=True)
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"bench": bench, "judge": judge, "unreset": unreset}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
