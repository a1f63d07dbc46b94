import sys

from model import lifting, pictures, raster, stream
from model.gen_cases import build_case
from model.order import (COMPONENTS, H1, H2, H5, HIGH_H1, HIGH_L1, LL5, SAMPLES_PER_BEAT,
                         band_lengths, beat_counts, component_order, component_width,
                         level_lengths, ops_per_level, precinct_beats, precinct_order)

failures = []


def check(name, found, expected):
    if found != expected:
        failures.append("%s: found %r, expected %r" % (name, found, expected))


def producer(width, level, n):
    # when low sample n of a level is ready, in beat positions of the order
    if level == 5:
        return ("beat", LL5, n // SAMPLES_PER_BEAT)
    if level == "high":
        return ("beat", HIGH_L1, n // SAMPLES_PER_BEAT)
    q, odd = divmod(n, 2)
    op = (q + 1) // 4 if odd else q // 4
    return ("op", level + 1, op)


def dependency_violations(width):
    order = component_order(width)
    position = {beat: index for index, beat in enumerate(order)}
    levels = level_lengths(width)
    counts = beat_counts(width)
    high_band = {level: H1 - (level - 1) for level in range(1, 6)}
    high_band["high"] = HIGH_H1
    ready = {}

    def op_ready(level, op):
        key = (level, op)
        if key in ready:
            return ready[key]
        low, high = levels[0] if level == "high" else levels[level - 1]
        inputs = []
        for n in range(4 * op, min(4 * op + 4, low)):
            source = producer(width, level, n)
            if source[0] == "beat":
                inputs.append(position[(source[1], source[2])])
            else:
                inputs.append(op_ready(source[1], source[2]))
        if op < counts[high_band[level]]:
            start = position[(high_band[level], op)]
            late = [value for value in inputs if value >= start]
            if late:
                violations.append("width %d level %s op %d at beat %d needs data of beat %g"
                                  % (width, level, op, start, max(late)))
            if level != "high":
                margin = margin_beat(level, op)
                if position[margin] >= start:
                    violations.append("width %d level %s op %d at beat %d is not one op behind %s"
                                      % (width, level, op, start, margin))
            ready[key] = start
        else:
            # tail op, run by hsynth once its low samples are in
            ready[key] = max(inputs + [position[(high_band[level], counts[high_band[level]] - 1)]]) + 0.5
        return ready[key]

    def margin_beat(level, op):
        # the beat one op past the last low sample that the op needs
        last = min(4 * op + 3, levels[level - 1][0] - 1)
        if level == 5:
            return (LL5, min(last // SAMPLES_PER_BEAT + 1, counts[LL5] - 1))
        needed = producer(width, level, last)[2]
        upper = high_band[level + 1]
        return (upper, min(needed + 1, counts[upper] - 1))

    violations = []
    for level in (5, 4, 3, 2, 1, "high"):
        low, high = levels[0] if level == "high" else levels[level - 1]
        for op in range(ops_per_level(low, high)):
            op_ready(level, op)
    return violations


def check_lifting():
    check("inverse even length", lifting.inverse([6, 5], [5, 7]), [3, 7, 2, 9])
    check("forward even length", lifting.forward([3, 7, 2, 9]), ([6, 5], [5, 7]))
    check("inverse odd length", lifting.inverse([-4, 3, -1], [1, -5]), [-5, 0, 4, -3, 1])
    check("forward odd length", lifting.forward([-5, 0, 4, -3, 1]), ([-4, 3, -1], [1, -5]))
    check("inverse saturates high", lifting.inverse([32767], [-32768]), [32767, -1])
    check("inverse saturates low", lifting.inverse([-32768], [32767]), [-32768, -1])


def check_counts():
    check("beats at 1920", precinct_beats(1920), 1922)
    check("beats at 1280", precinct_beats(1280), 1280)
    check("chroma bands at 1920", [band_lengths(960)[band] for band in range(8)],
          [30, 30, 60, 120, 240, 480, 480, 480])
    check("chroma levels at 66", level_lengths(33), [(17, 16), (9, 8), (5, 4), (3, 2), (2, 1)])
    check("luma beats at 1920", [beat_counts(1920)[band] for band in range(8)],
          [15, 15, 30, 60, 120, 240, 240, 240])
    check("ops at 1920 level 1", ops_per_level(960, 960), 241)
    check("beats at 3840", precinct_beats(3840), 3840)
    check("luma bands at 3840", [band_lengths(3840)[band] for band in range(8)],
          [120, 120, 240, 480, 960, 1920, 1920, 1920])
    check("chroma bands at 3840", [band_lengths(1920)[band] for band in range(8)],
          [60, 60, 120, 240, 480, 960, 960, 960])
    partial = [length % SAMPLES_PER_BEAT for size in (3840, 1920) for length in band_lengths(size).values()]
    check("bands at 3840 fill their beats", partial, [0] * 16)
    check("luma beats at 3840", [beat_counts(3840)[band] for band in range(8)],
          [30, 30, 60, 120, 240, 480, 480, 480])
    check("chroma beats at 3840", [beat_counts(1920)[band] for band in range(8)],
          [15, 15, 30, 60, 120, 240, 240, 240])
    check("input bound at 3840", precinct_beats(3840) / 2, 1920)
    check("ops at 3840 level 1", ops_per_level(1920, 1920), 481)
    for width, last in ((3840, 1916), (2048, 1020)):
        check("last position at %d" % width,
              max(SAMPLES_PER_BEAT * index for _, _, index in precinct_order(width)), last)
    check("order at 64", component_order(64)[:12],
          [(LL5, 0), (H5, 0), (2, 0), (3, 0), (3, 1), (H2, 0), (H2, 1),
           (HIGH_L1, 0), (H1, 0), (H2, 2), (HIGH_H1, 0), (HIGH_L1, 1)])


def check_order(widths):
    for width in widths:
        for component in range(COMPONENTS):
            size = component_width(width, component)
            order = component_order(size)
            counts = beat_counts(size)
            expected = sorted((band, index) for band in counts for index in range(counts[band]))
            check("beats once at %d" % size, sorted(order), expected)
            check("first beat at %d" % size, order[0], (LL5, 0))
        check("precinct length at %d" % width, len(precinct_order(width)), precinct_beats(width))
    for size in sorted({width for width in widths} | {width // 2 for width in widths}):
        for line in dependency_violations(size)[:3]:
            failures.append(line)


def check_beat_layout():
    word = stream.encode_beat(1, 2, HIGH_L1, 1916, [-1, 2, -3, 4])
    check("position bit 10", word >> stream.POS_HIGH_SHIFT, 1)
    check("beat below bit 80", word & ((1 << 80) - 1),
          (1 << 79) | (2 << 77) | (HIGH_L1 << 74) | (892 << 64) | 0x0004FFFD0002FFFF)
    check("beat decoded", stream.decode_beat(word),
          {"sof": 1, "component": 2, "band": HIGH_L1, "pos": 1916, "samples": [-1, 2, -3, 4]})
    check("released digits", stream.coef_digits([stream.encode_beat(1, 2, 7, 1020, [0] * 4)]), 20)
    check("digits above 2048", stream.coef_digits([word]), 21)


def check_output():
    top = 1023
    check("chroma filter", raster.interpolate([0, top, top, 0], 10, False),
          [0, 512, top, top, top, 512, 0, 0])
    check("chroma repetition", raster.interpolate([5, 9], 10, True), [5, 5, 9, 9])
    check("pixel 8-bit", raster.pack_pixel(0xFF, 0x80, 0x01, 8), 0x4803FC)
    check("pixel 10-bit", raster.pack_pixel(0x3FF, 0x001, 0x200, 10), 0x200007FF)


def check_round_trip():
    for width, height, fmt in ((64, 2, 0), (66, 4, 0), (98, 6, 1), (70, 4, 3), (3840, 2, 0),
                               (3838, 2, 3)):
        bits = 8 if fmt & raster.FORMAT_8BIT else 10
        build_case(width, height, fmt, pictures.natural(width, height, bits, width))
        build_case(width, height, fmt, pictures.full_scale(width, height, bits))


def main():
    check_lifting()
    check_counts()
    check_beat_layout()
    check_output()
    # the middle of the wide range is sampled to keep the run short
    check_order(list(range(64, 1921, 2)) + list(range(1922, 3712, 62)) + list(range(3712, 3841, 2)))
    try:
        check_round_trip()
    except (AssertionError, ValueError, OverflowError) as error:
        failures.append("round trip: %s" % error)
    for line in failures:
        print("FAIL %s" % line)
    print("selftest %s" % ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
