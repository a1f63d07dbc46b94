INT16_MIN = -32768
INT16_MAX = 32767


def sat16(value):
    return max(INT16_MIN, min(INT16_MAX, value))


def forward(signal):
    size = len(signal)
    if size < 2:
        raise ValueError("a lifting level needs at least two samples")
    even = signal[0::2]
    odd = signal[1::2]
    low_count = len(even)
    high_count = len(odd)

    high = []
    for n in range(high_count):
        right = even[n + 1] if n + 1 < low_count else even[low_count - 1]
        high.append(odd[n] - ((even[n] + right) >> 1))

    low = []
    for n in range(low_count):
        left = high[n - 1] if n > 0 else high[0]
        right = high[n] if n < high_count else high[high_count - 1]
        low.append(even[n] + ((left + right + 2) >> 2))
    return low, high


def inverse(low, high):
    low_count = len(low)
    high_count = len(high)
    if not (low_count == high_count or low_count == high_count + 1) or high_count == 0:
        raise ValueError("band lengths %d and %d do not form one level" % (low_count, high_count))

    even = []
    for n in range(low_count):
        left = high[n - 1] if n > 0 else high[0]
        right = high[n] if n < high_count else high[high_count - 1]
        even.append(sat16(low[n] - ((left + right + 2) >> 2)))

    odd = []
    for n in range(high_count):
        right = even[n + 1] if n + 1 < low_count else even[low_count - 1]
        odd.append(sat16(high[n] + ((even[n] + right) >> 1)))

    signal = [0] * (low_count + high_count)
    signal[0::2] = even
    signal[1::2] = odd
    return signal
