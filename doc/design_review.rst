Design review
=============

The plan was reviewed before design work by readers who took only the requirements and the plan
and worked concrete cases through it. A second reading of the plan added the cases S1 to S4.
Each row gives the failing case, its severity, the fix now in the design (or the reason for none)
and the test or run that covers it. Row L1 is a finding of the layout runs, not of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - With 2x oversampling and a hop of 128, branches numbered from the newest sample make a
       tone at the centre of an odd bin come out +A, -A, +A on successive frames, so odd channels
       look 25 kHz off and GMSK decisions invert.
     - Branch k of an odd frame is written to FFT address (k + 128) mod 256. The model does the same.
     - Bench: tone in an odd and an even channel over consecutive frames, constant output.
   * - R2
     - serious
     - Popping on first sight of the last lane's flag leaves that lane one word. A drift of
       0.4 ns late stalls its synchronized pointer, the FIFO reads empty, the deskew realigns and
       about 260 cycles of vectors are lost.
     - Pop once the latest lane holds two words. Latency is 5 to 6 cycles against the limit of 8,
       and the spare word absorbs one word of drift either way.
     - Bench ingress runs: drift both ways after alignment, no fault bit, no missing vector.
   * - R3
     - serious
     - With 8 words of skew each word of the early lane is held 16 to 17 cycles, so a 16-word
       FIFO fills at every realignment.
     - 32-word FIFOs with 6-bit Gray pointers.
     - Bench ingress run at 8 words of skew and worst phases, no overflow.
   * - R4
     - serious
     - An APB reset alone drops the request toggle, and the core performs an access nobody issued.
     - Four-phase handshake, idle on both sides after reset. Each side's handshake registers also
       take the other side's reset through a synchronizer. An access cut off by a reset may or
       may not take effect.
     - Bench: APB reset at every cycle of a transfer, no register changes that no access made.
   * - R5
     - serious
     - A reset that ends between lane 0's and lane 3's flagged words leaves lane 3 holding a
       flagged head while lane 0's next flag is 253 words away, and lane 3's FIFO fills.
     - A flagged head is held at most 16 cycles, then discarded without a fault (see S1 for what
       follows the discard).
     - Bench: reset release swept over the skew window, each lane reset alone.
   * - R6
     - serious
     - History and coefficient reads on port 1, whose data pins face north, leave a 70 fF net on
       dout1 at the die edge against a 27.6 fF limit.
     - Every macro uses port 0 only, port 1 tied inactive. The FFT is a two-pass engine with a
       16-point kernel, at most 1,536 accesses per frame on one port.
     - Floorplan check in CI (port-0 face borders a channel), sign-off electrical check.
   * - R7
     - serious
     - Rows of four macros with 40 um gaps overran a 3,050 um die and left no east margin for the
       stream and APB pins.
     - 40 um east margin, die 3,060 x 2,040 um, rows end at x = 3,020 um.
     - Floorplan check in CI, sign-off macro and placement checks.
   * - R8
     - serious
     - The first floorplan gave 48% utilization at 1.0 mm2 of cells (44% after R6 and R7).
     - Facing pairs of macro rows at the north and south edges around three channels, and
       utilization counted over the placement rows. 54% at 1.0 mm2.
     - Utilization check in CI on the placed design, first congestion map.
   * - R9
     - serious
     - The ingress goals read one run's figure, so a run whose worst reset gives 9 cycles could pass.
     - Goals on the maximum over all runs and on the spread of maximum and minimum. Each ingress
       run also fails itself on either bound.
     - Sign-off goals, netlist simulations.
   * - R10
     - minor
     - Mixed samples are four words a cycle against one write per cycle into the message store.
     - Front-end taps are captured decimated, all lanes of a kept vector, with a start phase.
     - Bench capture runs at each tap.
   * - R11
     - minor
     - A capture started while messages wait overwrites their slots.
     - Capture starts only while reception is stopped and the slot queue is empty (tightened by S3).
     - Bench: capture request during traffic.
   * - R12
     - minor
     - FFT accesses and filter-bank writes meet on the buffer's one port.
     - A short queue on the filter-bank output and a fixed port schedule.
     - Workload run (one frame every 2,048 cycles) and an assertion that the queue never overflows.
   * - R13
     - none
     - Core insertion plus clock-to-output seemed to miss the 4.9 ns stream output delay.
     - No change. Port budgets count from the mean clock arrival, so insertion cancels.
     - First clock-tree run, stream port paths at ss.
   * - R14
     - none
     - The specification's cell ceiling of 180,000 would allow 270,000 synthesized cells.
     - No change. The ceiling is twice the planned size, and BAND_TAPS sets the size at the first
       synthesis.
     - First synthesis report.
   * - S1
     - serious
     - A timed-out flagged head leaves its FIFO 16 words ahead of the others. That backlog never
       drains at one write and one read per cycle, so every later alignment misses 8 cycles.
     - After a timeout or a fault, the deskew empties all four FIFOs by a synchronized clear of
       both pointers before it searches again. The next flags are more than 200 words away.
     - Ingress unit test and bench ingress run: lane 3 eight words late, reset released between
       the flags, next alignment within 8 cycles. The bench's ingress and latency runs on the
       final routed netlist, in unit delay and with the routed delays at ss and ff
       (``runs/latency.rst``).
   * - S2
     - serious
     - An asynchronous reset assertion that clears registers of another running domain (the APB
       handshake, the deskew's pop logic) or the SRAM controls can land inside a clock edge's
       setup window and write a wrong register or a mixed value.
     - Reset synchronizers assert and release on the clock, and every reset that crosses a domain
       passes a further synchronizer. The held APB address and data have no reset. Minimum reset
       lengths grow to match.
     - Bench: APB and core resets at every cycle of a transfer. Recovery and removal in sign-off
       timing. The bench's latency runs on the final routed netlist, 42 resets of every kind a
       run, in unit delay and with the routed delays at ss and ff (``runs/latency.rst``).
   * - S3
     - serious
     - With the last message leaving under back-pressure, a capture start passes the plan's
       conditions and overwrites the slot in flight. A reception restart during a stalled capture
       packet overwrites the snapshot.
     - A capture starts only when every slot is free, the queue is empty and the stream master is
       idle. RX_EN cannot be set while a capture packet is pending (PSLVERR).
     - Bench error run: tready held low after word 5, capture request, then RX_EN during a stalled capture.
   * - S4
     - serious
     - A queued message takes its timestamp and length from the live context, so a second start
       flag on the same channel while tready is low changes the queued header.
     - Each slot keeps its own length, slot number and phase registers, loaded at completion and
       held until the slot is freed.
     - Message store unit test and bench run with a second start flag under back-pressure.
   * - L1
     - serious
     - The routed ``core_clk`` tree departs from the tree step's estimate. In release 1.1 a tree
       net that crossed an SRAM row was estimated through the nearest column gap and routed
       through one 720 um farther away, which added 0.29 ns to 1,049 sinks. The tree read 4.713
       to 5.464 ns at ss against the limits of 4.5 ns insertion and 0.6 ns skew.
     - A distribution built by construction to 36 taps, whose hops cross the rows at column gaps
       that the script chooses and that the router is held to (met3 and met4, span plus a tenth).
       Gate copies of up to 20 registers within one tap area, so no tree net below a tap crosses
       a row. The tree builder balances the levels below all taps from the clock pin.
     - Clock report of every mode and corner in ``make checks`` on the release 1.2 layout
       (run r12b, ``runs/clock-tree-third.rst``); the net-by-net comparison in
       ``runs/clock-tree-estimate.rst``.

Capture cancel
--------------

The capture cancel of release 1.3 (COMMAND bit 4) had the same kind of reading. The reader took
the requirements, the change request, the changed interface specification and then the RTL
patch, worked the meeting cases through them cycle by cycle with small simulations of its own,
and found no fault in the cancel logic. It found the four faults below in the specification, the
unit documents and the tests.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - medium
     - The specification said that CAPTURE_ACTIVE at 1 after a cancel means the packet is on the
       stream and will complete. A cancel write cut off by an APB reset in its setup phase is
       never performed, STATUS then reads CAPTURE_ACTIVE 1, and on a tap that delivers nothing
       the firmware waits for ever.
     - The interface specification gives the outcome from CAPTURE_ACTIVE and STREAM_IDLE
       together. Both at 1 means the capture is still filling, so no cancel was performed and the
       cancel is written again.
     - Bench run ``test=cancel``: APB reset around the cancel write, STATUS after it, the cancel
       repeated.
   * - C2
     - low
     - The outcomes were given only by the pulse cycle, which is inside the block, so a bench
       that sees only the ports could not tell which outcome a cancel near the packet's start
       must have. Two rows also named an RX_EN write and a CAPTURE write loosely.
     - The specification gives the window at the ports (pulse cycle at least three core cycles
       after the access phase begins and before ``apb_pready``) and the rule that the stream and
       CAPTURE_ACTIVE agree inside it. The rows name a CTRL write setting RX_EN and the tap rule.
     - Bench run ``test=cancel``: cancels swept across the packet's start, each outcome checked
       against the window.
   * - C3
     - medium
     - No test could fail on a broken cancel. With cap_cancel taken from bit 3 in the register
       file and the store's cancel tied off, both unit tests still passed, and the unit
       documents left the new pulse out of their port and coverage lists.
     - Unit tests of the register file and the store count and sweep the cancel, and the unit
       documents list it.
     - ``make eco-unit`` (the unit tests on the patched copy); each new check seen failing on a
       planted fault.
   * - C4
     - low
     - The store's document gave the wrong reason for a capture packet leaving without a gap,
       and the cancel rule depends on that property with no margin. With a queue depth of 4 the
       stream has gaps and a cancel cuts packets.
     - The document states the loop that five queue entries cover exactly. The RTL keeps the
       tvalid rule, and the tests check the gap-free packet.
     - Gap check in the store's unit test and in the bench, seen failing with a depth of 4.
