Release 1.2 run
===============

``make layout`` built the layout of commit e04535d (run r12b), and the whole sign-off ran on it
with ``signoff run signoff/aisrx.toml -j 10 --record`` in 33 min 48 s: **SIGNOFF PASS**, 29
checks passed and five not applicable (``signoff-release-1.2.txt``, figures in
``signoff.csv``). ``make -k -j4 checks`` and ``make handoff`` used the same layout, whose final
DEF has the SHA-256 ``b09d3d58a8a0b787d87621e38ff6490c01feeee8e0da1aa476339667acaac084``.
``.ci/run`` on a clean clone of commit d5e18dc, with an empty HOME, passed in 29 min 45 s and
built a final DEF with the same SHA-256, so the layout repeats exactly from the committed files. In
that clean clone, then brought to commit 0a706e1 (records only since d5e18dc), ``make signoff``
reused the CI's layout, ran the whole sign-off and ``make -k -j4 checks``, and exited 0 in 35 min
52 s: **SIGNOFF PASS**, 29 checks passed (the lock is not applicable there, since the clone has
no locked limits beside it), and every project check passed.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 469 s
   PASS  slack        42 of 42 items passed, 486 s
   PASS  clocks       40 of 40 items passed, 789 s
   PASS  drc          3 of 3 items passed, 2014 s
   figures: ... setup_slack_ns=0.13312 hold_slack_ns=0.095857 ...
   SIGNOFF PASS aisrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at ss runs in the band select (``u_bsel.operand_tap[5][3]`` to
``u_bsel.low_q[5][23]``, +0.133 ns), the worst hold path at ff into a band-select scan input
(+0.096 ns). The shift mode has +0.718 ns of setup at ss. No register clock pin reaches 150 ps
at tt (116 ps worst, on a lane FIFO register), and static IR drop is 0.034% on VDD (an
estimate, see the README).

The project's checks on the same layout all pass. The clock report meets every clock at ss, tt
and ff in both modes:

.. code-block:: text

   clock       flops  gated macros    pins   min_ns   max_ns skew_ns  target  insert  slew_ns   limit  status
   core_clk     5852  11635     14   27954    3.595    4.150   0.555     0.6     4.5    0.445       -  ok
   lane_clk2      35    416      0     630    1.590    1.821   0.231     0.5     3.5    0.371       -  ok
   lane_clk3      35    416      0     840    2.620    2.790   0.170     0.5     3.5    0.426       -  ok

The Gray-bus report passes at ss and ff in both modes (worst bit 0.922 ns, spread 0.120 ns),
scan shift passes through all 21 chains, the four-state reset simulation passes on the RTL and
both netlists, and both equivalence proofs decide equal (27 s and 11 s). The hand-off check
passes, and OpenSTA reads every hand-off SDC clean, with +0.133 ns of setup at ss and +0.096 ns
of hold at ff in ``func``, as the sign-off does. ``signoff/pending`` is empty.

How the layout got there
------------------------

Only the clock tree and the routing bounds of its distribution changed from release 1.1
(``runs/clock-tree-third.rst``). Synthesis and placement are the same. The tree added 1,304 gate
copies and 77 distribution cells, and the tree builder 2,975 cells on ``core_clk`` (1,910 in
release 1.1). The routed design began the ECO at -0.318 ns of setup at ss (TNS -0.337 ns), on
the FFT kernel's ``outer_index`` and a band-select sum, and 57 nets over the limits on the
sign-off's extraction. The layout tool's own routed repair undid all three of its rounds, and
the ECO's limit and setup passes sized or buffered 77 cells over two passes and ended at
+0.132 ns with no pin over a limit. The first flow run of this tree (r12a, without the routing
bounds) ended the ECO at -0.076 ns and read 1.023 ns of ``core_clk`` skew, so it was not signed
off.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (095e0f1)
     - Release 1.2 (e04535d)
   * - setup at ss
     - +0.101 ns
     - +0.133 ns
   * - hold at ff
     - +0.039 ns
     - +0.096 ns
   * - ``core_clk`` at ss, earliest to latest
     - 4.713 to 5.464 ns (0.750 ns)
     - 3.595 to 4.150 ns (0.555 ns)
   * - ``core_clk`` at tt
     - 3.105 ns, 0.455 ns
     - 2.378 ns, 0.323 ns
   * - ``core_clk`` at ff
     - 2.060 ns, 0.277 ns
     - 1.608 ns, 0.205 ns
   * - lane clocks at ss, worst skew and insertion
     - 0.477 ns, 3.189 ns
     - 0.231 ns, 2.790 ns
   * - clock-pin slew at tt
     - 116 ps
     - 116 ps
   * - cell area, power
     - 1.288 mm2, 213.2 mW
     - 1.318 mm2, 222.7 mW
   * - DRC, LVS, antennas
     - clean
     - clean
