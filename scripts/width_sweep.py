import argparse
import multiprocessing
import os
import random
import re
import sys
import time

from model import gen_cases, pictures, raster
from model.stream import COEF_DIGITS

# The joins that the two-cycle read rule is most likely to break come first: the
# largest jumps in both directions and widths with W mod 12 of 2 or 8 side by side.
HEAD = [3840, 64, 80, 86, 1280, 3836, 74, 3830, 1286, 66, 3838, 92]

FORMATS = [0, raster.FORMAT_8BIT, raster.FORMAT_REPEAT, raster.FORMAT_8BIT | raster.FORMAT_REPEAT]

# coef_pos bit 10 sits above the start-of-frame flag, so every word is printed 81 bits wide
COEF_WORD_DIGITS = max(COEF_DIGITS, 21)


def sweep_order(first, last, seed):
    widths = list(range(first, last + 1, 2))
    head = [w for w in HEAD if first <= w <= last]
    rest = [w for w in widths if w not in head]
    random.Random(seed).shuffle(rest)
    return head + rest


def frame_plan(order, height, tall_every, stall_every, gap_every):
    plan = []
    for index, width in enumerate(order):
        tall = tall_every and index % tall_every == tall_every - 1
        stall = stall_every and index % stall_every == stall_every // 2
        gaps = gap_every and index % gap_every == (gap_every // 2 + 2) % gap_every
        plan.append((index, width, height + 2 if tall else height, FORMATS[index % len(FORMATS)],
                     1 if stall else 0, 1 if gaps else 0))
    return plan


def build_frame(entry):
    index, width, height, fmt = entry[:4]
    bits = 8 if fmt & raster.FORMAT_8BIT else 10
    planes = pictures.natural(width, height, bits, 7919 * width + index)
    return gen_cases.build_case(width, height, fmt, planes)


def stimulus(args):
    if args.first < 64 or args.last > 3840 or args.first % 2 or args.last % 2 or args.first > args.last:
        print("FAIL width-sweep stimulus: widths %d to %d are not even widths within 64 to 3840" % (args.first, args.last))
        return 1

    order = sweep_order(args.first, args.last, args.seed)
    if args.limit:
        order = order[:args.limit]
    plan = frame_plan(order, args.height, args.tall_every, args.stall_every, args.gap_every)

    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    coef_path = os.path.join(args.out, "coef.hex")
    vid_path = os.path.join(args.out, "vid.hex")
    frames_path = os.path.join(args.out, "frames.txt")
    if os.path.exists(frames_path):
        os.remove(frames_path)
    altered = False
    with multiprocessing.Pool(args.jobs) as pool, open(coef_path, "w") as coef, open(vid_path, "w") as vid, \
            open(frames_path + ".part", "w") as frames:
        for entry, (beats, video) in zip(plan, pool.imap(build_frame, plan, chunksize=4)):
            index = entry[0]
            if args.alter and args.alter[0] == index:
                video[args.alter[1]] ^= 1
                altered = True
            coef.write("".join("%0*x\n" % (COEF_WORD_DIGITS, word) for word in beats))
            vid.write("".join("%0*x\n" % (raster.VID_DIGITS, word) for word in video))
            frames.write("%d %d %d %d %d %d %d %d\n" % (entry + (len(beats), len(video))))
    if args.alter and not altered:
        print("FAIL width-sweep stimulus: frame %d is not in the plan" % args.alter[0])
        return 1

    # frames.txt appears last, so an interrupted run leaves no plan behind
    os.replace(frames_path + ".part", frames_path)
    heights = sorted({entry[2] for entry in plan})
    print("width-sweep stimulus: %d frames, widths %d to %d, heights %s, formats %s, in %.0f s"
          % (len(plan), min(order), max(order), " and ".join(str(h) for h in heights),
             " ".join(str(f) for f in sorted({entry[3] for entry in plan})), time.time() - start))
    return 0


def judge(args):
    log_path = os.path.join(args.folder, "run.log")
    status_path = os.path.join(args.folder, "status")
    reasons = []
    status = None
    seconds = None
    lines = []
    if not os.path.exists(log_path) or not os.path.exists(status_path):
        reasons.append("no simulation log or exit status in %s" % args.folder)
    else:
        with open(status_path) as file:
            fields = file.read().split()
        if len(fields) != 2 or not all(field.isdigit() for field in fields):
            reasons.append("unreadable exit status %r" % " ".join(fields))
        else:
            status, seconds = int(fields[0]), int(fields[1])
        with open(log_path, errors="replace") as file:
            lines = file.read().splitlines()

    # the testbench ends a failed run with an error of its own, and every other one is the design's
    errors = re.compile(args.errors)
    assertions = [line for line in lines if errors.search(line) and "width sweep failed" not in line]
    failed = [line for line in lines if line.startswith("FAIL width-sweep")]
    passed = [re.match(r"PASS width-sweep: (\d+) frames of (\d+) planned.*", line) for line in lines]
    passed = [match for match in passed if match]
    if status not in (None, 0):
        reasons.append("the simulator exited with status %d" % status)
    if assertions:
        reasons.append("%d design or simulator errors, the first: %s" % (len(assertions), assertions[0].strip()))
    if failed:
        reasons.append("%d failure lines" % len(failed))
    if not passed:
        reasons.append("no pass line")
    for match in passed:
        if int(match.group(1)) != args.frames or int(match.group(2)) != args.frames:
            reasons.append("%s frames of %s decoded, %d planned" % (match.group(1), match.group(2), args.frames))

    for line in failed[:60]:
        print(line)
    for line in lines:
        if line.startswith("MACRO ") and (": first" in line or reasons):
            print(line)
    timing = "in %d s" % seconds if seconds is not None else "run time unknown"
    if reasons:
        verdict = "FAIL width-sweep %s: %s, %s" % (args.label, "; ".join(reasons), timing)
    else:
        verdict = "%s, %s" % (passed[0].group(0).replace("PASS width-sweep:", "PASS width-sweep %s:" % args.label), timing)
    print(verdict)
    os.makedirs(args.folder, exist_ok=True)
    with open(os.path.join(args.folder, "verdict.txt"), "w") as file:
        file.write(verdict + "\n")
    return 1 if reasons else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    make = commands.add_parser("stimulus")
    make.add_argument("--out", required=True)
    make.add_argument("--first", type=int, default=64)
    make.add_argument("--last", type=int, default=3840)
    make.add_argument("--limit", type=int, default=0, help="keep only the first frames of the order")
    make.add_argument("--height", type=int, default=4)
    make.add_argument("--tall-every", type=int, default=16, help="every n-th frame is two lines taller")
    make.add_argument("--stall-every", type=int, default=8, help="every n-th frame meets a stalling sink")
    make.add_argument("--gap-every", type=int, default=8, help="every n-th frame has gaps in its coefficient stream")
    make.add_argument("--seed", type=int, default=2101)
    make.add_argument("--jobs", type=int, default=4)
    make.add_argument("--alter", type=int, nargs=2, metavar=("FRAME", "BEAT"),
                      help="flip bit 0 of one expected output beat")

    verdict = commands.add_parser("judge")
    verdict.add_argument("--folder", required=True)
    verdict.add_argument("--frames", type=int, required=True)
    verdict.add_argument("--label", required=True)
    verdict.add_argument("--errors", required=True, help="regular expression of the simulator's error lines")

    args = parser.parse_args()
    return stimulus(args) if args.command == "stimulus" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
