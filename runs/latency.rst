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

Release 1.1 netlist, every run
------------------------------

The netlist runs now come from one make target, so the same runs can be repeated on any netlist.
``make bench-netlist-all`` runs the latency run (seeds 4 and 5 of the bench list, 42 reset
rounds) in unit delay and with the routed delays at ss and ff, and all ten runs of the bench list
in the zero-delay Verilator build, each with its own plusargs. It then prints one table of the 16
runs and exits non-zero when any run fails or has left no log. We ran it on the release 1.1
netlist and layout, the ``6_final.v`` (MD5 ``d002fdb3fc6bf25ad234514c0a2c93a1``) and
``6_final.def`` of the layout of commit 095e0f1. The SPEF are the hand-off's
(``aisrx_ss_100C_1v60.spef`` and ``aisrx_ff_n40C_1v95.spef`` from the sign-off's extractor),
linked as ``ss.spef`` and ``ff.spef`` into ``build/h_net/spef_rel11``:

.. code-block:: sh

   make -j2 bench-netlist-all BUILD=build/h_net BENCH_NETLIST=build/rel11/6_final.v \
       BENCH_DEF=build/rel11/6_final.def BENCH_SPEF_DIR=build/h_net/spef_rel11 \
       NETLIST_BENCH_THREADS=1

An earlier run read the SPEF that the checks had extracted from the same DEF
(``build/checks/parasitics``). Both gave byte-identical SDF files and the same histograms and
timing checks.

Every run passed. Each Verilator run starts from random register values with the run's own seed
(1 where the run has none).

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Alignments
     - Latency histogram (edges: count)
     - Run time
   * - unit delay, ``test=latency``
     - 4, 5
     - 37 each
     - 5: 35, 6: 2 in each
     - 7, 7 s
   * - routed delays at ss, ``test=latency``
     - 4
     - 37
     - 4: 10, 5: 27
     - 185 s
   * - routed delays at ss, ``test=latency``
     - 5
     - 37
     - 4: 8, 5: 29
     - 195 s
   * - routed delays at ff, ``test=latency``
     - 4
     - 37
     - 4: 1, 5: 36
     - 154 s
   * - routed delays at ff, ``test=latency``
     - 5
     - 37
     - 4: 3, 5: 34
     - 153 s
   * - zero delay, ``test=workload``
     - 1
     - 2
     - 5: 2
     - 107 s
   * - zero delay, ``test=ingress``
     - 1, 2, 3
     - 35 each
     - 5: 35 each
     - 25, 23, 24 s
   * - zero delay, ``test=latency``
     - 4, 5
     - 37 each
     - 5: 37 each
     - 44, 44 s
   * - zero delay, ``test=correction``, ``test=inject``
     - 1
     - 1 each
     - 5: 1 each
     - 18, 57 s
   * - zero delay, ``test=resets``
     - 1
     - 14
     - 5: 14
     - 38 s
   * - zero delay, ``test=errors``
     - 1
     - 2
     - 5: 2
     - 14 s

The zero-delay build gives the RTL's figures in every run: all 199 alignments took 5 edges, each
run measured as many alignments as its RTL run, and the workload run gave ``frame_cycles`` 2048.
The workload, correction, inject and errors runs had not been run on the netlist in Verilator
before. The unit-delay and routed-delay runs stay within 5 to 6 and 4 to 5 edges, for the
reasons given above, so the release 1.1 netlist gives ``ingress_latency_max_cycles`` 6 at most
and a spread of one edge in every run.

After the first microsecond the timing checks of the SDF runs found:

.. list-table::
   :header-rows: 1

   * - Corner
     - Synchronizer first stages (seed 4, seed 5)
     - Elsewhere (seed 4, seed 5)
   * - ss
     - 5,759, 6,024
     - 18, 13: setup at ``u_ilv_corr.look_slope[0]``, ``u_ilv_corr.skew_error[3][10]`` and
       ``u_msg_buf.sram_wdata[17]``
   * - ff
     - 1,028, 1,068
     - none

We ran seed 4 at ss again with ``core_rst_n`` printed, and it gave the same timing report. Each of
its 18 misses fell 21.7 to 28.8 ns after ``core_rst_n`` fell, in 9 of the 12 core resets of the
run. These registers have no reset of their own, so these are the clears of the core reset
in mid-cycle described above and not a path from a clock edge. Seed 5 was not probed.

Times
~~~~~

Each simulation ran on one thread, at most two at a time, and the Verilator build on four.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Verilator build of the netlist (made before the run)
     - 649 s
   * - SDF at ss and at ff, side by side
     - 42 s, 41 s
   * - unit-delay runs (2)
     - 14 s
   * - routed-delay runs at ss (2)
     - 380 s
   * - routed-delay runs at ff (2)
     - 307 s
   * - zero-delay runs (10)
     - 394 s
   * - ``bench-netlist-all`` with the SDF, without the Verilator build
     - 745 s

The target rebuilds the Verilator model and the SDF only when the content of their inputs
changes, so a netlist or layout given by another path is never run on a stale build. The SDF
rule fails when the timer warns about SPEF nets or pins that the DEF lacks. It did so on the
release DEF with the SPEF of a later layout (``sdf ss: 5000 warnings on the parasitics, which do
not match build/rel11/6_final.def``).

Faulty netlist
~~~~~~~~~~~~~~

``make bench-netlist-fault`` makes a copy of the netlist with two nets swapped at every pin
(``scripts/netlist_fault.py``) and runs the latency run on it, in unit delay or, with
``FAULT_SIM=verilator``, in a zero-delay build of its own. It passes only when every run ends in
``BENCH FAIL``, so a faulty copy that passes, or a run that stops without a verdict, fails the
target. The default swaps ``lane2_data[3]`` and ``lane2_data[4]`` at the block's pins, as a wrong
bit order in the lane wiring would. On the release 1.1 netlist every run caught it, in the
ingress capture that follows an APB reset round:

.. list-table::
   :header-rows: 1

   * - Simulation
     - Seed
     - Errors
     - First error
     - Time
   * - unit delay
     - 4
     - 2
     - ``apb_rst_n, round 0: vector 132 reads 0x02110210 0x0213020a, expected 0x02110210
       0x02130212 (word 132)``, then ``128 of 256 captured vectors differ``
     - 10 s
   * - unit delay
     - 5
     - 6
     - the same in rounds 1, 24 and 36
     - 9 s
   * - zero delay
     - 4
     - 2
     - ``apb_rst_n, round 0: vector 130 reads 0x02090208 0x020b0212, expected 0x02090208
       0x020b020a (word 130)``, then ``128 of 256 captured vectors differ``
     - 44 s
   * - zero delay
     - 5
     - 4
     - the same in rounds 1 and 24
     - 42 s

The zero-delay build of the faulty copy took 604 s. The latency did not move (5: 35, 6: 2 in
unit delay and 5: 37 in zero delay, in each seed), because the fault leaves the flags alone. The
same target with both names set to ``lane2_data[3]``, which leaves the netlist as it is, failed
with ``fault, seed 4: not caught``.

``bench-netlist-all`` on the faulty copy failed all 16 runs and exited non-zero. Each of the ten
zero-delay runs caught the swap in its own capture or model checks, the workload run for
instance with ``workload, tap 0: vector 1030 reads 0x03b3fdb2 0x011bfcce, expected 0x03b3fdb2
0x011bfcd6``. Its SDF runs read the SPEF of a later layout, which the SDF rule did not yet
reject, so only its unit and zero-delay runs count.

A copy of the RTL with one more synchronizer stage on every lane's write pointer passed the
four-state latency run with 6 edges in all 37 alignments (seeds 4 and 5). The bench bounds the
latency at 8 edges and its spread at one, so it does not catch a change of one edge.

Release 1.2 netlist
-------------------

The README's latency figures come from this run, on the final netlist of the release 1.2
layout (run r12b of commit e04535d, ``6_final.v`` MD5 ``dbe1e173b5c2d2c4e6a103664fc22161``, final
DEF SHA-256 ``b09d3d58...``), with the SPEF that ``make checks`` extracted from that DEF:

.. code-block:: sh

   make -j2 bench-netlist-all BUILD=build/net12 BENCH_NETLIST=build/rel12/6_final.v \
       BENCH_DEF=build/rel12/6_final.def BENCH_SPEF_DIR=build/rel12/spef NETLIST_BENCH_THREADS=1

All 16 runs passed in 31 min 14 s, the Verilator build (1,098 s on four threads) included.

.. code-block:: text

   Run                   Seed  Alignments  Latency histogram (edges: count)  Time   Result
   unit latency          4     37          5: 35, 6: 2                       10 s   PASS
   unit latency          5     37          5: 35, 6: 2                       10 s   PASS
   sdf_ss latency        4     37          4: 1, 5: 36                       210 s  PASS
   sdf_ss latency        5     37          4: 1, 5: 36                       168 s  PASS
   sdf_ff latency        4     37          5: 37                             175 s  PASS
   sdf_ff latency        5     37          4: 1, 5: 36                       151 s  PASS
   verilator workload    1     2           5: 2                              204 s  PASS
   verilator ingress     1     35          5: 35                             44 s   PASS
   verilator ingress     2     35          5: 35                             43 s   PASS
   verilator ingress     3     35          5: 35                             46 s   PASS
   verilator latency     4     37          5: 37                             87 s   PASS
   verilator latency     5     37          5: 37                             79 s   PASS
   verilator correction  1     1           5: 1                              31 s   PASS
   verilator inject      1     1           5: 1                              99 s   PASS
   verilator resets      1     14          5: 14                             72 s   PASS
   verilator errors      1     2           5: 2                              24 s   PASS
   16 passed, 0 failed

So the handed-over netlist gives ``ingress_latency_max_cycles`` 6 at most (unit delay) against
the limit of 8, and every run stays within a spread of one edge. With the routed delays the
histogram moved towards 5 edges against release 1.1 (4: 1 instead of 4: 8 to 10 at ss), since
the core clock tree is now about 1.1 ns shorter at ss.

The timing checks after the first microsecond found, at ss, 5,810 and 4,759 misses at
synchronizer first stages (seeds 4 and 5) and 13 and 7 elsewhere, all setup misses at
``u_ilv_corr.look_slope[0][14]``, ``u_ilv_corr.skew_error[3][10]`` and
``u_msg_buf.sram_wdata[4]``. These are registers without a reset, the same kind as the release
1.1 misses that were traced to the clear of the core reset in mid-cycle. On this netlist they
were not traced to their resets. At ff: 1,019 and 1,043 at first stages and none elsewhere.

``make bench-netlist-fault BUILD=build/net12 BENCH_NETLIST=build/rel12/6_final.v`` swapped
``lane2_data[3]`` and ``lane2_data[4]`` in a copy of this netlist, and the bench caught it in
both unit-delay runs (``fault: caught in 2 of 2 runs``, seed 4 with ``apb_rst_n, round 0: vector
132 reads 0x02110210 0x0213020a, expected 0x02110210 0x02130212 (word 132)``). The zero-delay
fault run was made on the release 1.1 netlist only.

Release 1.3 netlist
-------------------

The README's latency figures for release 1.3 come from the final netlist of the capture cancel
ECO as routed among held wiring (commit 9142999, ``6_final.v`` MD5
``5a159f540940202fbc5d401c5b777e75``, final DEF SHA-256 ``b35874bb...``), with the patched bench
and the SPEF that ``make eco-checks`` extracted from that DEF:

.. code-block:: sh

   make eco-bench-netlist-all

All 17 runs passed in 49 min 8 s, the Verilator build (909 s on four threads) included. The
eleventh bench run, ``test=cancel``, is among the zero-delay runs.

.. code-block:: text

   Run                   Seed  Alignments  Latency histogram (edges: count)  Time   Result
   unit latency          4     37          5: 35, 6: 2                       9 s    PASS
   unit latency          5     37          5: 35, 6: 2                       10 s   PASS
   sdf_ss latency        4     37          4: 1, 5: 36                       300 s  PASS
   sdf_ss latency        5     37          4: 1, 5: 36                       249 s  PASS
   sdf_ff latency        4     37          5: 37                             231 s  PASS
   sdf_ff latency        5     37          4: 1, 5: 36                       175 s  PASS
   verilator workload    1     2           5: 2                              225 s  PASS
   verilator ingress     1     35          5: 35                             47 s   PASS
   verilator ingress     2     35          5: 35                             45 s   PASS
   verilator ingress     3     35          5: 35                             46 s   PASS
   verilator latency     4     37          5: 37                             90 s   PASS
   verilator latency     5     37          5: 37                             98 s   PASS
   verilator correction  1     1           5: 1                              38 s   PASS
   verilator inject      1     1           5: 1                              103 s  PASS
   verilator resets      1     14          5: 14                             84 s   PASS
   verilator errors      1     2           5: 2                              31 s   PASS
   verilator cancel      6     6           5: 6                              147 s  PASS
   17 passed, 0 failed

The histograms equal those of release 1.2 and of the first release 1.3 layout (run r13). The
timing checks after the first microsecond found at ss the same counts as on release 1.2 (5,810
and 4,759 at synchronizer first stages, 13 and 7 elsewhere), and at ff 1,019 and 1,043 at first
stages and none elsewhere.

With the bench run ``test=bandtaps`` added (commit ca41e7e), ``make eco-bench-netlist-all`` ran
again on the same netlist (MD5 ``5a159f54...``) and passed all 18 runs (exit 0 after 2,878 s,
the Verilator build 891 s on four threads, beside a ``make signoff`` on the same machine). The
histograms and the timing-check counts of the other runs equal those above, and the new run
passed in zero delay in 47 s with one alignment of 5 edges. The same run also passed in unit
delay (6 s) and with the routed delays at ss (300 s) and ff (243 s), where the timing checks
after the first microsecond found 2,184 and 437 misses at synchronizer first stages and none
elsewhere (``NETLIST_TEST=bandtaps NETLIST_SEEDS=1`` with the ECO's variables). The release 1.2
netlist (MD5 ``dbe1e173...``) was given the new run too, with the bench of commit 69446ab
(``make NETLIST_TEST=bandtaps NETLIST_SEEDS=1 bench-netlist bench-netlist-sdf-ss
bench-netlist-sdf-ff bench-netlist-verilator``): it passed in unit delay (6 s), at ss (320 s) and
ff (271 s) with the same timing-check counts as on the release 1.3 netlist, and in zero delay
(43 s, after a Verilator build of 1,254 s).

The cancel run was also given to the unit-delay and SDF simulations, which ``bench-netlist-all``
does not do (``NETLIST_TEST=cancel NETLIST_SEEDS=6`` with the ECO's variables). With the routed
delays at ss it passed (351 s; 2,696 timing misses at first stages and 3 elsewhere, as on r13),
and at ff as well (373 s; 87 at first stages, none elsewhere). In unit delay it failed with 16
errors, as on r13. The run places each
cancel from the ports, with offsets that it measures at the start of the run and then holds
fixed: a read samples its register 3 core edges after the first core edge past the APB edge that
takes the access, and a write pulses 4 edges after it. In unit delay the synchronizer of the APB
request took one edge more or less at some phases of the two clocks (on both netlists: ``CYCLE read
sampled 4 edges after its access edge, the first read 3``; ``SLOT write pulsed 5 edges ...``,
then ``3 edges``). The interface specification allows exactly that, since it bounds the pulse
cycle only between the access phase and ``apb_pready``. A cancel aimed at the cycle before the
packet's header then came one edge late, found the header offered and had no effect, which the
run had not predicted, and its later checks failed on the capture still in progress. The stream
monitor saw no packet cut. This is a weakness of the bench's timing and stays listed. The
zero-delay run and the SDF runs of the same netlist pass.

Open items
----------

* Verilator's zero-delay netlist runs failed with ``stream word changed while stalled``. The
  cause, traced later from a waveform of ``test=resets`` seed 1, is a race in the simulator and
  not in the design. The kit's flip-flop primitives update with blocking assignments in the same
  pass as the bench's clocked blocks, and Verilator split the stream checker so that
  ``stream_stalled`` read ``m_axis_tvalid`` after the edge while ``stalled_data`` read
  ``m_axis_tdata`` before it. ``tb/models/sky130_fd_sc_hd__udp_dff.v`` now replaces the three
  flip-flop primitives with nonblocking models in the Verilator netlist build only. The first
  runs with these models used a netlist (MD5 ``910de2a...``) that predates the release 1.1
  layout, as its files' checksums and times show, and not the release netlist as was first
  written here. All ten runs have since passed on the release 1.1 and 1.2 netlists (above).
* The SDF runs release the core reset at a fixed point of the cycle, and the tt corner was not
  run. The faulty netlist was not run with routed delays, and each Verilator run used one seed
  for its random register values.
* The latency check allows 8 edges with a spread of one, so it does not catch one extra
  synchronizer stage (tried on a copy of the RTL).
* The cancel run fails in unit delay on the release 1.3 netlist, because it holds the APB
  access timing that it measured once as fixed (Release 1.3 netlist, above).
* The SDF from the timer gives the clear arc of each reset flip-flop an empty rise and a zero
  fall, so a reset assertion clears these registers with no cell delay in the SDF runs.
