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

Cancel
~~~~~~

From release 1.3 the register file also sends cap_cancel, a pulse like cap_start (COMMAND bit 4).
The store takes it as capture_cancel when cap_active is 1 and tvalid is 0 in the pulse's cycle.
While a capture is active the reader and the stream queue hold only capture words, and once the
packet's header is on the output register the packet leaves without a gap, so tvalid stays high
until the last word is taken. The gap-free stream rests on the queue depth. A word popped at
cycle c frees room at c + 1, and the word issued then passes the three tags and is pushed at
c + 4, so it can be popped at c + 5. Five entries (TX_DEPTH) cover that loop exactly, and no SRAM
write takes the port during a capture packet. With a depth of 4 the stream gets gaps and a cancel
would cut the packet. A tvalid of 0 therefore means that no word of the packet has been
offered. At the edge
that ends the pulse's cycle, capture_cancel clears cap_active, capturing, capture_request,
job_active and the valid bits of the three word tags, and flushes axis_tx: both queue pointers
and the count go to 0 and tvalid is held low. The head of the queue is then the packet's header,
never a last word, so tlast needs no flush. Words already written to the SRAM and a read
already issued are left alone, since the next capture or message writes its words before they
are read. cap_tap sees cap_active fall and drops its held words and its started flag, so the
next capture numbers its first item afresh.

A cancel with tvalid high does nothing, because a stream packet is never cut. The register
file takes every CAPTURE_CANCEL with OKAY, and the firmware reads CAPTURE_ACTIVE for the outcome
(see the interface specification, section Capture cancel).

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

The same test covers the cancel. A tap 2 capture is started at a fixed phase of the tap count, so
every run has the same timing (512th word captured in cycle 516 and the first word offered in cycle
523, counted from the cap_start cycle as 0). One cap_cancel pulse is then sent in one cycle of each
run: the cap_start cycle, cycles 1, 2, 3, 5, 64 and 300 of the fill, every cycle from 514 to 526,
and cycles 543, 923 and 1223. The sweep runs once with tready low, once high and once random. The
testbench takes the expected outcome from cap_active and tvalid in the pulse cycle and checks it at
every edge:

- With cap_active 1 and tvalid 0 the cancel must take effect. cap_active is 0 in the next
  cycle, cap_ready is 0 in that cycle and 1 in the one after, together with stream_idle, and
  tvalid stays 0 until the next cap_start. No word of the packet may reach the stream dump.
- Otherwise cap_active may fall only after a capture packet's last transfer, and the packet
  must leave whole and match the model. With tready low an offered packet stays stalled.
- The outcome at each offset must agree with the reference timing (effect for cycles 1 to 522,
  none from 523 on), and the fill and offer cycles of every run must equal the reference.

After every run a whole capture follows (taps 2, 0, 6 and 1 in turn) and is checked against the
model, so the next capture is known to start at word 0 with the sample number of its own first
item. Taps 0, 3 and 6 are also cancelled during their fill and then captured again. Eleven messages
are sent with tready low and one cancel pulse each, in one of the ten cycles after done_valid or 40
cycles later while the header is stalled. Each must stay queued and unchanged and leave whole. From
the first offered word of every capture packet to its last transfer tvalid must stay high (the gap
check). Of the 69 sweep runs, 45 cancels took effect and 24 did not.

``tests/unit/cap_tap/mutants.py`` runs the test on copies of the RTL with one fault each. Each
was caught by the check named in the table.

=========================================================== =======================
Fault                                                       Caught by
=========================================================== =======================
capture_cancel tied to 0                                    cancel outcome
capture_cancel without the ~tvalid term                     cancel outcome
capture_cancel without the cap_active term                  cancel without capture
TX_DEPTH of 4                                               gap check
axis_tx flush leaves tvalid alone                           cancelled packet
word tags kept valid through a cancel                       cancelled packet
capture_request kept through a cancel                       cancelled packet
=========================================================== =======================
