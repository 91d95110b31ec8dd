Closing the first routed layout
===============================

The first routing of the full design (``BAND_TAPS`` = 28, 88,790 cells) was clean of DRC and
antenna faults but missed the clock targets, recovery and the electrical limits, and global
routing had 12% of the die over detailed-routing capacity. The runs below changed the clock
tree, the core reset tree, the SRAM read-data registers and the repairs, one cause at a time.
The RTL was pipelined in the filter bank and FFT between the baseline and run 1, so from run 1
on the netlist holds 94,094 cells and the outline grew to 3,166 x 2,111 um (6.68 mm2).

All runs used 8 threads. Clock figures come from the flow's clock report (every register and
SRAM clock pin, arrival midway between early and late). Setup and hold figures are the flow's
own, on extracted wires after the ECO step, unless marked as sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - core_clk at ss: insertion, skew (ns)
     - WNS / TNS at ss (ns)
     - Hold WNS ss / ff (ns)
     - Global route
     - DRC
   * - baseline
     - first routing
     - GDS
     - 6.317, 1.051
     - -0.908 / -86.3 (sign-off -1.23 on 381 ends)
     - 0.423 / 0.103
     - 11% of the die over capacity, up to 144%
     - 0
   * - 1
     - inverter trunk, reset tree, read-data registers held in 12 um strips at the SRAM faces
     - global route failed
     - 4.362, 0.363 (before routing)
     - not routed
     - not routed
     - GRT-0116, 642 nets across the west mouth of channel A
     - not routed
   * - 2
     - run 1 without the strips
     - GDS
     - 4.679, 0.443
     - -0.720 / -71.8
     - 0.434 / 0.096
     - 5% over, up to 169%
     - 0
   * - 3
     - clock gates copied near their registers, read-data registers beside their dout0 pins,
       reset tree on reset pins only, scan_in delay cells
     - GDS
     - 4.442, 0.577
     - -0.040 / -0.079 (sign-off +0.048)
     - 0.470 / 0.070 (sign-off +0.087)
     - 6% over, up to 164%
     - 0
   * - 4
     - slew and capacitance margins in the repairs before routing, repeaters on long reset
       branches
     - GDS
     - 4.765, 0.704
     - -0.002 / -0.002
     - 0.532 / 0.084
     - 5% over, up to 169%
     - 0
   * - 5
     - run 4 with two ``clkinv_16`` in parallel at each trunk stage
     - clock tree stopped
     - not measured
     - not routed
     - not routed
     - not routed
     - not routed
   * - 6
     - run 3 with slew and capacitance margins in the repair on global routes, and a repair
       after the antenna repair
     - detailed route
     - not measured
     - -2.263 / -62.9
     - 0.431 / 0.075
     - 5% over, up to 174%
     - 0
   * - 7
     - run 3 with a plain repair after the antenna repair
     - GDS
     - 4.412, 0.540
     - +0.023 / 0
     - 0.513 / 0.108
     - 5% over, up to 171%
     - 0

Causes and fixes
----------------

The old trunk was three ``clkbuf_16`` plus a port buffer that the tree builder added, and it
reached the die centre at 1.98 ns. The builder then needed 14 to 18 levels, because every large
clock gate (the filter-bank MAC with 845 registers, the FFT kernel with 544) sat early in the
tree with up to 2.3 ns of its own tree behind it, and the rest was balanced to that::

    clkbuf_4_5__f_u_fft256_u_kernel__0153_/X   0.632 pF  0.945 ns slew  0.784 ns
    network latency u_fft256.u_kernel.x_re[10]$_DFF_P_/CLK   6.633 (late, derated)

The trunk is now four ``clkinv_16`` stages on double-spaced met3 and met4, and reaches the root
at 1.36 ns. A stage takes 0.26 to 0.33 ns, where a ``clkbuf_16`` took 0.33 to 0.48 ns on
similar wire. The builder may use inverters in the upper levels and copies clock gates where their
registers lie far apart (812 copies), which took the tree at placement from 4.94-5.21 ns to
3.70-4.01 ns on the same placement. We also tried a fixed H of 12 taps (one quarter and one
half arm per channel) with the builder working below each tap. The builder does not balance
taps against each other, and the gated branches came out 2.2 ns later than the rest, so the H
was dropped.

Routing adds 0.4 to 0.7 ns of skew to a tree that leaves placement at 0.2 to 0.3 ns, since
leaf nets near the crowded column gaps come out longer than the estimate (a 0.33 pF leaf net
in run 4). Run 3 met both targets (4.44 ns and 0.58 ns), run 4 missed both on another
placement of the same design.

