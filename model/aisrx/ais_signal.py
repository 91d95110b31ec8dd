"""AIS test signal: HDLC framing, NRZI and GMSK (BT 0.4) as 16-bit complex samples at 50 kS/s."""

import math

import numpy as np

BAUD = 9600
SAMPLE_RATE = 50000
BT = 0.4
FLAG = 0x7E
CRC_RESIDUE = 0xF0B8


def crc16_x25(data):
    """CRC-16 of ITU-T X.25 (reflected 0x1021, preset 0xFFFF) before the final complement."""
    crc = 0xFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ 0x8408
            else:
                crc >>= 1
    return crc


def with_fcs(payload):
    """Payload followed by its FCS, low byte first."""
    fcs = crc16_x25(payload) ^ 0xFFFF
    return list(payload) + [fcs & 0xFF, fcs >> 8]


def byte_bits(data):
    """Bits of each byte, least significant first."""
    return [(byte >> n) & 1 for byte in data for n in range(8)]


def stuff(bits):
    """Insert a zero after every five consecutive ones."""
    out = []
    ones = 0
    for bit in bits:
        out.append(bit)
        if bit:
            ones += 1
            if ones == 5:
                out.append(0)
                ones = 0
        else:
            ones = 0
    return out


def frame_bits(payload, training=24, ramp=8, tail=8, fcs=None):
    """Ramp, training, flag, stuffed payload and FCS, flag, tail; fcs overrides the two FCS bytes."""
    body = with_fcs(payload)
    if fcs is not None:
        body = list(payload) + list(fcs)
    flag = byte_bits([FLAG])
    bits = [1] * ramp
    bits += [n & 1 for n in range(training)]
    bits += flag + stuff(byte_bits(body)) + flag
    bits += [1] * tail
    return bits


def nrzi(bits, level=0):
    """NRZI as AIS uses it: a zero toggles the level, a one keeps it."""
    out = []
    for bit in bits:
        if bit == 0:
            level ^= 1
        out.append(level)
    return out


def _phase_step():
    """Gaussian-filtered phase response over -4..4 symbols, 1/512 symbol grid, rising 0 to 1."""
    sigma = math.sqrt(math.log(2.0)) / (2.0 * math.pi * BT)
    grid = np.arange(-4 * 512, 4 * 512 + 1) / 512.0
    cdf = np.vectorize(lambda x: 0.5 * (1.0 + math.erf(x / math.sqrt(2.0))))
    pulse = cdf((grid + 0.5) / sigma) - cdf((grid - 0.5) / sigma)
    step = np.cumsum(pulse) / 512.0
    return grid, step / step[-1]


def gmsk_samples(levels, amplitude=12000, freq_offset=0.0, timing=0.0, lead=200, trail=200,
                 noise=0.0, seed=1):
    """Complex samples (I, Q) of NRZI levels, with timing offset in samples and optional noise."""
    grid, step = _phase_step()
    symbols = np.array([1.0 if level else -1.0 for level in levels])
    samples_per_symbol = SAMPLE_RATE / BAUD
    count = int(len(levels) * samples_per_symbol) + lead + trail
    rng = np.random.default_rng(seed)
    result_i = []
    result_q = []
    for n in range(count):
        t = (n - lead + timing) / samples_per_symbol
        offsets = t - np.arange(len(symbols)) - 0.5
        response = np.interp(offsets, grid, step, left=0.0, right=1.0)
        phase = 0.5 * math.pi * float(np.dot(symbols, response))
        phase += 2.0 * math.pi * freq_offset * n / SAMPLE_RATE
        inside = 0 <= n - lead < len(levels) * samples_per_symbol
        scale = amplitude if inside else 0.0
        value_i = scale * math.cos(phase)
        value_q = scale * math.sin(phase)
        if noise:
            value_i += noise * rng.standard_normal()
            value_q += noise * rng.standard_normal()
        result_i.append(max(-32768, min(32767, int(round(value_i)))))
        result_q.append(max(-32768, min(32767, int(round(value_q)))))
    return result_i, result_q


def message(payload, **options):
    """Samples of one AIS frame carrying payload (framing keywords go to frame_bits)."""
    framing = {key: options.pop(key) for key in ("training", "ramp", "tail", "fcs") if key in options}
    return gmsk_samples(nrzi(frame_bits(payload, **framing)), **options)


def position_report(mmsi=316001234, seed=7):
    """A 21-byte type 1 style payload with fixed fields and a seeded remainder."""
    rng = np.random.default_rng(seed)
    payload = [0x04, (mmsi >> 24) & 0xFF, (mmsi >> 16) & 0xFF, (mmsi >> 8) & 0xFF, mmsi & 0xFF]
    payload += [int(x) for x in rng.integers(0, 256, 16)]
    return payload
