"""Ingress: lane words, flags and the deskewed vector stream."""

LANES = 4
SAMPLE_BITS = 12
SAMPLE_MASK = (1 << SAMPLE_BITS) - 1
FLAG_PERIOD = 256


def split_lanes(samples):
    count = len(samples) // LANES
    lanes = []
    for lane in range(LANES):
        words = []
        for index in range(count):
            flag = 1 if index % FLAG_PERIOD == 0 else 0
            words.append((flag, samples[LANES * index + lane] & SAMPLE_MASK))
        lanes.append(words)
    return lanes


def deskew(lanes):
    starts = []
    for words in lanes:
        start = next((i for i, (flag, _) in enumerate(words) if flag), None)
        if start is None:
            return []
        starts.append(start)
    length = min(len(words) - start for words, start in zip(lanes, starts))
    vectors = []
    for offset in range(length):
        heads = [words[start + offset] for words, start in zip(lanes, starts)]
        flags = [flag for flag, _ in heads]
        if any(flags) and not all(flags):
            break
        vectors.append(tuple(data for _, data in heads))
    return vectors


def pack_word(flag, data):
    return (flag << SAMPLE_BITS) | (data & SAMPLE_MASK)


def pack_vector(vector):
    value = 0
    for lane, data in enumerate(vector):
        value |= (data & SAMPLE_MASK) << (SAMPLE_BITS * lane)
    return value


def to_signed(data):
    return data - (1 << SAMPLE_BITS) if data & (1 << (SAMPLE_BITS - 1)) else data