Repair had strung the core reset into chains of about 20 buffers. The tree is now built by
location after the placement repair, with four branches a level and up to 32 reset pins at a
leaf, and is kept from later repairs. Recovery went from -0.107 ns to +2.68 ns (run 2, flow
report). The first version also carried the D pin of the APB side's reset synchronizer, whose
crossing budget is 5 ns, and missed it by 0.76 ns, so only reset and set pins hang on the tree
now. Its upper branches span most of the die, and about 15 of its pins are over the slew limit
at ss after routing. Repeaters every 400 um on those branches (run 4) left one of them over,
but they moved the placement, so they are not in the final scripts.

Holding the read-data registers in a strip 12 um deep along each SRAM face crowded the pin
access at the face and the mouths of channel A, and global routing failed with overflow. The
router counted 642 nets that had to leave the box from (993.6, 6.9) to (1662.9, 538.2) um,
around ``u_coef0`` and ``u_coef2``, against 546 tracks across its edge, and the worst spot
reached 176% of capacity at the first column gap above the spine.

Each register is now moved after global placement to one row outside its own ``dout0`` pin,
and legalized there, which spreads them along the face. Global routing then passed with 6% of
the die over capacity, against 11% at the baseline.

The slew misses that are left sit on nets that the antenna repair split after the last repair
before routing, on the reset tree's upper branches and on a few SRAM address nets. Margins of
30% on slew and 20% on capacitance in the repairs before routing (run 4) moved the placement,
and the clock tree came out 0.3 ns later. The same margins on the global routes alone, with a
repair after the antenna repair (run 6), added 906 buffers in the channels and lost 2.2 ns of
setup at ss. Two inverters in parallel at each trunk stage (run 5) put two drivers on each
trunk net, and the tree builder had not finished after 6 minutes, against under one minute
otherwise. The ECO repair on routed wires undid each of its rounds in runs 3 and 4, since each
lost setup slack or broke more limits than it mended (31 pins over at the start of run 3's
round, 53 after it).

A plain repair after the antenna repair (run 7) fixed most of those nets, and the ECO step then
kept one of its rounds. Sign-off on run 7 showed 89, 17 and 3 slew pins at ss, tt and
ff, no capacitance pin, core_clk at 4.455 ns and 0.489 ns, but setup at ss failed by 0.180 ns on
12 endpoints (``u_pfb.u_mac.tap_coef[2][7]`` to ``nibble_q[2][1][14]``), where the flow's own
extraction read +0.023 ns. We kept run 3, which meets every timing check.

