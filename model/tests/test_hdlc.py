"""Tests of the HDLC receiver model."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))

from aisrx import ais_signal, hdlc  # noqa: E402

FLAG = ais_signal.byte_bits([ais_signal.FLAG])


def events_of(bits, busy=False):
    receiver = hdlc.HdlcRx()
    events = []
    for n, raw in enumerate(ais_signal.nrzi(bits)):
        events += receiver.process(2, raw, slot=n // 100, phase=n, busy=busy)
    return [event for event in events if event[0] != 'write'], receiver


def frame(body, extra=()):
    return [0, 1] * 4 + FLAG + ais_signal.stuff(ais_signal.byte_bits(body) + list(extra)) + FLAG + [1, 1]


def test_good_frame():
    payload = [0x7E, 0xFF, 0x00, 0x1F]
    events, _ = events_of(frame(ais_signal.with_fcs(payload)))
    assert events[0] == ('start', 2)
    assert events[1][:3] == ('done', 2, 6)
    assert events[1][4] == 15


def test_words():
    payload = list(range(1, 8))
    receiver = hdlc.HdlcRx()
    writes = []
    for raw in ais_signal.nrzi(frame(ais_signal.with_fcs(payload))):
        writes += [e for e in receiver.process(0, raw) if e[0] == 'write']
    assert writes[3] == ('write', 0, 0, 0x04030201)
    assert writes[4] == ('write', 0, 1, 0x05)


def test_errors():
    assert events_of(frame([1, 2, 3, 4, 5]))[0][-1] == ('crc_error', 2)
    assert events_of(frame(ais_signal.with_fcs([])))[0][-1] == ('crc_error', 2)
    assert events_of(frame(ais_signal.with_fcs([9, 9]), extra=[1]))[0][-1] == ('crc_error', 2)
    aborted = [0, 1] * 4 + FLAG + ais_signal.byte_bits([0x55, 0x11]) + [1] * 7
    assert events_of(aborted)[0][-1] == ('abort', 2)
    long_frame = frame(ais_signal.with_fcs(list(range(127))))
    assert ('abort', 2) in events_of(long_frame)[0]
    exact = frame(ais_signal.with_fcs(list(range(126))))
    assert events_of(exact)[0][-1][:3] == ('done', 2, 128)


def test_drop():
    events, _ = events_of(frame(ais_signal.with_fcs([1, 2, 3])), busy=True)
    assert events == [('start', 2)]


if __name__ == '__main__':
    test_good_frame()
    test_words()
    test_errors()
    test_drop()
    print('PASS')
