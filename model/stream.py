from model.order import (COMPONENTS, SAMPLES_PER_BEAT, band_lengths,
                         component_width, precinct_order)

DATA_BITS = 64
POS_SHIFT = 64
POS_LOW_BITS = 10
BAND_SHIFT = 74
COMPONENT_SHIFT = 77
SOF_SHIFT = 79
COEF_DIGITS = 20

# Positions above 1023 (widths above 2048) put their bit 10 above the start-of-frame
# flag, so the 80-bit words of the released vectors keep their layout.
POS_HIGH_SHIFT = 80


def encode_beat(sof, component, band, pos, samples):
    data = 0
    for slot, sample in enumerate(samples):
        data |= (sample & 0xFFFF) << (16 * slot)
    low = pos & ((1 << POS_LOW_BITS) - 1)
    high = pos >> POS_LOW_BITS
    return ((high << POS_HIGH_SHIFT) | (sof << SOF_SHIFT) | (component << COMPONENT_SHIFT)
            | (band << BAND_SHIFT) | (low << POS_SHIFT) | data)


def decode_beat(word):
    samples = []
    for slot in range(SAMPLES_PER_BEAT):
        value = (word >> (16 * slot)) & 0xFFFF
        samples.append(value - 0x10000 if value & 0x8000 else value)
    return {
        "sof": (word >> SOF_SHIFT) & 1,
        "component": (word >> COMPONENT_SHIFT) & 3,
        "band": (word >> BAND_SHIFT) & 7,
        "pos": (((word >> POS_SHIFT) & ((1 << POS_LOW_BITS) - 1))
                | ((word >> POS_HIGH_SHIFT) << POS_LOW_BITS)),
        "samples": samples,
    }


def coef_digits(beats):
    widest = max(word.bit_length() for word in beats)
    return max(COEF_DIGITS, -(-widest // 4))


def pack_frame(components, width):
    # components[c][k] is the band dict of component c in precinct k
    order = precinct_order(width)
    beats = []
    for k in range(len(components[0])):
        for component, band, index in order:
            values = components[component][k][band]
            pos = SAMPLES_PER_BEAT * index
            samples = values[pos:pos + SAMPLES_PER_BEAT]
            samples = samples + [0] * (SAMPLES_PER_BEAT - len(samples))
            sof = 1 if not beats else 0
            beats.append(encode_beat(sof, component, band, pos, samples))
    return beats


def unpack_frame(beats, width, height):
    # checks every tag against the order, as the block does
    order = precinct_order(width)
    lengths = [band_lengths(component_width(width, c)) for c in range(COMPONENTS)]
    precinct_count = height // 2
    if len(beats) != len(order) * precinct_count:
        raise ValueError("frame has %d beats, expected %d" % (len(beats), len(order) * precinct_count))

    components = [[{band: [0] * n for band, n in lengths[c].items()} for _ in range(precinct_count)]
                  for c in range(COMPONENTS)]
    for number, word in enumerate(beats):
        k, step = divmod(number, len(order))
        component, band, index = order[step]
        beat = decode_beat(word)
        expected = (1 if number == 0 else 0, component, band, SAMPLES_PER_BEAT * index)
        found = (beat["sof"], beat["component"], beat["band"], beat["pos"])
        if found != expected:
            raise ValueError("beat %d has tags %s, expected %s" % (number, found, expected))
        values = components[component][k][band]
        for slot, sample in enumerate(beat["samples"]):
            position = beat["pos"] + slot
            if position < len(values):
                values[position] = sample
            elif sample != 0:
                raise ValueError("beat %d has data in unused slot %d" % (number, slot))
    return components
