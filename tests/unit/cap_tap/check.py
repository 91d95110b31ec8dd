#!/usr/bin/env python3
"""Check the capture and message packets that the cap_tap unit testbench wrote."""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

from aisrx import msg_buf  # noqa: E402

CHANNEL_FRAME = 256


# Test data of each tap as the testbench drives it, by sample number
def item(tap, n):
    if tap == 0:
        return [((4 * n + k) * 37) & 0xFFF for k in range(4)]
    if tap == 1:
        return [((4 * n + k) * 1237) & 0xFFFF for k in range(4)]
    if tap == 2:
        i = [((4 * n + k) * 311) & 0xFFFF for k in range(4)]
        return i, [~v & 0xFFFF for v in i]
    if tap == 3:
        return n * 7, n * 13
    if tap == 4:
        return n * 5 + 1, n * 3
    if tap == 5:
        return n * 9, n * 11 + 2
    frame, channel = divmod(n, CHANNEL_FRAME)
    return frame * 256 + channel, channel * 3


def main():
    directory = sys.argv[1]
    wrong = len(sys.argv) > 2 and sys.argv[2] == 'wrong'
    errors = 0
    packets = 0
    with open(os.path.join(directory, 'packets.txt')) as handle:
        lines = [line.split() for line in handle if line.strip()]
    position = 0
    while position < len(lines):
        head = lines[position]
        position += 1
        if head[0] == 'M':
            count = int(head[1])
            words = [int(w, 16) for w, in lines[position:position + count]]
            position += count
            expected = msg_buf.message_packet(3, 21, 100, 5000, msg_buf.pack_bytes(list(range(1, 22))))
            if words != expected:
                print('FAIL message packet', [hex(w) for w in words])
                errors += 1
            packets += 1
            continue
        tap, phase, start = int(head[1]), int(head[2]), int(head[3])
        words = [int(w, 16) for w, in lines[position:position + 514]]
        position += 514
        first = msg_buf.first_kept(tap, phase, start)
        if wrong:
            first += 1
        number = first * CHANNEL_FRAME if tap == 6 else first
        data = msg_buf.capture_words(tap, number, lambda n, tap=tap: item(tap, n))
        expected = msg_buf.capture_packet(tap, first, data)
        bad = [k for k in range(514) if words[k] != expected[k]]
        if bad:
            k = bad[0]
            print(f'FAIL capture tap {tap} phase {phase}: {len(bad)} words differ, '
                  f'word {k} {words[k]:08x} expected {expected[k]:08x}')
            errors += 1
        packets += 1
    print(f'cap_tap/msg_buf: {packets} packets checked, {errors} failing')
    print('PASS' if errors == 0 and packets else 'FAIL')
    sys.exit(0 if errors == 0 and packets else 1)


if __name__ == '__main__':
    main()
