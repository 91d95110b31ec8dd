Lane ingress and deskew (ingress)
=================================

The ingress takes the four lane streams, each on its own recovered clock, into the core clock and
lines them up on their flags. Each lane has a ``lane_fifo``: 32 registers of 13 bits (flag and
12-bit sample) written in the lane clock, with 6-bit Gray write and read pointers that cross
through ``sync_2ff`` chains. The ``deskew`` block in the core clock waits until all four FIFOs
show a flagged word at their head and then pops one word from every lane in every cycle. The
popped words leave as ``vec_data`` (lane k in bits [12k+11:12k], lane 0 the oldest sample) with
``vec_valid`` from a register.

Ports
-----

======================= ====== ===== =========================================================
Port                    Dir    Bits  Use
======================= ====== ===== =========================================================
``core_clk``            in     1     core clock
``core_rst_n``          in     1     core reset, synchronized to ``core_clk``
``lane_clk``            in     4     lane clocks
``lane_rst_n``          in     4     lane resets, each synchronized to its lane clock
``scan_en``             in     1     scan shift enable, opens every word clock gate
``lane_data``           in     48    lane k sample in bits [12k+11:12k], lane clock k
``lane_flag``           in     4     lane k flag, set on every 256th word
``cycle_count``         in     32    free-running core cycle count (CYCLE)
``fault_clear``         in     1     one-cycle strobe, clears the fault bits
``counter_clear``       in     1     one-cycle strobe, clears ``align_count`` and ``timeout_count``
``vec_valid``           out    1     an aligned vector is on ``vec_data``
``vec_data``            out    48    aligned vector
``aligned``             out    1     STATUS.ALIGNED, equal to ``vec_valid`` in every cycle
``fault_overflow``      out    4     INGRESS_FAULT[3:0], sticky
``fault_underrun``      out    4     INGRESS_FAULT[7:4], sticky
``fault_misalign``      out    1     INGRESS_FAULT[8], sticky
``first_vector_time``   out    32    FIRST_VECTOR_TIME
``align_count``         out    16    ALIGN_COUNT, saturating
``timeout_count``       out    16    TIMEOUT_COUNT, saturating
======================= ====== ===== =========================================================

Lane FIFO
---------

After every clear the lane side waits for a flagged word and writes it and every word after it,
one per lane cycle. Non-flagged words before the first flag are never written. This keeps the
search free of stale words: a search that popped unflagged words one per cycle could never catch
up with a backlog left by phase drift, and the backlog would add to the latency of the next
alignment. The write pointer advances in binary and is registered in Gray code at the same edge
as the word, so only one pointer bit changes per lane cycle.

Every word register has its own clock gate (``clk_gate``), enabled in the lane cycle that writes
that word, so a word register is clocked only when it is written and needs no enable
multiplexer. The gate's test enable is ``scan_en``, which holds every gate open while the scan
chains shift.

The core keeps the oldest word in a head register. It is loaded from ``mem[rd]`` when the
synchronized write pointer differs from the Gray read pointer, which is the only path by which
FIFO data reaches core logic. ``head_more`` tells the deskew that at least two more words wait
behind the head (the synchronized write pointer differs from both ``rd`` and ``rd + 1``).

The lane side compares its Gray write pointer with the synchronized read pointer (two top bits
inverted) to find the FIFO full. A word that finds the FIFO full is dropped and sets the lane's
overflow flag, which stays set until the next clear and reaches the core through a synchronizer.

Clears and resets
-----------------

A FIFO is cleared on each side by what that side can see:

* lane side: its own reset, the core reset, or the deskew's flush request,
* core side: the lane reset, or the flush request.

The other domain's reset arrives as a level through a ``sync_2ff`` chain, so it asserts and
releases synchronously in every domain. The source of that level is a register in the other
domain (``core_up`` or ``lane_up``, low in reset and high one edge after it), not the reset net,
because the reset net follows its pin in test mode. The lane side registers its clear once more
before it clears the write pointer, so the pointer jumps to zero two lane edges after the lane
reset asserts. By then the core has seen the lane in reset and ignores the pointer, so the jump
can never be taken for a word count. A flush is a four-phase handshake on ``flush`` and
``flush_ack``: the core raises ``flush`` and holds its read pointers and head registers at zero,
each lane clears its write pointer and then raises its acknowledge, and the search starts when
the core has dropped ``flush`` and seen every acknowledge fall.

