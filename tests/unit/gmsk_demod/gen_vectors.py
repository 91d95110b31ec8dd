#!/usr/bin/env python3
"""Write stimulus and expected bits for the gmsk_demod unit testbench."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

from aisrx import ais_signal, gmsk_demod, hdlc  # noqa: E402

INJECT_CTX = 5
FRAME_CYCLES = 24
INJECT_SPACING = 19


def context_signals(cfg_seed):
    """One AIS frame per context, each with its own timing phase, offset, level and payload."""
    offsets = [0, 400, -400, 900, -900, 1200, -1200, 250, -650, 700, 0, 1000, -300, 550, -1000, 150]
    signals = []
    payloads = []
    for ctx in range(16):
        payload = ais_signal.position_report(mmsi=316000000 + ctx, seed=cfg_seed + ctx)
        samples = ais_signal.message(payload, freq_offset=offsets[ctx], timing=(ctx % 8) / 8.0,
                                     amplitude=3000 + 1500 * (ctx % 7), noise=150 * (ctx % 3),
                                     lead=150 + 9 * ctx, trail=60, seed=ctx)
        signals.append(list(zip(*samples)))
        payloads.append(payload)
    return signals, payloads


def schedule(signals, cfg):
    """Cycle lines for the bench and the samples in the order the RTL accepts them."""
    lines = []
    accepted = []
    position = [0] * 16
    inject_position = 0
    pending = None
    cycle = 0
    longest = max(len(s) for s in signals)
    while min(position[c] for c in range(16) if c != INJECT_CTX) < longest or \
            inject_position < len(signals[INJECT_CTX]) or pending is not None:
        slot = cycle % FRAME_CYCLES
        in_valid = 0
        in_ctx = 0
        in_i = in_q = 0
        if slot < 16 and position[slot] < longest:
            in_valid = 1
            in_ctx = slot
            if slot != INJECT_CTX and position[slot] < len(signals[slot]):
                in_i, in_q = signals[slot][position[slot]]
            else:
                # Samples for the injected context from the filter bank must be ignored
                in_i, in_q = (12345 * (cycle + 1)) & 0x7FFF, (-999 * cycle) & 0x7FFF
            position[slot] += 1
        inject_valid = 0
        inject_i = inject_q = 0
        if cycle % INJECT_SPACING == 3 and inject_position < len(signals[INJECT_CTX]):
            inject_valid = 1
            inject_i, inject_q = signals[INJECT_CTX][inject_position]
            inject_position += 1

        fft_take = in_valid and in_ctx != INJECT_CTX
        if fft_take:
            accepted.append((in_ctx, to_signed(in_i), to_signed(in_q)))
        elif pending is not None:
            accepted.append(pending)
            pending = None
        if inject_valid:
            assert pending is None
            pending = (INJECT_CTX, to_signed(inject_i), to_signed(inject_q))

        lines.append((1, in_valid, in_ctx, in_i, in_q, 1, INJECT_CTX, inject_valid, inject_i, inject_q, cfg))
        cycle += 1
    for _ in range(40):
        lines.append((1, 0, 0, 0, 0, 1, INJECT_CTX, 0, 0, 0, cfg))
    return lines, accepted


def to_signed(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--model-cfg', type=lambda text: int(text, 0), default=None,
                        help='give the model another setting than the RTL (checks that a mismatch fails)')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    lines = []
    expected = []
    runs = [(gmsk_demod.CFG_RESET, 11), (0x00040093, 40), (0x00000003, 70)]
    for cfg, seed in runs:
        signals, payloads = context_signals(seed)
        run_lines, accepted = schedule(signals, cfg)
        model = gmsk_demod.GmskDemod(args.model_cfg if args.model_cfg is not None else cfg)
        bits = model.run(accepted)
        expected += bits
        lines += run_lines
        # Reception off between runs clears every context
        lines += [(0, 0, 0, 0, 0, 0, 0, 0, 0, 0, cfg)] * 8
        decoded = 0
        for ctx in range(16):
            frames = hdlc.decode([b for c, b in bits if c == ctx])
            decoded += any(frame[:-2] == payloads[ctx] for frame in frames)
        print(f'cfg 0x{cfg:08x}: {len(accepted)} samples, {len(bits)} bits, '
              f'{decoded} of 16 contexts decode their message')
        if cfg == gmsk_demod.CFG_RESET and decoded != 16:
            sys.exit('FAIL: the reset setting must decode every context')

    with open(os.path.join(args.out, 'stimulus.txt'), 'w') as handle:
        for line in lines:
            handle.write('%x %x %x %x %x %x %x %x %x %x %x\n' % tuple(
                field & 0xFFFFFFFF for field in line))
    with open(os.path.join(args.out, 'expected.txt'), 'w') as handle:
        for ctx, bit in expected:
            handle.write('%x %x\n' % (ctx, bit))
    print(f'{len(lines)} cycles, {len(expected)} expected bits')


if __name__ == '__main__':
    main()
