Release 1.3 run
===============

``make eco`` built the capture cancel ECO on the release 1.2 layout with the flow of commit
d70047d (run r13, ``eco-capture-cancel.rst``). Its final DEF has the SHA-256
``6b445701c03ce253e45ee93bc04f9ae1e365a69b23d08bb88fb8ce7651ab63d8``, and CI's clean clone of
d70047d rebuilt it byte for byte. The whole sign-off of the ECO's configuration ran on it with
``signoff run signoff/aisrx-eco.toml -j 10 --record`` in 39 min 45 s (``signoff-release-1.3.txt``,
figures in ``signoff.csv`` under ``aisrx-eco``): **SIGNOFF OPEN**, 29 checks passed, four were not
applicable, and ``goals`` is open on one item, the ECO's own bound on rerouted nets, which
``signoff/pending`` lists.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       40 of 40 items passed
   PASS  drc          3 of 3 items passed, 2365 s
   OPEN  goals        8 of 9 items passed, 0 s
           fail nets_rerouted: 378 (at most 48) [open: ...]
   figures: ... setup_slack_ns=0.1361 hold_slack_ns=0.095905 ...
   SIGNOFF OPEN aisrx-eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

An earlier whole run on the same layout (39 min 17 s) gave the same figures and read FAIL on
that item, since the pending row was written a minute after it had started.

The goal is the figure that the patch sets: 48 nets touched (``eco-capture-cancel.rst``). The
router moved 330 more, and the three ways of routing the change that were tried all moved them
or did not route, so the item stays open with that figure and release 1.3 is not signed off.
Everything else passes. Setup is +0.136 ns at ss in ``func`` (u_bsel, as in release 1.2) and
+0.718 ns in ``shift``, hold +0.096 ns at ff, no pin over a slew, load or fanout limit, DRC and
LVS clean, the equivalence of the final netlist with the patched synthesis proved and its
comparison with the patched RTL passed. Mutants of the patched RTL leave the same three
survivors as in release 1.2 (numbered 27, 98 and 104 in this draw), which the internal rules of
``tests/unit/aisrx_rules`` catch. The frozen check finds no port, pin, pin order, outline,
placement or clock tree change but the new register's clock pin. Power reads 222.7 mW on the
workload and IR drop passes, both estimates on the SRAM's typical view.

The project's checks on the same layout (``make eco-checks``) all pass:

.. code-block:: text

   clock       flops  gated macros    pins   min_ns   max_ns skew_ns  target  insert  slew_ns   limit  status
   core_clk     5853  11635     14   27955    3.595    4.149   0.555     0.6     4.5    0.445       -  ok
   lane_clk2      35    416      0     630    1.590    1.821   0.231     0.5     3.5    0.371       -  ok
   lane_clk3      35    416      0     840    2.620    2.790   0.170     0.5     3.5    0.426       -  ok
   gray_bus: 0 of 4 runs failed
   SCAN SHIFT PASS: 21 chains
   RESET XPROP PASS   (RTL, synthesized and final netlists)
   equiv synth: exit 0 in 37 s
   equiv final: exit 0 in 14 s

The clock report at ss matches release 1.2 to the picosecond but for the latest ``core_clk``
sink (4.149 against 4.150 ns), with one more flop on the tree. The Gray buses read 0.922 ns
worst and 0.120 ns of spread at ss, 0.286 and 0.039 ns at ff, as in release 1.2. ``make
handoff`` wrote the views from this layout and passed its own checks, and
``scripts/handoff_compare.py`` compared them with release 1.2's (integration notes, section
Release 1.3).
