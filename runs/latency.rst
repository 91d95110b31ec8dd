Ingress latency over resets
===========================

The ingress latency is counted in core clock edges, from the first core edge after the last
lane's flagged word is taken at its pin up to the edge that sets the aligned vector valid. It
must be at most 8, and the same after every reset to within one edge, over every run and every
reset. The testbench reads the vector's edge from FIRST_VECTOR_TIME, so the same measurement
works on the RTL and on a netlist.

The latency run (``+test=latency``) brings the block up with a skew of the full 8 words and
then applies 42 reset rounds, six of each kind: ``core_rst_n``, each ``lane_rst_nN`` alone,
``apb_rst_n``, and all six pins together. Every pulse is at its minimum from the interface
table (120 ns, 8 lane cycles, 80 ns). In about three rounds of four a capture packet streams
under back-pressure when the reset comes, and every reset falls in a random cycle of an APB
write, 10 to 400 cycles into the round. A core or lane reset gives the lanes it clears new
random phases and new skews of 0 to 8 words while they are held (in about half of the core and
all-pin rounds one lane at 0 and another at 8), and every lane drifts by 1 to 6 ps a cycle
within up to 4.4 ns of its new phase. After an APB reset the bench checks that the alignment is
kept (STATUS, ALIGN_COUNT, FIRST_VECTOR_TIME and a clean INGRESS_FAULT). After a lane reset it
checks the underrun bit of that lane and exactly one more alignment. Each ingress run
(``+test=ingress``) now includes seven such rounds as well, and every run that measures an
alignment prints its histogram beside the FIGURE lines.

RTL
---

``make bench BUILD=build/h_lat`` ran all ten runs of the bench in Verilator, in 23.8 s of run
time (the build took about 3 minutes on 4 threads).

.. list-table::
   :header-rows: 1

   * - Run
     - Alignments
     - Latency histogram (edges: count)
     - Run time
   * - ``test=workload``
     - 2
     - 5: 2
     - 6.50 s
   * - ``test=ingress`` seeds 1, 2, 3
     - 35 each
     - 5: 35 each
     - 1.48, 1.45, 1.46 s
   * - ``test=latency`` seeds 4, 5
     - 37 each
     - 5: 37 each
     - 2.66, 2.58 s
   * - ``test=correction``, ``test=inject``
     - 1 each
     - 5: 1 each
     - 1.25, 2.86 s
   * - ``test=resets``
     - 14
     - 5: 14
     - 2.46 s
   * - ``test=errors``
     - 2
     - 5: 2
     - 1.10 s

All 199 alignments took 5 edges, so the bench gives ``ingress_latency_max_cycles`` 5 and a spread
of 0. Seeds 1 to 12 of the latency run, outside the bench list, gave 5 in all 37 alignments of
each seed, and so did seed 4 in the four-state simulator. No RTL run showed 6 edges. The RTL
write pointer changes at the lane edge itself, and a drift of at most 6 ps a cycle seldom
crosses a core edge within the two words after a flag.

Each new check was seen to fail on a copy of the RTL changed outside the tree, and every run
passed on the unchanged copy:

============================================================== ===========================================
Change                                                         Seen in the latency run, seed 4
============================================================== ===========================================
alignment waits 4 more cycles                                  ``ingress latency 9 cycles exceeds 8``
alignment waits 2 more cycles after any flush (lane resets)    ``ingress latency spread 5..7 exceeds one cycle``
underrun reported on the next lane                             ``INGRESS_FAULT`` mismatch in every lane round
counter clear while the APB side is in reset                   ``ALIGN_COUNT`` mismatch in every APB round
============================================================== ===========================================

Routed netlist
--------------

The netlist runs used the flow's ``6_final.v`` and ``6_final.def`` of two layouts: the one before
the clock-root change (``core_clk`` insertion 5.195 ns at ss) and the rebuilt one (4.379 ns).
They use the SRAM model of ``tb/models`` and the PDK's cell models, with ``scan_en`` low.
``test_mode`` is high only during the power-up reset, as in every bench run. Each make target
ran its two default seeds of the latency run with 42 rounds, with ``BUILD=build/h_lat`` (and
``build/h_lat/new`` for the rebuilt layout). For the SDF runs ``BENCH_SPEF_DIR`` pointed at SPEF
that ``scripts/extract_rc.tcl`` had extracted from the same layout.

==================================================== ============ ============ ===================
Run, layout before the clock-root change              Seed 4       Seed 5       Time a run
==================================================== ============ ============ ===================
unit delay, four-state (``make bench-netlist``)       5: 35, 6: 2  5: 29, 6: 8  6 s
zero delay, Verilator (``bench-netlist-verilator``)   5: 37        5: 37        100 s, build 23 min
routed delays at ss (``bench-netlist-sdf``)           4: 9, 5: 28  4: 9, 5: 28  185 s
routed delays at ff                                   4: 3, 5: 34  4: 5, 5: 32  157 s
==================================================== ============ ============ ===================

==================================================== ============ ============ ===================
Run, rebuilt layout                                   Seed 4       Seed 5       Time a run
==================================================== ============ ============ ===================
unit delay, four-state                                5: 35, 6: 2  5: 29, 6: 8  6 s
zero delay, Verilator                                 5: 37        5: 37        97 s, build 16 min
routed delays at ss                                   4: 6, 5: 31  4: 8, 5: 29  150 s
routed delays at ff                                   4: 2, 5: 35  4: 4, 5: 33  139 s
==================================================== ============ ============ ===================

