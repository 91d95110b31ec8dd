Capture cancel ECO
==================

Release 1.3 adds CAPTURE_CANCEL (COMMAND bit 4) to the block as a functional ECO on the routed
database of release 1.2, whose final DEF has the SHA-256 ``b09d3d58...`` (``make layout`` from
commit e04535d). The RTL, model, bench and unit test changes are patches in
``eco/capture-cancel``, and ``make eco`` applies them to ``build/eco/src``, synthesizes the
patched RTL, derives the change and runs ``flow/eco_cancel.tcl`` on the release's
``6_final.odb``. The figures below come from that flow at the commit that adds this record.

How the change was derived
--------------------------

The release RTL and the patched RTL were synthesized with the same script (35 s each). Their
netlists differ in sizing and structure all over the die, so cones cannot be compared gate for
gate. Registers pair by name, though. ``scripts/eco_changes.py`` finds 19,379 registers in the
release netlist and 19,380 in the patched one, one of them new (``u_csr.cap_cancel``), and
follows the new register's output through 18 gates to the D pins of 17 registers, which are the
ones whose next state changes:

.. code-block:: text

   u_msg_buf: cap_active capturing capture_request job_active tag[0..2] valid bits
   u_msg_buf.u_axis_tx: count[2:0] read_ptr[2:0] write_ptr[2:0] tvalid

We also ran the equivalence checker on the two syntheses (4 min 51 s). It ended without a
verdict, as expected with a register that only one side has, and named ``u_csr.cap_cancel`` as
the register without a partner and 17 compare points that rest on it, the same 17.

The patch clears each of those registers on ``capture_cancel``, so the gate change is an
``and2b`` in front of each D pin, with the inverted cancel term. The cancel term is one
``and3b`` (``cap_cancel & cap_active & ~tvalid``). The new register's next state is
``write_ok & (address == COMMAND) & access_wdata[4]``. The routed netlist already holds the
inverse of the first two factors, as the input that the D drivers of the four COMMAND pulses
share (``u_csr._0893_``), so a ``nor2b`` of that net and ``access_wdata[4]`` gives it. The
script finds that net by query and stops if the four drivers do not share exactly one input.
The equivalence proof of the ECO's final netlist against the patched synthesis is what shows
that the change is whole.

Cells and nets
--------------

No start cell moved or went, and no port, pin, outline or clock tree cell changed (sign-off
``frozen``). The new register is a scan flop in chain 8, between ``u_csr.access_wdata[4]`` and
``u_msg_buf.queue_entry[7][0]``, on the ungated ``core_clk`` leaf and the core reset net of
``u_msg_buf.queue_tail[3]``, 11.8 um away. It is the one new sink of the clock tree, which the
frozen table lists as its exception.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Where
   * - ``and2b_1`` clears
     - 17
     - beside their registers in the message store
   * - ``and3b_4`` cancel term
     - 1
     - among the cleared registers (2299, 510 um)
   * - ``nor2b_2`` decode and ``sdfrtp_1`` register ``u_csr.cap_cancel``
     - 2
     - beside ``access_wdata[4]``, by the APB pins (2211, 1021 um)
   * - ``buf_8`` repeaters
     - 3
     - at the shared COMMAND term (837, 649 um), halfway along the channel, and at the new
       register's output

The patch touches 48 nets, 23 new ones and 25 that gained or lost a pin. A net that lost a pin
(the old D nets and the scan link) is routed anew. A net that only gained one (``core_clk``
leaf, core reset, ``scan_en``, ``cap_active``, ``tvalid``, ``access_wdata[4]`` and the shared
COMMAND term) keeps its wires and is joined to the new pin. The three nets that cross the die
(the COMMAND term's two hops, 0.85 mm each, and the register's output, 0.6 mm) are held to met3
and met4 (``tools/eco_routing.tcl``). Incremental global and detailed routing took 16 s and left
no violation; finish and GDS took 30 s more. In the trial runs the global router's antenna
repair added a load gate to one long net, and in this one it needed none, so the sign-off counts
23 cells added.

