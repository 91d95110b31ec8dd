Core clock tree, third attempt: distribution to taps, builder below them
=======================================================================

Release 1.1 met every sign-off item but read ``core_clk`` at ss at 4.713 to 5.464 ns (skew
0.750 ns) against 4.5 and 0.6 ns. This record covers where that tree lost its latency and skew,
the two directions we tried against it, and the tree that the flow now builds.

Every tree step below ran from the release 1.1 placement (``make place`` of 095e0f1), on four
threads unless noted. "Estimate" is the tree builder's own report of the tree step (CTS-0901:
latency midway between early and late, no derate). "Routed" is the project's clock report at ss
(late arrivals with the 5% derate) on the sign-off extractor's parasitics of a detailed route
without ECO, unless the row says otherwise.

Where the release tree lost its time
------------------------------------

The release tree had 13 to 16 stages from the pin to a register: four trunk inverters, then 9
to 12 builder levels below the root. Every sink sat behind 2 to 7 stages of fanout one, which
the builder adds to bring each branch up to the slowest. We traced the sinks on the tree-step
database (cell by cell, placement parasitics, slow corner):

* The latest sinks, in the FFT kernel in channel A at x = 1,078 um, went east from the root
  (811 um), down to channel A (610 um), to a gate copy that the region split had placed at
  x = 2,394 um, and back west under the gate (783 and 377 um). The hops add up to 3,300 um for a
  register 1,400 um from the root.
* In the run with gates split by sink count (below), the least padded path reached an ingress
  register 1,440 um from the root through 3,500 um of hops: it went north to y = 1,500 um in
  the front end and came back south to y = 800 um.
* The builder balanced every branch to the slowest of these and reached 4.49 to 4.70 ns at the
  tree step, so the release tree was already at its limit before routing.

The builder clusters sinks from the root by their centre, and in this outline (four rows of
SRAMs, sinks in three channels, the front end and the west strip) a cluster's centre lies in an
SRAM row or off the way to its sinks.

Routing then added 0.53 ns to the latest sinks and 0.002 ns to the earliest. The net-by-net
comparison is in ``runs/clock-tree-estimate.rst`` (``scripts/clock_compare.tcl`` and
``scripts/clock_compare.py``, picture ``runs/clock-tree-estimate.png``). Over half of it is one
level-2 net of the builder, ``clknet_3_4_0_core_clk_root_net``, which crosses the coefficient
SRAM row. The estimate took the column gap at x = 2,400 um (971 um of wire), and the router
took the gap 720 um farther west (1,643 um), through two middle gaps that were over their met4
tracks. Its slew went from 0.233 to 0.476 ns, and with the ``clkbuf_4`` after it that cost
0.291 ns on the 1,049 sinks below it, which hold 968 of the 986 sinks later than 5.2 ns. A second
row-crossing net (level 5, 971 against 1,824 um) cost 0.22 ns on 167 sinks. Elsewhere routed
wire matched its estimate (0.99 over the whole tree), wire on met1 and met2 sat on early and late
paths alike, and placement moves and repairs changed nothing that mattered. So the cause is a
builder net that crosses an SRAM row through a gap that the estimate does not choose.

The two directions
------------------

.. list-table:: ``core_clk`` at ss, release placement
   :header-rows: 1

   * - Run
     - Tree below the root
     - Estimate (ns)
     - Routed (ns)
   * - release 1.1
     - builder from the root, gate copies by region
     - 4.487 to 4.696 (0.209)
     - 4.713 to 5.464 (0.750), after ECO
   * - a64
     - as release, and every gate over 64 registers split by location and count
     - 4.372 to 4.731 (0.359)
     - 4.537 to 5.644 (1.107); lane_clk3 0.729
   * - a128
     - the same at 128 registers
     - 5.411 to 5.685 (0.274)
     - not routed
   * - c1
     - 36 taps by construction, one gate copy per tap area, builder from the pin
     - 3.363 to 3.842 (0.479)
     - not routed
   * - c2
     - c1, gate copies of up to 64 registers within 250 um
     - 3.337 to 3.849 (0.512)
     - not routed
   * - c3
     - c1, gate copies of up to 32 registers within 150 um
     - 3.314 to 3.675 (0.361)
     - 3.607 to 4.165 (0.559)
   * - c5
     - c1, gate copies of up to 20 registers within 120 um
     - 3.397 to 3.730 (0.334)
     - 3.692 to 4.138 (0.445)
   * - c6
     - c3 with ``-max_skew 0.2``
     - skew 0.514
     - 3.368 to 4.136 (0.768)

Direction a (the builder from the root, every large gate split so that no gate needs more than
two builder levels) did not help. Split gates did make shallow trees below them, but the
builder still put 10 to 14 levels above the gates and padded every branch to the slowest,
because the tree's top still wandered. Routed, a64 was worse than the release on every figure,
so it was dropped at the first route.

