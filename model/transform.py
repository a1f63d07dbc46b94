from model import lifting
from model.order import LL5, H5, H4, H3, H2, H1, HIGH_L1, HIGH_H1, LEVELS


def transpose(rows):
    return [list(column) for column in zip(*rows)]


def forward_vertical(plane):
    lows = []
    highs = []
    for column in transpose(plane):
        low, high = lifting.forward(column)
        lows.append(low)
        highs.append(high)
    return transpose(lows), transpose(highs)


def inverse_vertical(low_lines, high_lines):
    columns = [lifting.inverse(low, high)
               for low, high in zip(transpose(low_lines), transpose(high_lines))]
    return transpose(columns)


def forward_low_line(line):
    bands = {}
    signal = line
    for level in range(1, LEVELS + 1):
        signal, high = lifting.forward(signal)
        bands[H1 - (level - 1)] = high
    bands[LL5] = signal
    return bands


def inverse_low_line(bands):
    signal = bands[LL5]
    for band in (H5, H4, H3, H2, H1):
        signal = lifting.inverse(signal, bands[band])
    return signal


def forward_high_line(line):
    low, high = lifting.forward(line)
    return {HIGH_L1: low, HIGH_H1: high}


def inverse_high_line(bands):
    return lifting.inverse(bands[HIGH_L1], bands[HIGH_H1])


def forward_component(plane, bits):
    # returns one dict of bands a precinct, low and high line merged
    offset = 1 << (bits - 1)
    shifted = [[sample - offset for sample in row] for row in plane]
    low_lines, high_lines = forward_vertical(shifted)
    precincts = []
    for low_line, high_line in zip(low_lines, high_lines):
        bands = forward_low_line(low_line)
        bands.update(forward_high_line(high_line))
        for band, values in bands.items():
            for value in values:
                if not lifting.INT16_MIN <= value <= lifting.INT16_MAX:
                    raise OverflowError("coefficient %d of band %d leaves 16 bits" % (value, band))
        precincts.append(bands)
    return precincts


def inverse_lines(precincts):
    low_lines = [inverse_low_line(bands) for bands in precincts]
    high_lines = [inverse_high_line(bands) for bands in precincts]
    return inverse_vertical(low_lines, high_lines)


def level_shift(lines, bits):
    offset = 1 << (bits - 1)
    top = (1 << bits) - 1
    return [[max(0, min(top, sample + offset)) for sample in line] for line in lines]


def inverse_component(precincts, bits):
    return level_shift(inverse_lines(precincts), bits)
