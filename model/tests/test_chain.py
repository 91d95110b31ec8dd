"""Checks of the composed chain: stage hand-over, numbering, and the receiver path."""

import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from aisrx import ais_signal, chain, fft256, msg_buf  # noqa: E402

IDENTITY_TAPS = [0] * 63 + [32767]


def tone_vectors(count, increment, amplitude):
    samples = [int(round(amplitude * math.sin(2 * math.pi * increment * n / 2 ** 32))) for n in range(4 * count)]
    return [samples[4 * n:4 * n + 4] for n in range(count)]


def test_manual_identity_passes_samples():
    vectors = tone_vectors(200, 0x0A000000, 1500)
    settings = chain.Settings(IDENTITY_TAPS, corr_manual=1)
    result = chain.run(vectors, settings)
    assert len(result.corrected) == len(vectors) - 1
    for vector, corrected in zip(vectors, result.corrected):
        assert corrected == [16 * sample for sample in vector]


def test_stage_lengths_and_numbering():
    vectors = tone_vectors(640, 0x6400000, 1000)
    settings = chain.Settings(IDENTITY_TAPS, corr_manual=1)
    result = chain.run(vectors, settings)
    assert len(result.mixed) == len(result.corrected)
    assert len(result.band) == 4 * len(result.mixed) // 16
    assert len(result.halfband1) == len(result.band) // 2
    assert len(result.halfband2) == len(result.halfband1) // 2
    assert chain.capture_item(result, 3)(7) == result.band[7]
    words = msg_buf.capture_words(1, 10, chain.capture_item(result, 1))
    assert words[0] == (result.corrected[10][0] & 0xFFFF) | (result.corrected[10][1] & 0xFFFF) << 16
    assert words[2] == (result.corrected[12][0] & 0xFFFF) | (result.corrected[12][1] & 0xFFFF) << 16


def test_band_select_with_one_tap_keeps_every_sixteenth_sample():
    vectors = tone_vectors(160, 0x3000000, 800)
    settings = chain.Settings(IDENTITY_TAPS, corr_manual=1)
    result = chain.run(vectors, settings)
    mixed = [value for vector in result.mixed for value in vector]
    for number, value in enumerate(result.band):
        newest = mixed[16 * number + 15 - 63] if 16 * number + 15 >= 63 else (0, 0)
        expected = tuple((part * 32767 + (1 << 14)) >> 15 for part in newest)
        assert value == expected


def test_channels_of_a_dc_input():
    prototype = [0] * 4096
    for branch in range(256):
        prototype[branch] = 32767
    samples = [(1000, -500)] * 384
    frames = chain.channels(samples, prototype, fft256.SHIFT_RESET)
    assert len(frames) == 3
    for frame in frames[2:]:
        assert abs(frame[0][0] - 1000) <= 2 and abs(frame[0][1] + 500) <= 2
        assert all(abs(value[0]) <= 2 and abs(value[1]) <= 2 for value in frame[1:])


def test_receive_gives_the_message_and_drops_on_a_busy_slot():
    payload = [0x12, 0x34, 0x56]
    value_i, value_q = ais_signal.message(payload, lead=24, trail=24, training=16)
    items = [(4, i, q) for i, q in zip(value_i, value_q)]
    store = chain.receive(items)
    assert len(store.packets) == 1
    packet = store.packets[0]
    assert packet[0] == (1 << 28) | (4 << 24) | (5 << 16)
    assert packet[2:] == msg_buf.pack_bytes(ais_signal.with_fcs(payload))

    stalled = chain.receive(items + items, busy={4})
    assert len(stalled.packets) == 1 and stalled.counts['drop'] == 1


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            function()
    print("test_chain: all passed")
