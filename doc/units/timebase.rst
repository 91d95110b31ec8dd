Timebase
--------

The timebase keeps the core cycle count, the AIS slot number and phase, and the frame monitor
that measures how regularly the channel vectors come. All of it is in the core domain and is
cleared by the core reset.

Cycle count
~~~~~~~~~~~

``cycle_count`` is a free-running 32-bit counter that wraps. It is 0 in the first cycle after
the core domain leaves reset, so logic that samples it at the k-th ``core_clk`` edge after the
first edge that sees ``core_rst_n`` high reads k - 2 (the interface specification gives this
relation for the bench). The count wraps after 41.9 s.

Slots
~~~~~

A minute of 6,144,000,000 cycles holds 2,250 slots, 2,730,666.67 cycles each on average. Slots
are counted in groups of three: slots with number mod 3 equal to 0 or 1 last 2,730,667 cycles
and the third lasts 2,730,666, so every group takes exactly 8,192,000 cycles and the slot
boundaries never drift from true time by more than two thirds of a cycle.

``slot_phase`` (22 bits) counts from 0 to the slot length less one, then ``slot_number`` advances
(2249 wraps to 0) and the phase restarts at 0. A 2-bit register follows the slot number mod 3 to
pick the length. A ``slot_we`` pulse loads ``slot_wdata`` into the slot number, sets the phase to
0 and computes the new number mod 3 from its base-4 digits. It wins over a slot end in the same
cycle. The register file never passes a value above 2249.

Frames
~~~~~~

Every ``frame_strobe`` (the start of a channel vector) adds one to ``frame_count`` (32 bits,
saturating). A 16-bit counter of the cycles since the last strobe saturates at 0xFFFF. At each
strobe after the first one since reset or ``frame_clear``, ``frame_interval_max`` takes the larger
of its value and that counter, so it holds the longest interval in cycles between the starts of
consecutive vectors. Strobes in consecutive cycles give an interval of 1. ``frame_clear`` sets
both registers to zero and forgets the last strobe. A strobe in the same cycle as the clear is
then counted as the first strobe: ``frame_count`` reads 1 and the next interval is measured from
it.

Verification
~~~~~~~~~~~~

``model/aisrx/timebase.py`` steps the registers one cycle at a time and jumps over long idle
stretches in closed form, and ``model/tests/test_timebase.py`` checks the minute, the slot
boundaries, the jump against single steps and the frame rules. ``make -C tests/unit/timebase``
releases the reset through ``rst_sync`` and checks the cycle relation above, then runs 10.9
million cycles and compares all five outputs with the model at 515 chosen cycles: the start,
every cycle around the natural end of slot 0, a slot write in the last cycle of slot 1, the
ends of slots 2248 (long) and 2249 (short) with the wrap to 0, writes of assorted slot values,
200 random cycles and 300,000 cycles of frame strobes with intervals of 1, 2,047 to 2,049 and up
to 70,000 cycles, with clears alone and together with strobes. All records match.

``tests/unit/timebase/mutants.py`` ran the test on copies of the RTL with one fault each (short
slot length, phase kept on a write, wrong length class after a write, wrap at 2248, clear
without counting the strobe, no interval saturation, an interval taken at the first strobe,
count starting at 1). All 8 were caught. The saturation of ``frame_count`` at 2^32 - 1 is not
reached in a short run and is not tested.

Generic synthesis gives 728 cells, and the sky130hd mapping 627.
