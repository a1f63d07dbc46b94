FORMAT_8BIT = 1
FORMAT_REPEAT = 2
TUSER_SHIFT = 65
TLAST_SHIFT = 64
VID_DIGITS = 17


def interpolate(chroma, bits, repeat):
    top = (1 << bits) - 1
    last = len(chroma) - 1
    full = []
    for m in range(len(chroma)):
        full.append(chroma[m])
        if repeat:
            full.append(chroma[m])
            continue
        before = chroma[max(m - 1, 0)]
        after = chroma[min(m + 1, last)]
        far = chroma[min(m + 2, last)]
        value = (-before + 9 * chroma[m] + 9 * after - far + 8) >> 4
        full.append(max(0, min(top, value)))
    return full


def pack_pixel(y, cb, cr, bits):
    shift = 10 - bits
    return (y << shift) | (cb << (10 + shift)) | (cr << (20 + shift))


def raster_beats(planes, fmt):
    bits = 8 if fmt & FORMAT_8BIT else 10
    repeat = bool(fmt & FORMAT_REPEAT)
    luma, blue, red = planes
    width = len(luma[0])
    beats = []
    for row in range(len(luma)):
        cb = interpolate(blue[row], bits, repeat)
        cr = interpolate(red[row], bits, repeat)
        for pair in range(width // 2):
            data = 0
            for half in range(2):
                x = 2 * pair + half
                data |= pack_pixel(luma[row][x], cb[x], cr[x], bits) << (32 * half)
            tuser = 1 if row == 0 and pair == 0 else 0
            tlast = 1 if pair == width // 2 - 1 else 0
            beats.append((tuser << TUSER_SHIFT) | (tlast << TLAST_SHIFT) | data)
    return beats
