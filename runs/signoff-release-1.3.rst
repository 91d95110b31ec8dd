Release 1.3 run
===============

Run r13d
--------

Commit ca41e7e added the bench run ``test=bandtaps`` (the firmware band-select taps from the
mixer to the second halfband), which changes the bench, gatesim, coverage and mutants checks of
both configurations. Run r13d is one ``make signoff`` on a clean clone of that commit. It built
both layouts from nothing, ran the whole sign-off of each configuration and the project's checks
on each layout, and ended with exit 0 after 2 h 3 min 53 s (``signoff-r13d.txt``). HOME was not
emptied for this run, as it was for r13c. Both final DEFs came out byte for byte as in r13c
(``b09d3d58...`` and ``b35874bb...``).

.. code-block:: text

   SIGNOFF PASS aisrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS aisrx-eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  bench        20 of 20 items passed (aisrx-eco: 12 runs; aisrx: 19 items, 11 runs)
   PASS  gatesim      24 of 24 items passed (aisrx-eco; aisrx: 22 of 22)
   make checks and make eco-checks: clock report, Gray-bus report, scan shift (21 chains),
   four-state reset, equivalence: pass

The new run passes in the bench and in gatesim on the synthesized and final netlists of both
configurations. The layout figures equal those of r13c: setup +0.133 ns at ss, hold +0.096 ns
at ff, 222.7 mW, the ECO's 22 cells added and 47 nets rerouted. Coverage reads the same as in
r13c (lines 2,078 of 2,092, branches 880 of 898 on the patched RTL), and mutants 29 of 30 and 18
of 20 with the same survivors, so the new run caught no mutant that the others missed. The
bench's runs took 36.8 s of simulation in the ECO's configuration (figure ``rtl_simulation_s``)
against the 40 s that ``design.json`` gives them, and 12 runs is the most that the sign-off
allows. ``signoff/pending`` is empty. Memory in use peaked at 30.4 GB of 47, with the netlist
runs of ``runs/latency.rst`` going on beside the run for its first hour.

Run r13c
--------

Run r13b needed two ``make signoff`` runs, the second in the same clone with the layouts reused,
because the first still found the pending row of run r13. Run r13c is one ``make signoff`` on a
clean clone of commit 391c287, with an empty HOME: it built both layouts from nothing, ran the
whole sign-off of each configuration and the project's checks on each layout, and ended with
exit 0 after 1 h 56 min 23 s (``signoff-r13c.txt``). The commits since r13b change the CI lanes,
add the recommended band-select taps with their model and unit tests, and change the documents.
None of them reaches the layout, and both final DEFs came out byte for byte as in r13b
(``b09d3d58...`` and ``b35874bb...``).

.. code-block:: text

   SIGNOFF PASS aisrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS aisrx-eco: 31 passed; not applicable: rebuilt, levels, faults
   make checks: clock report, Gray-bus report, scan shift (21 chains), four-state reset, equivalence: pass
   make eco-checks: clock report, Gray-bus report, scan shift (21 chains), four-state reset, equivalence: pass

The figures equal those of r13b: setup +0.133 ns at ss (+0.13312 release 1.2, +0.13295 ECO),
hold +0.096 ns at ff, 222.7 mW, ``core_clk`` skew 0.556 ns and insertion 4.151 ns at ss on the
ECO's layout. The ECO's goals read 22 cells added (at most 24), 47 nets rerouted (at most 48) and
none removed, resized or moved, and its frozen check found no change but the clock pin that
``frozen.except`` allows. Mutants: 29 of 30 caught in all and 18 of 20 in control, in both
configurations, with survivor 27 as before. ``signoff/pending`` is empty, and memory in use
peaked at 31.7 GB of 47.

Run r13b
--------

``make signoff`` ran on a clean clone of commit 9142999: it built the release 1.2 layout
(final DEF SHA-256 ``b09d3d58...``) and the capture cancel ECO on it (final DEF
``b35874bbc4f0948339ffcc7d83e6dc8529d462bf5de16dab56b6e18d589c912b``), both byte for byte the same
as in the working build, then ran the whole sign-off of each configuration and the project's
checks on each layout, in 1 h 58 min:

