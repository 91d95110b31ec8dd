"""Tests of the AIS test-signal generator."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))

from aisrx import ais_signal  # noqa: E402


def test_crc():
    # CRC-16/X-25 check value of "123456789" is 0x906E after the complement
    assert ais_signal.crc16_x25(b'123456789') ^ 0xFFFF == 0x906E
    framed = ais_signal.with_fcs([0x04, 0x12, 0x34])
    assert ais_signal.crc16_x25(framed) == ais_signal.CRC_RESIDUE


def test_stuffing_and_nrzi():
    assert ais_signal.stuff([1] * 5) == [1, 1, 1, 1, 1, 0]
    assert ais_signal.stuff([1] * 6) == [1, 1, 1, 1, 1, 0, 1]
    assert ais_signal.nrzi([0, 1, 1, 0], level=0) == [1, 1, 1, 0]


def test_samples():
    payload = ais_signal.position_report()
    samples_i, samples_q = ais_signal.message(payload, amplitude=10000, lead=10, trail=10)
    assert len(samples_i) == len(samples_q)
    inside = [i * i + q * q for i, q in zip(samples_i[20:-20], samples_q[20:-20])]
    assert min(inside) > 9900 ** 2 and max(inside) < 10100 ** 2
    assert all(-32768 <= value <= 32767 for value in samples_i + samples_q)


if __name__ == '__main__':
    test_crc()
    test_stuffing_and_nrzi()
    test_samples()
    print('PASS')