Run 3 is the layout in the build folder. The flow is repeatable: built again from the same
scripts, it gave the same clock report and the same slack to the picosecond. Sign-off on it
(``signoff run --only slack,electrical,clocks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - slack
     - pass, 42 of 42
     - setup +0.048 ns (func, ss), hold +0.087 ns (ff), recovery met
   * - clocks
     - pass, 40 of 40
     - core_clk latency 4.466 ns, skew 0.560 ns, port skew 0.258 ns, clock-pin slew 143 ps at tt
   * - electrical
     - fail, 11 of 19
     - 100 slew pins over at ss (worst 3.49 ns, ``antbuf35341/A``), 46 at tt, 20 at ff;
       2 capacitance pins at ss (``rebuffer4396/Y`` 584 fF against 361 fF)

No SRAM ``dout0`` pin is over its 27.6 fF limit any more (``u_fftbuf`` ``dout0[19]`` was 41 fF),
and the scan_in hold miss of 25 ps is gone.

Not checked here: the whole sign-off, DRC and LVS of the GDS, IR drop, and the scan_en tree,
which repair has turned into inverter pairs and which the flow does not rebuild or protect.

Slew and load limits after routing
----------------------------------

Run 3 passed every timing check but left 100 pins over the 1.0 ns slew limit at ss (46 at tt,
20 at ff) and two drivers over their capacitance limit. Nearly all of the nets behind them cross
a row of SRAMs. The driver sits on one side of a macro and the load on the other, 430 to 800 um
apart. No signal layer passes over the SRAMs, so the router takes these nets round through the
40 um column gaps, which are the most crowded part of the die. Two examples from sign-off's
extraction of run 3::

    net4396                   rebuffer4396 (inv_4) at (1659, 960), antbuf35341/A at (1651, 508)
                              wire 0.579 pF, 3.49 ns at the load
    core_reset_tree_124_net   buf_8 at (603, 1536), 27 reset pins, 12 of them below u_hist4
                              wire 0.381 pF, 1.76 ns at the far pins

The repairs before routing time such nets on estimates, which see a path of about 450 um. In
the ECO step, the repair on routed wires counted 93 pins over a limit, but the repair_design
call inside it found only 7, and each of its rounds was undone because it lost setup slack
(-0.164 ns after a round that brought the count down to 53). The antenna repair's repeaters
(``antbuf*``) are only where its split happened to fall on such a net. The reset tree's leaves
and upper branches cross the SRAMs for the same reason, since its bisection by location does
not know about the macros. The SRAM address nets in the old list were the same kind of net.

The fix is a pass in the ECO step, after the repair on routed wires (``tools/eco_repair.tcl``).
It extracts and lists the nets over the limits. It sizes each driver up to the largest
inverter or buffer of its kind, and where the driver is already the largest it puts a
``buf_16`` halfway to loads that lie over 400 um away. Only the changed cells are legalized,
with every other cell locked. The listed nets are then routed again with a bound on their
length, which has the router take them first and keeps them from going far round. Nets are
picked against 0.85 ns rather than 1.0, because sign-off's extraction reads these long detours
up to a fifth slower than the flow's own (1.418 ns against 1.19 at ``core_reset_tree_253/A``).
We kept the fix out of the placement, since run 4 showed that any change there moves the clock
tree.

All runs below start from the routed database of run 3 and redo only the ECO and finish steps.
Sign-off figures come from ``signoff run --only slack,electrical,clocks`` on each run's DEF and
GDS. The flow's WNS and TNS are its own, on extracted wires after the ECO step.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Slew pins ss / tt / ff
     - Capacitance pins
     - Setup ss (flow WNS / TNS)
     - Hold ss / ff
     - core_clk latency, skew
   * - 3
     - as before
     - 100 / 46 / 20
     - 2
     - +0.048 (-0.040 / -0.079)
     - 0.475 / 0.087
     - 4.466, 0.560
   * - 8
     - drivers sized up and nets routed again with a length bound, picked at 1.0 ns
     - 21 / 1 / 0
     - 0
     - +0.049 (-0.036 / -0.072)
     - 0.481 / 0.112
     - 4.457, 0.511
   * - 9
     - run 8, picked at 0.85 ns, with repeaters behind the largest drivers (45 nets, 29
       drivers sized up, 21 repeaters)
     - 5 / 0 / 0
     - 0
     - +0.043 (-0.037 / -0.074)
     - 0.454 / 0.113
     - 4.460, 0.520
   * - 10
     - run 9 picked at 0.8 ns, any cell kind sized up, and a second pass
     - 4 / 2 / 0
     - 1
     - +0.039 (-0.041 / -0.081)
     - 0.461 / 0.114
     - 4.459, 0.521

Run 9 is the layout in ``build/flow_try`` and the scripts give it again: built twice, the ECO
step wrote the same routed database. Every timing and clock check passes on it, and the
electrical check fails on five pins at ss only::

    rebuffer7764/A       1.368 ns    driven by u_msg_buf._1206_ (a32oi_1)
    rebuffer6129/A       1.186 ns    driven by rebuffer13616 (clkinv_16), 688 um
    rebuffer10075/A      1.088 ns    driven by rebuffer10074 (clkinv_16)
    rebuffer27295/A      1.044 ns    driven by rebuffer6360 (clkinv_16)

``u_msg_buf._1206_`` was not over the limit before the pass: its net was pushed round by the
nets that were routed again in front of it, near the top edge of ``u_coef0``. The three
``clkinv_16`` nets read under 0.85 ns in the flow. Run 10 took those, but its second pass
pushed another ``u_msg_buf`` net (``_1259_``, 2.0 ns and 37 fF against 26.6) over in the same
place, so we kept run 9.

Two other tries were stopped. Routing the long nets on met3 and met4 only left the detailed
router between 290 and 740 violations an iteration without converging. The first runs with
repeaters stopped on the reset tree's dont_touch (ODB-0368) and on repeaters that the script
had left locked and unlegalized (DRT-0073, no access point).

What is left: the five pins above. A lasting cure is to keep long nets from crossing the SRAM
rows before routing, with the reset tree bisected along the rows and channels and the repair at
placement told about the detours, but that changes the placement and must be checked against
the clock targets again. Not checked on these runs: the whole sign-off, DRC and LVS of the GDS,
antenna rules at sign-off (the flow's check_antennas found none) and IR drop.
