import argparse
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path


def design_runs(path):
    """run name and plusargs of each bench run that a design file lists"""
    runs = []
    for entry in json.loads(Path(path).read_text())["bench"]["plusargs"]:
        values = dict(word.lstrip("+").partition("=")[::2] for word in entry.split())
        name = "_".join([values.pop("test", "bench")] + [key + value for key, value in values.items()])
        runs.append((name, entry))
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    listed = parser.add_mutually_exclusive_group(required=True)
    listed.add_argument("--runs", help="test names, separated by spaces")
    listed.add_argument("--design", help="design file whose bench plusargs name the runs")
    parser.add_argument("--period", required=True)
    parser.add_argument("--command", required=True, help="with {binary}, {seed} and {plusargs}")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.design:
        runs = design_runs(args.design)
    else:
        runs = [(name, f"+test={name}") for name in args.runs.split()]
    passed, failed = [], []
    for name, plusargs in runs:
        plusargs = f"{plusargs} +period_ns={args.period}"
        command = args.command.format(binary=args.binary, seed=args.seed, plusargs=plusargs)
        log = out / f"run_{name}.log"
        start = time.monotonic()
        try:
            result = subprocess.run(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=args.timeout)
            text, code = result.stdout, result.returncode
        except subprocess.TimeoutExpired as stopped:
            text, code = stopped.stdout or "", None
            if isinstance(text, bytes):
                text = text.decode(errors="replace")
        log.write_text(text)
        seconds = time.monotonic() - start
        lines = [line.strip() for line in text.splitlines() if line.strip()]
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        good = code == 0 and verdicts and verdicts[-1] == "BENCH PASS" and not any("BENCH FAIL" in l for l in lines)
        reason = "time-out" if code is None else (next((l for l in lines if "BENCH FAIL" in l), None) or
                                                  (f"exit {code}" if code else "no BENCH PASS"))
        figures = [line for line in lines if line.startswith("FIGURE ")]
        if good:
            passed.append(name)
            print(f"run {name}: BENCH PASS in {seconds:.0f} s {' '.join(f[7:] for f in figures)}".rstrip())
        else:
            failed.append(name)
            print(f"run {name}: FAILED in {seconds:.0f} s: {reason} ({log})")

    print(f"FIGURE bench_runs_passed {len(passed)}")
    print(f"FIGURE bench_runs_failed {len(failed)}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
