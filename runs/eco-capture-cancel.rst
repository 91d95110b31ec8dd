Capture cancel ECO
==================

Release 1.3 adds CAPTURE_CANCEL (COMMAND bit 4) to the block as a functional ECO on the routed
database of release 1.2, whose final DEF has the SHA-256 ``b09d3d58...`` (``make layout`` from
commit e04535d). The RTL, model, bench and unit test changes are patches in
``eco/capture-cancel``, and ``make eco`` applies them to ``build/eco/src``, synthesizes the
patched RTL, derives the change and makes it on the release's ``6_final.odb`` in four steps:
``flow/eco_cancel.tcl`` (the change and first places), ``flow/eco_sites.py`` (sites),
``flow/eco_hold.py`` with ``flow/eco_route.tcl`` (routing among held wiring) and
``flow/eco_finish.tcl`` (wiring replayed, fill, timing of the changed cones). The figures below
come from that flow at commit 9142999, whose final DEF has the SHA-256 ``b35874bb...``, built
both in the working build and in a clean clone by ``make signoff``.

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
``access_wdata[4]`` reaches the register file's west part, where that term lies, through a chain
of inverters and buffers from its register by the APB pins; the script follows the chain and
takes the copy in the register's own polarity with a pin nearest to ``cap_start``
(``net5411``, a pin 45 um away).
The equivalence proof of the ECO's final netlist against the patched synthesis is what shows
that the change is whole.

Cells and nets
--------------

No start cell moved or went, and no port, pin, outline or clock tree cell changed (sign-off
``frozen``). The new register is a scan flop in chain 5, between ``u_csr.cap_start`` and
``u_csr.pfb_coef_re``, on the clock, reset and scan enable of ``cap_start``. It is the one new
sink of the clock tree, which the frozen table lists as its exception.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Where (cell centres)
   * - ``nor2b_2`` decode and ``sdfrtp_1`` register ``u_csr.cap_cancel``
     - 2
     - beside ``cap_start`` in the register file's west part (935, 687 and 950, 690 um)
   * - ``buf_16`` driver of the register's output
     - 1
     - beside them (939, 654 um)
   * - ``buf_16`` receiver at the far end of that wire
     - 1
     - among the cleared registers (2248, 507 um)
   * - ``and3b_4`` cancel term
     - 1
     - among the cleared registers (2275, 513 um)
   * - ``and2b_1`` clears
     - 17
     - 0 to 41 um from first places beside their registers in the message store

The patch touches 47 nets: 22 new ones, 18 that lost a pin (the 17 old D nets and the scan
link) and 7 that only gained one (the ``core_clk`` leaf, core reset and ``scan_en`` nets of
``cap_start``, ``cap_active``, ``tvalid``, the copy of ``access_wdata[4]`` and the shared
COMMAND term). A net that lost a pin is routed anew; one that only gained a pin keeps its wires
and is joined to the new pin. The sign-off counts 47 nets rerouted (its goal, set from the patch
before the first run, is 48) and 22 cells added (goal 24).

The register's output crosses from the register file to the message store, 1.46 mm apart in
x and y. The ECO keeps it to met3 and met4 (``tools/eco_routing.tcl``), and a ``buf_16`` at each
end gives the wire a driver with enough diffusion and a load with enough gate area for the
antenna rules on that length. With every other wire held, the channel between the first two
SRAM rows, along which it runs, has no free met3 track in several stretches, so the router took
it down the channel west of the SRAM ``u_pfb.u_coef2``, along the south edge of the die (1 to
5 um inside it, on met3, below the first SRAM row) and up the channel between ``u_pfb.u_coef3``
and the message store's SRAM: 2.96 mm of wire (1.64 mm on met3, 1.32 mm on met4).

Routing among held wiring
-------------------------

The router moves the wires of nets that it was not asked to route when it clears its own
violations (the first layouts below). The ECO therefore routes in a scratch layout:

1. ``flow/eco_cancel.tcl`` makes the change on the release database and legalizes each new cell
   beside its load, then writes the database and its DEF.
2. ``flow/eco_sites.py`` moves each new cell to the cheapest free site within 60 um (cost: the
   wire to the pins that it shares nets of up to three pins with, plus half its distance from
   the first place) at which the cell's own met1 clears every other net's wires, and each signal
   pin has a point for an mcon whose met1 pad clears them, with a via1 within three met2 pitches
   along the row whose pads clear met1 and met2. A pin under another net's wire could only be
   reached by moving that wire. The clears ended 0 to 41 um from their first places.
3. ``flow/eco_hold.py hold`` writes every net that the patch did not touch as special wiring
   (rectangles and one-point via paths), so that the router cannot move it, and
   ``flow/eco_route.tcl`` routes the 47 touched nets among them: global routing, then detailed
   routing, which closed in its first call.
