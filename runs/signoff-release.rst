Release 1.0 run
===============

``make layout`` rebuilt every stage from commit 15178f5, and the whole sign-off ran on the result
with ``signoff run signoff/aisrx.toml -j 10 --record`` in 31 min 44 s. ``make -j4 checks``,
``make handoff`` and the testbench's netlist runs used the same layout. The summary lines are in
``signoff-release.txt`` and the figures in ``signoff.csv``.

The sign-off passed 27 checks and left two open, both listed in ``signoff/pending``: setup at ss
in the ``func`` mode (-0.2245 ns on 5 endpoints, all from ``scan_in[4]``), and electrical (5
pins over the 1.0 ns slew limit at ss, worst 1.035 ns, and one SRAM output at 36.3 fF against
27.56 fF at every corner). DRC, LVS, antennas, clocks, crossings, equivalence, gate-level
simulation, coverage, mutants (29 of 30 and 18 of 20) and the goals, the outline among them,
passed.

.. code-block:: text

   OPEN  electrical   11 of 19 items passed, 472 s
   OPEN  slack        41 of 42 items passed, 486 s
   PASS  clocks       40 of 40 items passed, 697 s
   PASS  drc          3 of 3 items passed, 1891 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN aisrx (not signed off): 27 passed; open: slack, electrical

The project's checks on the same layout: the Gray-bus report passes at ss and ff in both modes
(worst bit 0.929 ns, spread 0.106 ns), scan shift passes through all 21 chains, the four-state
reset simulation passes on the RTL and both netlists, and both equivalence proofs decide equal
(36 s and 9 s). The clock report fails at ss on ``core_clk``:

.. code-block:: text

   clock       flops  gated macros    pins   min_ns   max_ns skew_ns  target  insert  slew_ns
   core_clk     5852  11635     14   21913    4.714    5.366   0.652     0.6     4.5    0.619  MISS
   lane_clk3      35    416      0     973    2.631    2.998   0.367     0.5     3.5    0.624  ok
   apb_clk        88      0      0     119    1.692    1.751   0.060     0.8       -    0.383  ok

At tt and ff every tree meets its targets (``core_clk`` 2.971 ns and 0.328 ns at tt). The
causes of the open items and what was tried are in ``closure-frozen.rst``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Last whole sign-off (bb174bd)
     - Release run (15178f5)
   * - setup at ss
     - -0.093 ns, 2 endpoints
     - -0.2245 ns, 5 endpoints (scan input)
   * - hold, worst
     - +0.115 ns
     - +0.072 ns (ff)
   * - slew over 1.0 ns at ss
     - 10 pins, 1.229 ns
     - 5 pins, 1.035 ns
   * - load over the limit
     - none
     - one SRAM output, 36.3 fF
   * - clock-pin slew at tt
     - 3 pins, 155 ps
     - none over 150 ps
   * - DRC
     - 2 markers, ct.1_b
     - clean
   * - core_clk at ss, insertion and skew
     - 5.195 ns, 0.602 ns
     - 5.366 ns, 0.652 ns
   * - final-netlist proof
     - undecided
     - decided equal (chain)
   * - mutants surviving in the sign-off's draw
     - 4
     - 3, each with an internal test
   * - synthesized cells
     - 94,094
     - 93,176

Not run in this record: the testbench's Verilator netlist target, which fails in zero delay for a
cause not found (``latency.rst``), and timing of the hand-off views in a chip timer other than
OpenSTA.