The ingress needs each reset held for 8 cycles of its own clock with the clocks running, which the
minimum low times of the interface specification (section Resets) cover. A core reset must reach
every lane (two synchronizer edges, one ``core_up`` edge and one registered clear) and the lane
write pointers must be zero before the core's synchronizers restart, which takes up to 7 core
cycles with the phase. A lane reset must reach the core and the core's read pointer must be back at
zero before that lane's synchronizers restart, which also takes up to 7 cycles. The unit testbench
applies every reset at exactly 8 cycles at random points, including during searches and flushes.

Deskew
------

The deskew has four states:

============= ===================================================================================
State         Behaviour
============= ===================================================================================
SEARCH        Heads are held. The first vector is popped once every head has been valid for one
              full cycle and every lane has two more words behind its head. A head held for 16
              cycles without the others is a timeout: ``timeout_count`` counts it and the deskew
              moves to FLUSH_REQUEST.
ALIGNED       All four heads are popped in every cycle. A lane whose head is empty (underrun),
              a lane whose overflow flag is seen, or heads whose flags are not all equal
              (misalignment) set the sticky fault bits, no vector is popped in that cycle, and
              the deskew moves to FLUSH_REQUEST.
FLUSH_REQUEST ``flush`` is high. The state is left when every ``flush_ack`` is high.
FLUSH_RELEASE ``flush`` is low. The state is left for SEARCH when every ``flush_ack`` is low.
============= ===================================================================================

Core reset leads to SEARCH directly, because every lane clears itself while it sees the core in
reset. A lane in reset keeps the deskew in FLUSH_REQUEST, since it acknowledges only after its
reset ends. A lane reset while aligned shows as an underrun of that lane. Fault bits are set in
the cycle of the fault and cleared by ``fault_clear``; a fault in the cycle of ``fault_clear``
is kept. ``counter_clear`` has priority over a count in the same cycle.

``align_count`` counts every move from SEARCH to ALIGNED. ``first_vector_time`` takes the value
of ``cycle_count`` in the cycle in which the first vector after an alignment is on ``vec_data``,
so FIRST_VECTOR_TIME reads the CYCLE value of that cycle.

The timeout flush fixes a backlog. Take lane 3 eight words behind the other lanes and a reset
that ends after their flagged words but before lane 3's. Lane 3 then holds a flagged head that
has no partner. Discarding that head alone would leave lane 3's FIFO 16 words fuller than the
others, since one word is written and one read per cycle from then on, and every later alignment
would take 16 cycles longer. Emptying all four FIFOs instead restarts them together, and the next
flags align with the normal latency. A lane reset across its own flag leaves the other three
lanes in the same state and is handled the same way.

Latency
-------

Latency is counted in core clock edges after the lane edge that writes the last lane's flagged
word, up to and including the edge that sets ``vec_valid`` for that vector:

==== ===============================================================================
Edge Event
==== ===============================================================================
1    first synchronizer stage takes the write pointer
2    second stage, the core sees the flagged word
3    head register loads the flagged word, all four heads valid
4    first full cycle with all heads valid ends, the second word behind the head is seen
5    all four heads are popped into ``vec_data``, ``vec_valid`` rises
==== ===============================================================================

The latency is 5 edges, or 6 when the pointer change falls inside the setup window of edge 1 or
the lane phase drifts late across a core edge within the two words after the flag. It is the
same after every reset, because every FIFO starts at a flagged word. The limit is 8. The
alignment waits for two words behind each head so that one word of phase drift in either
direction after the alignment neither empties nor fills a FIFO.

A flag set is taken only when every lane writes its flagged word after its own FIFO has started.
After a core reset released at the pin, a lane starts writing about 7 lane cycles later (2 edges
in the core reset synchronizer, 1 for ``core_up``, 2 in the lane synchronizer, 1 for the
registered clear); after its own reset, about 6. A set that is partly lost ends in a timeout,
and the next set, 256 words later, aligns with the latency above.