4. ``flow/eco_hold.py check`` reads the router's violation report. 46 violations lie among held
   nets alone (the special form: the router reads a wire and a patch of one special net under
   other rules than the same metal of ordinary wiring), and those nets keep their original
   wiring on the database. Any violation on new wiring of a touched net, or at a new cell,
   fails the run; there were none. Between a held net and wires that a touched net kept from
   the start, a violation repeats the start layout and is counted apart; there were none in
   this run.
5. ``flow/eco_hold.py wires`` writes the touched nets' wiring, and ``flow/eco_finish.tcl``
   puts the new cells on their sites in the database of step 1 and replays that wiring with
   odb's wire encoder; every other net keeps its wires as they were. Then the antenna check on
   the whole layout (clean), fill and the timing of the changed cones.

The whole ECO took 166 s, and the flow's finish and GDS 29 s more. No net outside the patch
changed: a comparison of the NETS sections of the two final DEFs finds no net whose connections
are the same and whose wiring differs, and the sign-off's ``frozen`` check agrees (47 nets
rerouted).

Timing
------

The ECO ends with the timing of the changed cones on the sign-off's extraction (maximum RC at
ss, minimum at ff): setup and hold at the D pins of the 17 cleared registers and the new one,
and slew and load on the pins of the new cells. A miss sizes up the new cells on it within their
family, and the make recipe takes that list back to the sites and routes again, once; a miss in
the second round stops the ECO. On this layout nothing missed: the worst setup of the cones is
+0.047 ns at ``u_axis_tx.count[2]`` (its clear sits 20 um from the place beside its register),
the worst hold +0.307 ns at ``tag[1][8]``.

Sign-off slack and limits on the ECO's layout (run r13b, ``runs/signoff-release-1.3.rst``),
against release 1.2 and the first release 1.3 layout (run r13):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - r13
     - r13b (this layout)
   * - setup, ``func`` at ss
     - +0.133 ns
     - +0.136 ns
     - +0.133 ns (``u_bsel``)
   * - setup, ``shift`` at ss
     - +0.718 ns
     - +0.718 ns
     - +0.718 ns
   * - hold, worst (ff)
     - +0.096 ns
     - +0.096 ns
     - +0.096 ns
   * - slew, capacitance, fanout
     - none over
     - none over
     - none over
   * - clock-pin slew at tt
     - 116 ps worst
     - within 150 ps
     - 122 ps worst (``u_timebase.slot_third[0]``)
   * - ``core_clk`` skew and insertion at ss (own clock report)
     - 0.555 ns, 4.150 ns
     - 0.555 ns, 4.149 ns
     - 0.556 ns, 4.151 ns
   * - nets rerouted, cells added
     - -
     - 378, 23
     - 47, 22

What failed on the way
----------------------

Nine layouts were made before this one, each from the same start.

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
   next cycle.
5. That layout (run r13, commit d70047d) passed every sign-off check but the ECO's goal on
   rerouted nets: the router moved 330 untouched nets, five clock nets among them, so the sign-off
   counted 378 nets rerouted against 48 (SIGNOFF OPEN, ``runs/signoff-release-1.3.rst``).
6. Held wiring again, as in 2, on the placement of 5, with the new cells legalized beside their
   loads: the router stopped before routing (DRT-0073), 23 pins of the new cells having no access
   point, since other nets' met1 covered them.
7. The same with sites chosen for free pin access (mcon and via1 at one point, nearest to the
   first place): routing closed, but the register's output, which had to cross the second SRAM
   row from the decode by the APB pins, found no free track in the channels between the SRAMs and
   ran 3.8 mm round the east and south edges, 2.08 mm of it on met4, which broke the antenna rule
   at the cancel term (side-area ratio 13,554 against 3,313). The decode and register then moved
   beside ``cap_start`` (this layout's arrangement), so that no ECO net crosses an SRAM row.
8. With that arrangement and the strict pin test, five clears ended 46 to 57 um from their
   first places and ``u_axis_tx.count[2]`` missed setup in the cones by 0.239 ns; sizing its clear
   up did not mend it, and the ECO stopped in its second round, as it should. The site search
   then weighed the wire to the cell's small nets and allowed a short met1 stub from the mcon to
   the via1: +0.047 ns.
9. That run routed with two violations between the core reset net and a held net at the new
   register, which the check first passed as kept wiring, and the layout tool's extraction
   refused the final layout (RCX-0577: a net touching the metal of another). The register's
   RESET_B pin has met1 in the cell, which lay over the held net's via. The site search now keeps
   a cell's own met1 off held wires, and the check fails any violation at a new cell
   (``runs/check-failures.rst``), which gives this layout.