.. code-block:: text

   SIGNOFF PASS aisrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make checks: clock report, Gray-bus report, scan shift (21 chains), four-state reset, equivalence: pass
   FAIL  goals        9 of 10 items passed, 0 s
           fail pending/nets_rerouted: nothing fails under the pending row aisrx-eco:goals:nets_rerouted: remove the row
   figures: ... setup_slack_ns=0.13295 hold_slack_ns=0.095864 ...
   SIGNOFF FAIL aisrx-eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
   make eco-checks: clock report, Gray-bus report, scan shift (21 chains), four-state reset, equivalence: pass

Every check of the ECO's configuration passed, its own goals among them (22 cells added against
24, 47 nets rerouted against 48, none removed, resized or moved); the one failure was the row
that ``signoff/pending`` still held for the goal on rerouted nets of run r13, which now passes.
The row was removed (commit 4b98803), and ``make signoff`` ran again in the same clone at that
commit. It found both layouts built and ran the two sign-offs and both sets of checks again, in
1 h 23 min (exit 0, ``signoff-release-1.3.txt``):

.. code-block:: text

   SIGNOFF PASS aisrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS aisrx-eco: 31 passed; not applicable: rebuilt, levels, faults

``make checks`` and ``make eco-checks`` passed again in that run.

Setup is +0.133 ns at ss in ``func`` (``u_bsel``, as in release 1.2) and +0.718 ns in
``shift``, hold +0.096 ns at ff, no pin over a slew, load or fanout limit, the worst clock-pin
slew 122 ps at tt (limit 150), DRC and LVS clean, IR drop 0.034% on VDD, the equivalence of the
final netlist with the patched synthesis proved and its comparison with the patched RTL passed.
Mutants of the patched RTL: 29 of 30 caught in all and 18 of 20 in control, as in run r13. The
frozen check finds no port, pin, pin order, outline, placement or clock tree change but the new
register's clock pin. Power reads 222.7 mW on the workload and IR drop passes, both estimates on
the SRAM's typical view. The figures of ``signoff.csv`` under ``aisrx-eco`` are those of run
r13; the record check found this run's within its bounds.

The project's checks on the ECO's layout (``make eco-checks``, the same in the working build):

.. code-block:: text

   clock       flops  gated macros    pins   min_ns   max_ns skew_ns  target  insert  slew_ns   limit  status
   core_clk     5853  11635     14   27955    3.595    4.151   0.556     0.6     4.5    0.445       -  ok
   lane_clk2      35    416      0     630    1.590    1.821   0.231     0.5     3.5    0.371       -  ok
   lane_clk3      35    416      0     840    2.620    2.790   0.170     0.5     3.5    0.426       -  ok
   apb_clk        88      0      0     113    1.680    1.717   0.037     0.8       -    0.400       -  ok
   gray_bus: 0 of 4 runs failed
   SCAN SHIFT PASS: 21 chains
   RESET XPROP PASS   (RTL, synthesized and final netlists)
   equiv synth: exit 0 in 37 s
   equiv final: exit 0 in 15 s

The Gray buses read 0.922 ns worst and 0.120 ns of spread at ss, 0.286 and 0.039 ns at ff, as in
release 1.2. ``make handoff`` wrote the views from this layout and passed its own checks, and
``scripts/handoff_compare.py`` compared them with release 1.2's (integration notes, section
Release 1.3).

Run r13
-------

The first release 1.3 layout (commit d70047d, final DEF ``6b445701...``) passed 29 checks of
the same configuration in 39 min 45 s and left ``goals`` open on the rerouted nets: the router
had moved 330 untouched nets, so the sign-off counted 378 against 48 (SIGNOFF OPEN). Its
figures are in ``signoff.csv`` under ``aisrx-eco``; ``eco-capture-cancel.rst`` says how the ECO
changed after it.