FIFO size
---------

The earliest lane holds the most words. Counted from the lane side, whose read pointer is seen
late by the return synchronizer, the worst case while aligned is:

=========================================== =====
Item                                        Words
=========================================== =====
lane skew                                   8
lane phase                                  1
alignment latency (edges 1 to 5)            5
read pointer return (2 stages and phase)    3
drift after alignment                       1
total                                       18
=========================================== =====

During a search a lone flagged head is held 16 cycles, plus 3 cycles of synchronizer and phase
and 3 for the flush request to reach the lane, which gives at most 23 words. The 32-word FIFO
keeps 9 words of margin over that. The 16-cycle timeout allows up to 13 words between the earliest and
the latest flag, and the testbench aligns 12 words without a timeout.

Timing
------

The path from the FIFO registers through the 32-to-1 read multiplexer into the head register
crosses from the lane clock to the core clock. It is qualified by the synchronized write pointer
and falls under the crossing bound of 5.0 ns, which must cover the multiplexer. The Gray
pointer registers drive their synchronizer first stages with no logic between, and the same
bound applies to each bit. The write side decodes the address from a register, so ``lane_flag``
reaches the word clock gates through about four levels of logic, and
``lane_data`` goes straight to the word registers. There is no stage in the crossing.

The unit was synthesized alone at the slow corner (ss, 1.60 V, 100 C) and timed without
parasitics, with 0.3 ns setup uncertainty, 5% derating and lane inputs valid 4.0 ns after their
clock:

=============================================== ==================================
Path                                            Result
=============================================== ==================================
FIFO word to head register, 5.0 ns bound        2.57 ns at most, slack 2.15 ns
Gray pointer bit to first stage, 5.0 ns bound   0.80 ns at most, spread 0.03 ns
``lane_flag`` to word clock gate                slack 2.93 ns
core clock                                      slack 2.76 ns
=============================================== ==================================

These figures leave out wires and the clock trees, so the layout must be timed again.

Verification
------------

The model (``model/aisrx/ingress.py``) splits an interleaved sample stream into lane words with
flags and aligns lane streams on their first flag. The unit testbench
(``tests/unit/ingress``) drives four lane clocks of random phase at the core period, each
drifting by 6 ps per cycle and turning at the edges of a window of 0.8 of a period, so every lane
drifts both ways across core edges. Lane skews are random from 0 to 8 words. It checks every
vector bit for bit against the model's vectors, ``vec_valid`` against ``aligned`` in every cycle,
the latency of every alignment, ``first_vector_time``, ``align_count`` and the fault bits, and
prints the FIGURE lines ``ingress_latency_max_cycles`` and ``ingress_latency_min_cycles``.

========================================================= ===================================
Run (seed 1, 908 us simulated)                            Result
========================================================= ===================================
alignments, vectors                                       192, 27,796 checked
latency over all alignments                               5 to 5 edges
skew of 12 words                                          aligned, no timeout
lane 3 eight words late, reset released between the flags one timeout, next set aligned at 5
lane 1 reset across its flag while searching              one timeout, next set aligned at 5
release swept from 6 words before to 14 after a flag,     every alignment within the bound
for all domains, the core alone and each lane alone
60 resets of exactly 8 cycles at random points            no overflow or misalignment
4,000 cycles aligned with drift                           no fault
lane 2 slips one word                                     ``fault_misalign``, realigned
core clock stopped for 40 lane cycles                     ``fault_overflow`` on all lanes
========================================================= ===================================

Seeds 1 to 12 pass, each in under a second. Seeds 4 and 12 reach a latency of 6 edges, where a
lane drifts late across a core edge just after its flag; the others stay at 5. Each check was
seen to fail on a deliberately wrong design (alignment on the first sight of the last flag, no
flush after a timeout, swapped lanes, a late ``first_vector_time``, no misalignment or overflow
check, a timeout after 8 cycles). Counter saturation was not reached, and the synchronizer setup
case needs a netlist simulation with delays.
