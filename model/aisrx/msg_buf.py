"""Message store and stream packets at transaction level, with the capture packet."""

from collections import deque

SLOTS = 16
SLOT_WORDS = 32
CAPTURE_WORDS = 512
COUNTER_MAX = 0xFFFF


def message_packet(ctx, length, slot, phase, words):
    """Stream words of one message: header, phase, then ceil(length / 4) payload words."""
    header = (1 << 28) | (ctx << 24) | (length << 16) | slot
    return [header, phase] + list(words[:(length + 3) // 4])


def capture_packet(tap, number, words):
    assert len(words) == CAPTURE_WORDS
    return [(2 << 28) | (tap << 20), number & 0xFFFFFFFF] + list(words)


def pack_bytes(data):
    """Bytes into words, first byte in bits 7:0, unused bytes zero."""
    words = []
    for n in range(0, len(data), 4):
        chunk = data[n:n + 4]
        words.append(sum(byte << (8 * k) for k, byte in enumerate(chunk)))
    return words


class MsgBuf:
    """Takes the receiver's events in order; drain() stands for the stream sending every queued packet."""

    def __init__(self):
        self.memory = [[0] * SLOT_WORDS for _ in range(SLOTS)]
        self.busy = [False] * SLOTS
        self.queue = deque()
        self.packets = []
        self.counts = {'msg': 0, 'crc_error': 0, 'drop': 0, 'abort': 0}

    def count(self, name):
        self.counts[name] = min(self.counts[name] + 1, COUNTER_MAX)

    def clear_counters(self):
        for name in self.counts:
            self.counts[name] = 0

    def event(self, item):
        kind, ctx = item[0], item[1]
        if kind == 'start':
            if self.busy[ctx]:
                self.count('drop')
        elif kind == 'write':
            assert not self.busy[ctx]
            self.memory[ctx][item[2]] = item[3]
        elif kind == 'done':
            length, slot, phase = item[2:]
            self.busy[ctx] = True
            self.queue.append(ctx)
            self.packets.append(message_packet(ctx, length, slot, phase, self.memory[ctx]))
            self.count('msg')
        elif kind == 'crc_error':
            self.count('crc_error')
        elif kind == 'abort':
            self.count('abort')

    def drain(self):
        while self.queue:
            self.busy[self.queue.popleft()] = False


def first_kept(tap, phase, start):
    """Sample number of the first item a capture keeps, given the tap's count when it starts."""
    number = start
    if tap in (0, 1):
        while number % 2 != phase % 2:
            number += 1
    elif tap == 2:
        while number % 4 != phase:
            number += 1
    return number


def _sext16(value):
    value &= 0xFFF
    return (value | 0xF000) if value & 0x800 else value


def capture_words(tap, first, item):
    """The 512 words of a capture from item first on; item(n) gives lanes (taps 0, 1), (I, Q) lists
    (tap 2) or one (I, Q) pair (taps 3 to 6, tap 6 numbered by channel across frames)."""
    words = []
    number = first
    while len(words) < CAPTURE_WORDS:
        value = item(number)
        if tap == 0:
            lanes = [_sext16(v) for v in value]
            words += [lanes[0] | lanes[1] << 16, lanes[2] | lanes[3] << 16]
            number += 2
        elif tap == 1:
            lanes = [v & 0xFFFF for v in value]
            words += [lanes[0] | lanes[1] << 16, lanes[2] | lanes[3] << 16]
            number += 2
        elif tap == 2:
            words += [(i & 0xFFFF) | (q & 0xFFFF) << 16 for i, q in zip(*value)]
            number += 4
        else:
            i, q = value
            words.append((i & 0xFFFF) | (q & 0xFFFF) << 16)
            number += 1
    return words[:CAPTURE_WORDS]
