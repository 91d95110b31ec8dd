"""Tests of the message store model."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))

from aisrx import msg_buf  # noqa: E402


def test_packets():
    words = msg_buf.pack_bytes([1, 2, 3, 4, 5])
    assert words == [0x04030201, 0x05]
    packet = msg_buf.message_packet(3, 5, 100, 0x3FFFFF, words)
    assert packet == [0x13050064, 0x3FFFFF, 0x04030201, 0x05]
    capture = msg_buf.capture_packet(6, 0x1234, [0] * 512)
    assert capture[:2] == [0x20600000, 0x1234] and len(capture) == 514


def test_store():
    store = msg_buf.MsgBuf()
    store.event(('start', 4))
    store.event(('write', 4, 0, 0xAABBCCDD))
    store.event(('done', 4, 3, 100, 7))
    store.event(('start', 4))
    store.event(('crc_error', 4))
    assert store.counts == {'msg': 1, 'crc_error': 1, 'drop': 1, 'abort': 0}
    assert store.packets == [[0x14030064, 7, 0xAABBCCDD]]
    store.drain()
    assert not any(store.busy)
    store.counts['abort'] = 0xFFFF
    store.event(('abort', 1))
    assert store.counts['abort'] == 0xFFFF


def test_capture_selection():
    assert msg_buf.first_kept(0, 1, 10) == 11
    assert msg_buf.first_kept(2, 3, 8) == 11
    assert msg_buf.first_kept(4, 3, 8) == 8
    words = msg_buf.capture_words(0, 0, lambda n: [n, 0xFFF, 2, 3])
    assert words[:4] == [0xFFFF0000, 0x00030002, 0xFFFF0002, 0x00030002]


if __name__ == '__main__':
    test_packets()
    test_store()
    test_capture_selection()
    print('PASS')
