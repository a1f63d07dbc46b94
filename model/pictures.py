import random


def triangle(value, top):
    period = 2 * top
    value %= period
    return value if value <= top else period - value


def ramp(width, height, bits, step_x=3, step_y=17, start=0):
    top = (1 << bits) - 1
    return [[triangle(start + step_x * x + step_y * y, top) for x in range(width)]
            for y in range(height)]


def edges(width, height, bits, seed, bar=7):
    generator = random.Random(seed)
    top = (1 << bits) - 1
    levels = []
    x = 0
    while x < width:
        size = generator.randint(1, bar)
        levels.extend([generator.choice((0, top // 4, top // 2, top - top // 4, top))] * size)
        x += size
    rows = []
    for y in range(height):
        flip = (y // 3) % 2
        rows.append([top - levels[x] if flip else levels[x] for x in range(width)])
    return rows


def noise(width, height, bits, seed, low=0, high=None):
    generator = random.Random(seed)
    top = (1 << bits) - 1 if high is None else high
    return [[generator.randint(low, top) for _ in range(width)] for _ in range(height)]


def constant(width, height, value):
    return [[value] * width for _ in range(height)]


def checkerboard(width, height, bits, size=1):
    top = (1 << bits) - 1
    return [[top if ((x // size) + (y // size)) % 2 else 0 for x in range(width)]
            for y in range(height)]


def mix(width, height, bits, seed):
    # ramps, edges, light noise over a ramp, and full-range noise side by side
    generator = random.Random(seed)
    top = (1 << bits) - 1
    pieces = [
        ramp(width, height, bits, step_x=1 + generator.randint(0, 3), step_y=5,
             start=generator.randint(0, top)),
        edges(width, height, bits, generator.randint(0, 1 << 30)),
        ramp(width, height, bits, step_x=generator.randint(5, 40), step_y=-11,
             start=generator.randint(0, top)),
        noise(width, height, bits, generator.randint(0, 1 << 30)),
    ]
    dither = noise(width, height, bits, generator.randint(0, 1 << 30), low=-top // 32, high=top // 32)
    bounds = sorted(generator.sample(range(1, width), 3))
    bounds = [0] + bounds + [width]
    plane = []
    for y in range(height):
        row = []
        for x in range(width):
            piece = next(i for i in range(4) if x < bounds[i + 1])
            value = pieces[piece][y][x]
            if piece == 2:
                value = max(0, min(top, value + dither[y][x]))
            row.append(value)
        plane.append(row)
    return plane


def natural(width, height, bits, seed):
    chroma = width // 2
    return [mix(width, height, bits, seed),
            mix(chroma, height, bits, seed + 1),
            mix(chroma, height, bits, seed + 2)]


def full_scale(width, height, bits):
    # zero, maximum, one-sample and two-sample checkerboards in four column groups
    top = (1 << bits) - 1

    def plane(plane_width, phase):
        quarter = plane_width // 4
        parts = [constant(plane_width, height, 0), constant(plane_width, height, top),
                 checkerboard(plane_width, height, bits, 1), checkerboard(plane_width, height, bits, 2)]
        order = parts[phase:] + parts[:phase]
        return [[order[min(x // quarter, 3)][y][x] for x in range(plane_width)] for y in range(height)]

    chroma = width // 2
    return [plane(width, 0), plane(chroma, 1), plane(chroma, 3)]
