#!/usr/bin/env python3
"""Write the operation list and expected stream for the hdlc_rx and msg_buf unit testbench."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

from aisrx import ais_signal, hdlc, msg_buf  # noqa: E402


class Scenario:
    def __init__(self, wrong_crc=False):
        self.ops = []
        self.receiver = hdlc.HdlcRx()
        self.store = msg_buf.MsgBuf()
        self.level = [0] * 16
        self.ready_low = False
        self.time = 0
        self.wrong_crc = wrong_crc
        self.random = random.Random(5)

    def stamp(self):
        self.time += 1
        return (self.time // 40) % 2250, (self.time * 104729) % (1 << 22)

    def bit(self, ctx, raw, stamp=None):
        slot, phase = stamp if stamp else self.stamp()
        self.ops.append(f'B {ctx:x} {raw:x} {slot:x} {phase:x}')
        events = self.receiver.process(ctx, raw, slot, phase, self.store.busy[ctx])
        for event in events:
            if event[0] == 'start' and self.store.busy[ctx]:
                assert self.ready_low, 'a drop is only decided while tready is held low'
            self.store.event(event)
        return events

    def levels(self, ctx, bits):
        out = ais_signal.nrzi(bits, self.level[ctx])
        self.level[ctx] = out[-1]
        return out

    def frame(self, payload, fcs=None, extra=(), abort_after=None, training=8):
        """Bits of one frame: training, flag, stuffed body, flag, two idle ones."""
        body = ais_signal.with_fcs(payload) if fcs is None else list(payload) + list(fcs)
        data = ais_signal.stuff(ais_signal.byte_bits(body) + list(extra))
        if abort_after is not None:
            data = data[:abort_after] + [1] * 8
        flag = ais_signal.byte_bits([ais_signal.FLAG])
        return [n & 1 for n in range(training)] + flag + data + flag + [1, 1]

    def send(self, frames, stamps=None):
        """Interleave the frames of several contexts bit by bit, in a seeded random order."""
        streams = {ctx: self.levels(ctx, bits) for ctx, bits in frames.items()}
        position = {ctx: 0 for ctx in streams}
        while position:
            ctx = self.random.choice(sorted(position))
            stamp = stamps(ctx, position[ctx]) if stamps else None
            self.bit(ctx, streams[ctx][position[ctx]], stamp)
            position[ctx] += 1
            if position[ctx] == len(streams[ctx]):
                del position[ctx]

    def ready(self, mode):
        self.ready_low = mode == 0
        self.ops.append(f'T {mode}')

    def drain(self, gap_check=False):
        assert not self.ready_low
        if gap_check:
            self.ops.append('G')
        self.ops.append('D')
        self.store.drain()

    def check_counts(self):
        counts = self.store.counts
        msg = counts['msg']
        if self.wrong_crc:
            msg += 1
        self.ops.append(f"K {msg:x} {counts['crc_error']:x} {counts['drop']:x} {counts['abort']:x}")


def payload(length, seed):
    rng = random.Random(seed)
    return [rng.randrange(256) for _ in range(length)]


def build(wrong):
    run = Scenario(wrong_crc=wrong == 'count')
    run.ops.append('R 1')

    # Good messages of several lengths on six contexts, random tready
    run.ready(2)
    lengths = {0: 21, 1: 1, 2: 126, 5: 40, 9: 7, 15: 53}
    run.send({ctx: run.frame(payload(n, ctx)) for ctx, n in lengths.items()})
    run.drain()
    run.check_counts()

    # Errors: bad FCS, abort, over-long frame, short frame, odd bit count
    run.send({
        1: run.frame(payload(20, 11), fcs=[0x12, 0x34]),
        2: run.frame(payload(30, 12), abort_after=100),
        3: run.frame(payload(140, 13)),
        4: run.frame([]),
        6: run.frame(payload(10, 14), extra=[0, 1, 1]),
        7: run.frame(payload(12, 15)),
    })
    run.drain()
    run.check_counts()

    # A queued header keeps its own timestamp while a later frame on the context is dropped
    run.ready(0)
    run.send({3: run.frame(payload(24, 21)), 7: run.frame(payload(18, 22))},
             stamps=lambda ctx, n: (100 if ctx == 3 else 101, 5000 + n))
    run.send({3: run.frame(payload(30, 23)), 8: run.frame(payload(9, 24))},
             stamps=lambda ctx, n: (105 if ctx == 3 else 106, 9000 + n))
    run.ready(2)
    run.drain()
    run.check_counts()

    # Queued packets leave without gaps while tready is high
    run.ready(0)
    run.send({ctx: run.frame(payload(60 + 5 * ctx, 30 + ctx)) for ctx in (0, 4, 10, 11, 12)})
    run.ready(1)
    run.drain(gap_check=True)
    run.check_counts()

    # Reception stopped in the middle of a frame clears the contexts
    run.ready(2)
    partial = run.levels(8, run.frame(payload(40, 41)))
    for raw in partial[:150]:
        run.bit(8, raw)
    run.ops.append('R 0')
    run.receiver.clear()
    run.level = [0] * 16
    run.ops.append('R 1')
    run.send({8: run.frame(payload(16, 42)), 13: run.frame(payload(33, 43))})
    run.drain()
    run.check_counts()

    # Counter clear, then more traffic
    run.ops.append('C')
    run.store.clear_counters()
    run.check_counts()
    run.send({ctx: run.frame(payload(5 + 7 * ctx, 50 + ctx)) for ctx in range(16)})
    run.drain()
    run.check_counts()
    run.ops.append('E')
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--wrong', choices=['count', 'timestamp'], default=None,
                        help='expect a wrong counter or header (checks that a mismatch fails)')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    run = build(args.wrong)
    packets = run.store.packets
    if args.wrong == 'timestamp':
        packets[0][0] ^= 1
    with open(os.path.join(args.out, 'ops.txt'), 'w') as handle:
        handle.write('\n'.join(run.ops) + '\n')
    with open(os.path.join(args.out, 'stream.txt'), 'w') as handle:
        for packet in packets:
            for n, word in enumerate(packet):
                handle.write('%08x %x\n' % (word, n == len(packet) - 1))
    print(f'{len(run.ops)} operations, {len(packets)} packets, counters {run.store.counts}')


if __name__ == '__main__':
    main()
