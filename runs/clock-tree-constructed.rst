Core clock tree built by construction
=====================================

The release's ``core_clk`` tree missed the specification's insertion and skew at ss (5.366 and
0.652 ns against 4.5 and 0.6). Its latest sink sat under eight builder levels below a gate copy,
and the launch path of the worst setup path padded one branch with three ``clkbuf_4`` of fanout
one. We tried to replace everything above the leaves with a distribution balanced by
construction, and to leave the tree builder only the leaves. The attempt met the insertion and
missed the skew and the clock-pin slew, so the flow still builds the tree as before.

All runs started from the release placement, on four threads. The first five tree-step variants
ran on the platform's stock wire RC, every later one on the fitted values (``runs/layer-rc.rst``).
Routed figures come from ``scripts/clock_report.tcl`` at ss on our own extraction of a detailed
route without ECO (late arrivals with the 5% derate).

Structure
---------

The two trunk inverters from the pin stay. Three ``clkinv_16`` at the third trunk point each
drive four hubs at the root point (1,333, 1,035 um). Each of the 12 hubs hops to a relay, each
relay to a comb driver, and each comb drives three ``clkbuf_16`` taps. The two hops of every
branch add up to the routed distance to the farthest comb (2,000 um, from a 20 um grid search
round the SRAM rows and the keep-out), so every tap sees the same wire and the same six stages.
Everything from the pin to the combs is dont_touch on the trunk's double width and spacing.
The 36 taps are cut at equal sink counts (9 in the spine, 9 in channel B, 6 in channel A, 9 in
the front end and 3 in the west strip). Below a tap, each cluster of up to 20 registers within
120 um gets its own gate copy (``sdlclkp_4``, 1,303 copies) or, when ungated, a matching
``clkbuf_8`` (657), so that every register sits the same number of stages from its tap. The
builder gets the tap nets and the lane and APB pins as its roots (``-clk_nets``).

Results
-------

.. list-table:: ``core_clk`` at ss
   :header-rows: 1

   * - Tree
     - Step
     - Earliest to latest (ns)
     - Skew (ns)
   * - builder from the root (layout of 23:37, same extraction)
     - routed
     - 4.722 to 5.439
     - 0.717
   * - constructed, variant 13 (taps, leaf copies, no branches)
     - tree step, estimates
     - 3.197 to 3.760
     - 0.563
   * - constructed, variant 13
     - routed
     - 3.407 to 4.063
     - 0.657
   * - constructed, variant 16 (leaf cells moved into the ingress fence)
     - routed
     - 3.464 to 4.153
     - 0.689
   * - constructed, variant 6b (branch buffers of 12 leaves)
     - routed
     - 3.093 to 4.118
     - 1.025

.. list-table:: Variant 13, arrival at each level at ss (ns; late, inverting levels without the half period)
   :header-rows: 1

   * - Level
     - Tree step, estimated
     - Routed, extracted
   * - third trunk point (3 inverters)
     - 1.00
     - 1.03 to 1.09
   * - hubs (12)
     - 1.44 to 1.53
     - 1.41 to 1.56
   * - relays (12)
     - 1.74 to 1.82
     - 1.82 to 2.03
   * - comb drivers (12)
     - 2.15 to 2.28
     - 2.17 to 2.43
   * - taps (36)
     - 2.44 to 2.84
     - 2.53 to 2.99
   * - registers and SRAM clock pins
     - 3.20 to 3.76
     - 3.41 to 4.06

Variant 13 meets the insertion aim (4.063 ns against 4.2) and misses the skew (0.657 ns against
0.5). Routed, the tap outputs spread over 0.46 ns: 2.53 to 2.99 ns, the late ones in the east of
the spine and of channel B behind a comb at 2.43 ns. The lane and APB trees pass their targets.

The variant fails the clock-pin slew at tt, which the sign-off holds to 150 ps: 3,392 of 17,515
``core_clk`` pins (worst 0.242 ns) and 351 to 377 of the 451 pins of each lane clock (worst
0.251 ns), where the builder's tree reads at most 0.137 ns. With ``-clk_nets`` the builder
builds nothing on a net behind a gate or buffer, so every leaf cell drives its registers
directly, and so does every lane gate. Listing the leaf nets as roots as well gave the leaves a
level where they needed one, but brought the ``core_clk`` skew back to 0.8 ns at the tree step,
and listing the lane gates' nets built each lane gate's tree on its own, with 1.6 to 2.3 ns of
lane skew.

What we learnt
--------------

The builder balances each of its roots on its own and never the roots against each other, so
with fixed taps everything below them has to be balanced by construction too. Across 28
tree-step variants (leaf sizes of 10 to 20 registers, branch buffers, taps per comb, cell sizes
by load, builder with and without inverters) the best tree-step skew was 0.50 ns, which routed
to 0.66 to 0.69 ns. What remains is the builder's top level below each tap (0.3 to 0.56 ns from
comb to tap output, routed) and the long hops that the east spine's comb needs.

Not tried: leaf cells sized or split until each meets the slew aim without the builder, branch
counts evened over the combs, and a second builder call for the lane trees behind their gates.
No sign-off, equivalence or ECO run was made on a constructed tree, and its scripts were not
taken into the flow.
