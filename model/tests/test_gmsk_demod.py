"""Tests of the demodulator model."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))

from aisrx import ais_signal, gmsk_demod, hdlc  # noqa: E402


def test_cordic():
    assert min(gmsk_demod.cordic_angle(1000, 0), 65536 - gmsk_demod.cordic_angle(1000, 0)) <= 8
    assert abs(gmsk_demod.cordic_angle(0, 1000) - 16384) <= 8
    assert abs(gmsk_demod.cordic_angle(-1000, 0) - 32768) <= 8
    assert abs(gmsk_demod.cordic_angle(-707, -707) - 40960) <= 8
    angle, magnitude = gmsk_demod.cordic(3000, 4000)
    assert abs(magnitude - 5000 * 1.6468) < 20


def decodes(timing, offset, cfg=gmsk_demod.CFG_RESET):
    payload = ais_signal.position_report(seed=int(timing * 10) + 3)
    samples_i, samples_q = ais_signal.message(payload, timing=timing, freq_offset=offset,
                                              noise=200, lead=250)
    demod = gmsk_demod.GmskDemod(cfg)
    bits = [bit for _, bit in demod.run([(0, i, q) for i, q in zip(samples_i, samples_q)])]
    return any(frame[:-2] == payload for frame in hdlc.decode(bits))


def test_decode():
    for timing, offset in [(0.0, 0), (0.4, 900), (0.8, -1200)]:
        assert decodes(timing, offset)


def test_clear():
    demod = gmsk_demod.GmskDemod()
    for n in range(50):
        demod.process(3, 1000, 37 * n)
    demod.clear()
    assert all(vars(c) == vars(gmsk_demod.Context()) for c in demod.contexts)


if __name__ == '__main__':
    test_cordic()
    test_decode()
    test_clear()
    print('PASS')