The router moved the wires of other nets to make way, mostly in the channel between the
coefficient SRAM rows that the long nets cross. The sign-off counts 378 nets rerouted against
the 48 of the patch, so the ECO's own goal on that figure is missed and stands in
``signoff/pending``. Five of the moved nets are clock nets: two ``core_clk`` leaf nets, the
clock nets of two copies of the HDLC timestamp gates and the distribution hop
``core_clk_hub_5_net``. The
clock report on the ECO's layout gives the tree's figures after those moves.

Timing
------

The ECO script ends with the timing of the changed cones on the sign-off's extraction (maximum RC
at ss, minimum at ff): setup and hold at the D pins of the 17 cleared registers and the new one,
and slew and load on the pins of the new cells. A miss sizes up the new cells on it within their
family and routes only their nets again; no other cell may change. On this layout nothing
missed, so nothing was sized (worst setup of the cones +0.183 ns at ``u_axis_tx.count[2]``, worst
hold +0.266 ns at ``u_csr.cap_cancel``), and the final DEF is the same with and without this
stage. Run with a setup margin of 0.6 ns (``ECO_SETUP_MARGIN``) on a side variant, the stage
sized up the one clear on a path under the margin, routed its nets again, found the path still
under the margin and stopped the run with an error, as it should.


Sign-off slack and limits, ``--only electrical,frozen,goals,slack,clocks`` on the ECO's layout,
against the release 1.2 run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 (ECO)
   * - setup, ``func`` at ss
     - +0.133 ns
     - +0.136 ns
   * - setup, ``shift`` at ss
     - +0.718 ns
     - +0.718 ns
   * - hold, worst (ff)
     - +0.096 ns
     - +0.096 ns
   * - slew, capacitance, fanout
     - none over
     - none over
   * - clock-pin slew at tt
     - 116 ps worst
     - clocks check passes (40 of 40)

What failed on the way
----------------------

Four layouts were made before this one, each from the same start.

1. The decode sat beside ``cap_start`` in the register file's west part and one repeater drove a
   1.5 mm net to the new register beside the cancel term. Every touched net lost its wires. It
   routed clean, but the router changed the wires of 919 untouched nets (the sign-off counted
   965 nets rerouted), the clock and reset leaf nets among them. The sign-off's netlist reader
   also refused it at first, because the cancel term's cell and its output net had the same name.
2. Every net that the patch did not touch was written as a special net, its wires as rectangles
   and its vias as one-point paths, into a scratch layout, so that the router could move none of
   them, and the routed nets were to be spliced back into the DEF. The router could not close
   that layout. It left 54 violations on the free nets after six calls, and as more neighbours
   were set free, round by round or along the long net's guides, 99 to 1,752. Among held nets
   alone it reported 46 more, same-net spacing between wires and patches that it does not flag in
   ordinary wiring, so the special form reads the same metal under other rules. The attempt was
   given up.
3. Nets that only gained a pin kept their wires, and the long net was held to met3 and met4. The
   router moved 638 untouched nets. Timing then showed the decode's input ``access_wdata[4]``,
   whose register sits by the APB pins (2203, 1017 um), loaded with 1.7 mm of wire: 424.9 fF on
   its output at ss (limit 102.5 fF), 6.45 ns of slew at the decode and -3.884 ns of setup on
   ``access_wdata[4]`` to ``ack_rdata[4]``, 184 endpoints missing.
4. The decode moved beside ``access_wdata[4]`` and took the shared COMMAND term through one
   ``buf_8`` from the west: 1.20 ns of slew at the decode at ss. With a second repeater halfway,
   slew met, but with the new register still beside the cancel term the decode and both long
   wires fell in one cycle: -0.152 ns of setup from ``u_csr.access_addr[0]`` to
   ``u_csr.cap_cancel``. The register then moved beside the decode, and its output crosses in the
   next cycle, which gives this layout.
