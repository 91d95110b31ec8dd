Message store and stream
========================

``msg_buf`` keeps decoded messages in the 512-word SRAM ``u_msgbuf`` and sends them on the
AXI4-Stream through ``axis_tx``. Context c owns slot c (words 32c to 32c+31). When a good message
completes, its slot is marked busy, its length, AIS slot number and slot phase are loaded into
the slot's own header registers, and the slot number joins a 16-entry queue. The reader takes
queued slots in order, sends each as a packet and frees the slot when the packet's last word has
been transferred. The header words come from the slot registers, so a later start flag on the
same context cannot change a queued packet.

Packets
-------

A message packet is the header {4'h1, context, length, 4'h0, slot number}, the word {10'h0,
slot phase}, then (length + 3) / 4 payload words. A capture packet is {4'h2, 4'h0, tap, 20'h0},
the sample number of the first captured item (from cap_tap) and the 512 captured words.

Example: context 3 completes a 26-byte message whose start flag came in AIS slot 100. The packet
is 0x131A0064, the phase word and seven payload words, the last holding bytes 24 and 25 and two
zero bytes. If context 3 starts another frame in slot 105 before the packet has left, that frame
is dropped and counted, and the queued header still reads slot 100 and length 26.

SRAM port
---------

The SRAM inputs are registered beside the macro. Assembly writes and capture writes take the
port first, and a packet word is read only in a cycle without a write. Read data reaches the
reader three cycles after the read was issued (input register, macro, output register of the
wrapper), and a tag carried through those three stages says whether a word is a header word or
SRAM data. No address is read and written in one cycle, because a slot is written only while it
is free and read only while it is busy.

=================== ============================================================
Request             Outcome
=================== ============================================================
assembly write      written unless cap_active is 1 (then ignored)
capture write       written while the capture is filling (cap_active, fewer than 512 words)
packet read         issued in a cycle with no write and room in the stream queue
done_valid          queued unless cap_active is 1 (then ignored)
start_valid         counted as a drop if the slot was busy in the cycle before
=================== ============================================================

Stream
------

``axis_tx`` holds a five-word queue in front of registered tdata, tvalid and tlast, so tready
reaches no output through logic and a stalled word stays unchanged. The reader issues a word only
while the queue entries plus the words in flight number fewer than five. A word spends four
cycles in that count, so the reader keeps pace with a tready that stays high, and a packet leaves
without gaps. The exceptions are an assembly write during the packet, which takes the port for
one cycle and may leave one gap, and one idle cycle between packets. With the stream idle, the
header of a new message is presented six cycles after its done_valid.

Capture
-------

cap_start is taken only when the capture conditions hold in its own cycle: rx_enable 0, no
capture active, every slot free and the stream idle (reader, in-flight words, queue, output
register, pending capture and slot queue all empty). cap_active then rises, the next 512 cap_valid words are written to addresses 0
to 511, the capture packet is sent, and cap_active falls when its last word is transferred.
While cap_active is 1 the store ignores assembly writes and done_valid, so a capture never
overwrites a message and message traffic cannot touch a stalled capture packet.

The register file sits across the die, so cap_ready (the capture conditions) and stream_idle
(the idle part of them) are registered and show the conditions of the cycle before. The store
still decides on the conditions of the cap_start cycle, so a done_valid in the cycle before
cap_start blocks the capture even though cap_ready reads 1 during cap_start. The register file
checks a CAPTURE_START write in its ACCESS cycle against cap_ready, which then shows the
conditions two cycles before cap_start. The conditions cannot fall in those two cycles. The
receiver raises done_valid only in the cycle after one with rx_enable at 1, rx_enable only
changes at the end of the ACCESS cycle of a CTRL write, and two ACCESS cycles are always many
core cycles apart. A CAPTURE_START that
the register file accepts is therefore always taken.

Counters
--------

=================== ============================================================
Counter             Counts
=================== ============================================================
msg_count           messages queued for the stream
crc_error_count     crc_error_pulse
drop_count          frames whose slot was busy when they started
abort_count         abort_pulse
=================== ============================================================

All four are 16 bits, stop at 0xFFFF and are cleared by counter_clear, which wins over an event
in the same cycle.

Verification
------------

The hdlc_rx unit test covers messages, errors, drops, the slot 100 and 105 case above, random
tready and the gap check with tready high. ``make -C tests/unit/cap_tap`` covers captures at
every tap, a message stalled after word 5 (cap_ready stays 0 and a cap_start pulse is ignored),
message writes and a done_valid pushed while a capture packet is stalled (the packet and
msg_count are unchanged), and a done_valid in the cycle before cap_start (the capture is
refused and the message is sent). Counter saturation is not simulated.
