HDLC receiver
=============

``hdlc_rx`` turns the demodulator's bits into messages for the 16 contexts. A bit reads its
context, is NRZI decoded (no change of level is a 1), and passes through flag, abort and
destuffing logic. Data bits are assembled into bytes least significant bit first, every completed
byte updates the CRC and is written to the message store as part of a 32-bit word, and the
closing flag reports the frame as done or as a CRC error. The context is written back in the same
cycle, and every output is registered, so events appear one cycle after in_valid.

Ports
-----

=================== ===== ======================================================
Port                Dir   Function
=================== ===== ======================================================
in_valid, in_ctx    in    one demodulated bit in_bit for a context
slot_number/phase   in    timestamp, latched for the context at every flag
slot_busy[15:0]     in    slot state from msg_buf, read when a frame starts
start_valid/ctx     out   a frame has completed its first byte
wr_valid ...        out   word wr_data for word wr_index of slot wr_ctx
done_valid ...      out   good frame: length in bytes (FCS included) and timestamp
crc_error_pulse     out   frame ended by a flag with a bad check
abort_pulse         out   frame ended by seven ones or by a 129th byte
=================== ===== ======================================================

Framing
-------

A run of ones is counted up to seven. After a 0, a run of exactly six ones is a flag, a run of
five is a stuffed zero that is dropped, and any other 0 is data. A 1 is data while fewer than five
ones precede it. Seven ones abort an open frame. A flag opens a frame and latches slot_number and
slot_phase for the context. The frame exists once its first byte is complete, and only then can
it produce events, so flags back to back and the bits between a good frame and the next start
flag are silent.

Each completed byte updates the reflected CRC-16 (polynomial 0x8408, preset 0xFFFF) and is
written as word byte_count / 4, with the bytes of that word received so far and zeros above them.
Unused bytes of the last word therefore read as zero. A 129th byte aborts the frame.

At a flag, an existing frame is good when its bit count is six past a byte boundary (the six
flag bits 0 11111 that were taken as data), the CRC register equals the residue 0xF0B8 and it
holds at least three bytes. A good frame gives done_valid with its length, which counts the FCS,
and the timestamp latched at its start flag. A bad one gives crc_error_pulse. After a good frame
the receiver waits for a new start flag, because every AIS frame brings its own. After a bad
frame the flag opens the next frame, since it may be a start flag that the bad frame swallowed
(this happens after an abort, when the aborted frame's closing flag opens a frame of leftover
bits).

Drops
-----

When a frame's first byte completes, the context records slot_busy for its slot. A frame that
found its slot busy writes nothing and gives no done_valid, and msg_buf counts it as a drop on
start_valid. It still reports a CRC error or an abort if it ends that way.

Reception off
-------------

Bits are taken only while rx_enable is 1. When it falls, every context returns to its reset
state (no frame open, level 0) in the next cycle, and a frame in progress is lost without an
event.

Implementation
--------------

Each context holds 64 bits of frame state (level, ones count, frame and drop flags, bit count,
seven assembled bits, three earlier bytes of the current word, byte count and CRC) behind one
clock gate, and its 34-bit timestamp behind a second gate that opens only on flags. The model is
``model/aisrx/hdlc.py``.

Verification
------------

``make -C tests/unit/hdlc_rx`` runs hdlc_rx with msg_buf on about 17,900 bit operations from the
model: good frames of 1 to 126 payload bytes on interleaved contexts, a bad FCS, an abort, an
over-long frame, a frame of two bytes, a frame with extra bits, a frame cut by rx_enable, drops,
counter clear and random tready. Every streamed word and the four counters are compared.
