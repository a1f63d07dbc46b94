LL5, H5, H4, H3, H2, H1, HIGH_L1, HIGH_H1 = range(8)
BAND_NAMES = ("LL5", "H5", "H4", "H3", "H2", "H1", "L1 high", "H1 high")

LEVELS = 5
SAMPLES_PER_BEAT = 4
COMPONENTS = 3


def split(length):
    return (length + 1) // 2, length // 2


def level_lengths(width):
    lengths = []
    size = width
    for _ in range(LEVELS):
        low, high = split(size)
        lengths.append((low, high))
        size = low
    return lengths


def band_lengths(width):
    levels = level_lengths(width)
    lengths = {LL5: levels[4][0]}
    for level in range(1, LEVELS + 1):
        lengths[H1 - (level - 1)] = levels[level - 1][1]
    lengths[HIGH_L1] = levels[0][0]
    lengths[HIGH_H1] = levels[0][1]
    return lengths


def beats_for(length):
    return -(-length // SAMPLES_PER_BEAT)


def beat_counts(width):
    return {band: beats_for(n) for band, n in band_lengths(width).items()}


def component_width(width, component):
    return width if component == 0 else width // 2


def targets(count, total):
    # bands H1, H2, H3, H4, H5 in this order, then LL5
    target = {H1: min(count[H1] + 1, total[H1])}
    for lower, upper in ((H1, H2), (H2, H3), (H3, H4), (H4, H5)):
        if target[lower] == total[lower]:
            target[upper] = total[upper]
        else:
            target[upper] = min(target[lower] // 2 + 2, total[upper])
    if target[H5] == total[H5]:
        target[LL5] = total[LL5]
    else:
        target[LL5] = min(target[H5] + 1, total[LL5])
    return target


def component_order(width):
    total = beat_counts(width)
    count = {band: 0 for band in total}

    rounds = []
    for m in range(max(total[HIGH_L1], total[H1], total[HIGH_H1])):
        for band in (HIGH_L1, H1, HIGH_H1):
            if m < total[band]:
                rounds.append((band, m))
    next_round = 0

    order = []
    while any(count[band] < total[band] for band in total):
        target = targets(count, total)
        chosen = None
        for band in (LL5, H5, H4, H3, H2):
            if count[band] < target[band]:
                chosen = band
                break
        if chosen is None:
            chosen, index = rounds[next_round]
            next_round += 1
            assert index == count[chosen]
        order.append((chosen, count[chosen]))
        count[chosen] += 1
    return order


def precinct_order(width):
    order = []
    for component in range(COMPONENTS):
        for band, index in component_order(component_width(width, component)):
            order.append((component, band, index))
    return order


def precinct_beats(width):
    return sum(sum(beat_counts(component_width(width, component)).values())
               for component in range(COMPONENTS))


def frame_beats(width, height):
    return precinct_beats(width) * (height // 2)


def ops_per_level(low, high):
    return max(-(-(high - 3) // 4), -(-(low - 4) // 4)) + 1
