"""HDLC receiver per context: NRZI, flags, aborts, destuffing, CRC-16 X.25, word assembly."""

CONTEXTS = 16
MAX_BYTES = 128
MIN_BYTES = 3
CRC_RESIDUE = 0xF0B8


def crc_byte(crc, byte):
    crc ^= byte
    for _ in range(8):
        crc = (crc >> 1) ^ 0x8408 if crc & 1 else crc >> 1
    return crc


class Context:
    def __init__(self):
        self.level = 0
        self.ones = 0
        self.in_frame = False
        self.dropped = False
        self.bit_count = 0
        self.byte = 0
        self.word = 0
        self.byte_count = 0
        self.crc = 0xFFFF
        self.stamp = (0, 0)


class HdlcRx:
    """process() takes one demodulated bit and returns the events it causes.

    Events: ('start', ctx), ('write', ctx, index, word), ('done', ctx, length, slot, phase),
    ('crc_error', ctx), ('abort', ctx). busy is the context's slot_busy as seen by that bit.
    """

    def __init__(self):
        self.contexts = [Context() for _ in range(CONTEXTS)]

    def clear(self):
        self.contexts = [Context() for _ in range(CONTEXTS)]

    def process(self, ctx, raw, slot=0, phase=0, busy=False):
        state = self.contexts[ctx]
        events = []
        bit = int(raw == state.level)
        state.level = raw

        if bit:
            if state.ones == 6 and state.in_frame:
                if state.byte_count:
                    events.append(('abort', ctx))
                state.in_frame = False
            data = state.ones < 5
            state.ones = min(state.ones + 1, 7)
        else:
            if state.ones == 6:
                if state.in_frame and state.byte_count:
                    good = (state.bit_count == 6 and state.crc == CRC_RESIDUE
                            and state.byte_count >= MIN_BYTES)
                    if not good:
                        events.append(('crc_error', ctx))
                    elif not state.dropped:
                        events.append(('done', ctx, state.byte_count) + state.stamp)
                    state.in_frame = not good
                else:
                    state.in_frame = True
                state.dropped = False
                state.bit_count = 0
                state.word = 0
                state.byte_count = 0
                state.crc = 0xFFFF
                state.stamp = (slot, phase)
            data = state.ones != 5 and state.ones != 6
            state.ones = 0

        if state.in_frame and data:
            state.byte = (state.byte >> 1) | (bit << 7)
            state.bit_count = (state.bit_count + 1) & 7
            if state.bit_count == 0:
                self._byte(ctx, state, busy, events)
        return events

    def _byte(self, ctx, state, busy, events):
        if state.byte_count == MAX_BYTES:
            events.append(('abort', ctx))
            state.in_frame = False
            return
        if state.byte_count == 0:
            events.append(('start', ctx))
            state.dropped = bool(busy)
        position = state.byte_count & 3
        word = state.word | (state.byte << (8 * position))
        if not state.dropped:
            events.append(('write', ctx, state.byte_count >> 2, word))
        state.word = 0 if position == 3 else word
        state.crc = crc_byte(state.crc, state.byte)
        state.byte_count += 1

    def run(self, bits):
        """bits: (ctx, bit, slot, phase, busy) in order; returns all events."""
        events = []
        for item in bits:
            events += self.process(*item)
        return events


def decode(bits):
    """Payloads (FCS included) of the good frames in one context's demodulated bit list."""
    receiver = HdlcRx()
    words = {}
    frames = []
    for bit in bits:
        for event in receiver.process(0, bit):
            if event[0] == 'write':
                words[event[2]] = event[3]
            elif event[0] == 'done':
                length = event[2]
                frames.append([(words[n >> 2] >> (8 * (n & 3))) & 0xFF for n in range(length)])
            elif event[0] == 'start':
                words = {}
    return frames