Each netlist run stays within a spread of one edge, 5 to 6 in unit delay and 4 to 5 with routed
delays, and every run passes but the Verilator ones (see below). In unit delay the write pointer
leaves its register 1 ns after the lane clock edge, so a lane edge in the last nanosecond before
a core edge waits one edge more. With routed delays the lane clock reaches the FIFO about 2.5 ns
(ss) earlier than the core clock reaches the synchronizer, so a lane edge in the first part of a
core cycle is seen one edge early when counted from the pins, and reads as 4.

The first runs with delays failed. At ss on the earlier layout, seed 1 with seven rounds gave
4: 2, 5: 1 and 6: 4, ``ingress latency spread 4..6 exceeds one cycle``. The cause was the bench,
not the design. The core reset synchronizer samples ``core_rst_n`` at the core edge plus the
clock insertion (5.2 ns at ss), so a release early in a cycle was taken by the edge before the
one the bench called edge 0, and every latency after that reset read one edge high. The bench
now takes ``+core_release_lead_ps``, which moves each core reset release to that lead before a
core edge at the pin, and the SDF target gives it 1 ns. The same seed then passed at ss (4: 2,
5: 11) and at ff (4: 1, 5: 12) with 14 rounds. The RTL and unit-delay runs keep the random
release point.

Simulators and SDF
------------------

``scripts/write_sdf.tcl`` writes one SDF a corner from the routed DEF, the corner's Liberty and
the extracted SPEF, with propagated clocks, in under a minute each. Only the four-state
simulator could annotate it (``tools/netlist_bench.mk``). It matched all 112,647 cells and applied
every IOPATH and timing check. Of 310,759 INTERCONNECT entries, 197 were not applied, all of them
into antenna diode pins, which carry no logic. The SRAM model has no specify block and takes its
delays at its ports.

Icarus Verilog 13 could not. It does not elaborate the testbench (``sorry: Subroutine ports with
unpacked dimensions are not yet supported.``). With a small top around the netlist alone,
``$sdf_annotate`` gave ``SDF ERROR: ...: Submodule u_bsel in port path not found!`` for the
escaped names of the flat netlist, ``Could not find intermodpath!`` for INTERCONNECT and ``Chosen
value not defined.`` for the triples without a typical value, and it had not finished
annotating after 30 minutes, when it was stopped. Verilator cannot annotate at all
(``%Warning-SPECIFYIGN: Ignoring unsupported: $sdf_annotate``).

Timing checks only report in these runs, with notifiers at rest, so a synchronizer first stage
that misses its setup takes the old or the new value and never an unknown. After the first
microsecond the checks found:

=============== ============================================ ==========================================
Layout, corner  Synchronizer first stages (seed 4, seed 5)   Elsewhere (seed 4, seed 5)
=============== ============================================ ==========================================
before, ss      6,639, 6,886                                 12, 12: setup at
                                                             ``u_ilv_corr.look_slope[0][14]``
before, ff      1,251, 1,277                                 none
rebuilt, ss     6,383, 5,891                                 11, 8: setup at ``u_ilv_corr.look_slope``,
                                                             ``u_cap_tap`` and ``u_msg_buf.sram_wdata``
rebuilt, ff     1,246, 1,257                                 none
=============== ============================================ ==========================================

The misses away from the synchronizers all come with a core reset. On the rebuilt layout at ss,
seed 4 was run again with the reset pins printed, and each of its 11 misses fell 22.5 to 25.4 ns
after ``core_rst_n`` fell, when the domain reset has asserted and its tree clears the
flip-flops with an asynchronous reset in mid-cycle. The registers that miss have no reset of
their own, so they may take any value during a core reset anyway. On the earlier layout the 12
misses a seed match the 12 core resets of each run, and the static path into
``look_slope[0][14]`` from a clock edge had +0.708 ns of slack at ss, so those misses too come
from the clear and not from a clock edge.

Release layout
--------------

The same netlist runs on the release layout (commit 15178f5), with ``make bench-netlist`` and
``make bench-netlist-sdf CORNER=ss`` and ``CORNER=ff``, latency run, seeds 4 and 5, 42 reset
rounds each. Every run passed, and no timing check outside the synchronizer first stages fired
at ff.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed 4 (edges: count)
     - Seed 5 (edges: count)
   * - unit delay
     - 5: 35, 6: 2
     - 5: 35, 6: 2
   * - routed delays at ss
     - 4: 11, 5: 26
     - 4: 9, 5: 28
   * - routed delays at ff
     - 4: 1, 5: 36
     - 4: 4, 5: 33

Open items
----------

* Verilator's zero-delay netlist runs failed with ``stream word changed while stalled``. The
  cause, traced later from a waveform of ``test=resets`` seed 1, is a race in the simulator and
  not in the design. The kit's flip-flop primitives update with blocking assignments in the same
  pass as the bench's clocked blocks, and Verilator split the stream checker so that
  ``stream_stalled`` read ``m_axis_tvalid`` after the edge while ``stalled_data`` read
  ``m_axis_tdata`` before it. Every error followed a packet whose first word met ``tready`` low
  (3 of 3 in ``test=resets`` seed 1, 9 of 9 and 6 of 6 in the latency runs of seeds 4 and 5 on
  the release netlist). The clock gates are not in the failing path, which runs on ungated
  leaves. ``tb/models/sky130_fd_sc_hd__udp_dff.v`` now replaces the three flip-flop primitives
  with nonblocking models in the Verilator netlist build only, and those four runs (and
  ``test=ingress`` seed 1) then pass on the release netlist. The workload, correction, inject
  and errors runs were not run in that build, and no faulty netlist was run through it.
* The SDF runs release the core reset at a fixed point of the cycle, and the tt corner was not
  run.
* The SDF from the timer gives the clear arc of each reset flip-flop an empty rise and a zero
  fall, so a reset assertion clears these registers with no cell delay in the SDF runs.