Direction b kept the distribution of the second attempt (trunk, three trunk-end inverters, 12
hubs, relays and combs, 36 ``clkbuf_16`` taps at equal sink counts, every branch of the same
length, all dont_touch) and took the two faults of that attempt at their cause. The builder is
no longer given the tap nets as roots. It starts from the clock pin, as in the release, goes
through the dont_touch distribution, and builds the levels below all 36 taps in one tree, gate
copies included, so it balances the taps against each other and builds the trees behind the
gates. The matching buffers went, and ungated registers hang on their tap. From direction a we
took the gate split by location and count: each gate gets one copy (``sdlclkp_4``) for every
cluster of up to 20 of its registers within 120 um in one tap area. No leaf net then spans an
SRAM row, and no gate has more than two builder levels below it.

The lane and APB trees come from the same builder call, from their pins, and kept their
targets in every c run (lane skew 0.155 to 0.239 ns routed in c5).

Direction b as the plan states it was also built in full, side by side with the c runs: the
same distribution with the builder given the tap nets as roots, leaf gate copies and matching
buffers that each drive at most 0.04 pF, a balancing stage that puts up to three delay cells
between comb and tap for every tap but the latest (sized on the fitted RC at ss), relays for
channels A and B on the line of a column gap, and the lane and APB trees from a second builder
call. Its best variant, routed without ECO with the same route bounds, read ``core_clk`` at
3.854 to 4.367 ns (0.514 ns) and broke the 150 ps clock-pin slew at tt on 13 ``lane_clk2`` pins
(0.174 ns), with 924 more cells than the release tree step. Its delay cells are balanced at ss
only. The c tree met more at lower insertion with fewer cells, so the flow takes it.

How the flow builds it
----------------------

``flow/clock_tree.tcl`` builds the trunk and sources ``flow/clock_taps.tcl``, which places the
distribution and sources ``flow/clock_gates.tcl`` for the gate copies. The relay of each branch
stands where the two hops add up to the branch length and each hop is a straight L past the SRAM
rows, so every hop that crosses a row does so through a column gap that the script chose and
that the estimate sees. The tap areas lie within one channel, the front end or the strip, so no
tap, cluster or leaf net spans a row. 1,304 gate copies were made, and the tree step reported
3.397 to 3.730 ns (0.334 ns).

The first run of the whole flow (r12a, 8 threads) read ``core_clk`` at ss at 3.629 to 4.652 ns,
1.023 ns of skew. The tree step was the same as c5 to the picosecond, but the detailed route at
8 threads took ``core_clk_hub_4_net`` from the 1,270 um of c5 to 1,729 um, 880 um of it on met1
and met2, which put 0.905 ns of slew on its relay. The ECO did not cause it: between the routed
and the final database only three lane leaf nets changed by over 20 um. ``tools/clock_routing.tcl``
now bounds every hop and comb net of the distribution to met3 and met4 and to its span plus a
tenth, before global routing and before detailed routing. Bounded nets are also routed first
and give way last.

Results
-------

.. list-table:: ``core_clk``, flow run r12b (commit e04535d), clock report on the final layout
   :header-rows: 1

   * - Corner
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
     - Limit (insertion, skew)
   * - ss
     - 3.595
     - 4.150
     - 0.555
     - 4.5, 0.6
   * - tt
     - 2.054
     - 2.378
     - 0.323
     - 4.5, 0.6
   * - ff
     - 1.403
     - 1.608
     - 0.205
     - 4.5, 0.6

The lane clocks read at most 0.231 ns of skew and 2.790 ns of insertion at ss, and apb_clk
0.037 ns. Before the ECO the same layout read 3.602 to 4.145 ns. The insertion meets the aim of
4.2 ns. The skew misses the aim of 0.5 ns by 0.055 ns and meets the limit.

.. list-table:: Arrival by level on the path to the latest sink, r12b before the ECO (ss, late, ns)
   :header-rows: 1

   * - Level
     - Estimate
     - Routed
   * - trunk_1 output (two trunk inverters)
     - 0.743
     - 0.746
   * - trunk end (three inverters)
     - 1.151
     - 1.163
   * - hub
     - 1.565
     - 1.644
   * - relay
     - 1.968
     - 2.153
   * - comb
     - 2.294
     - 2.543
   * - tap
     - 2.638
     - 2.899
   * - register (gate copy, two builder levels, tap)
     - 3.866
     - 4.145

What is left is in the distribution, not below the taps: levels 0 to 2 (hub, relay, comb) read
0.03 to 0.04 ns slower than estimated on average, and the east spine comb's branch 0.24 ns
slower (``runs/clock-tree-third.png``). Its two hops were placed at 1,100 + 1,100 um, longer than
the 2,000 um of the others, because no relay point with two straight hops gave exactly 2,000 um,
and its relay stands in channel A, so both hops cross the coefficient row. Routed, the
hops came to 1,173 + 1,215 um. The three spine taps behind it hold the latest sinks (3.93 to
4.15 ns), and every level below the taps is within 0.02 ns of its estimate. Balancing that
comb from the routed figures, or relays off the SRAM rows, was not tried.

Not checked: the tree at other placements, the shift mode apart from its clock report, and
thread counts other than 4 (tree trials) and 8 (flow).
