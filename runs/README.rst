Runs
====

One row per run that decided something. Timing is at ss in the ``func`` mode. Records of each
run are in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area, utilization
     - Record
   * - placement 5, ``BAND_TAPS`` = 64
     - 3dc2960
     - detailed placement
     - +0.262
     - 0
     - not timed
     - 3,362 edges in a global-route probe
     - not routed
     - 109,052 cells, 54.8%
     - placement-first.rst
   * - first routing, ``BAND_TAPS`` = 28
     - 5a361db
     - GDS
     - -0.908
     - -86.3
     - +0.103 (ff)
     - 11% of the die over capacity
     - 0
     - 88,790 cells, 58.6% routed
     - layout-closure.rst
   * - closure run 3, pipelined filter bank and FFT
     - 6976bf0
     - GDS
     - -0.040
     - -0.079
     - +0.070 (ff)
     - 6% of the die over capacity
     - 0
     - 94,094 cells, 53.2% placed, 57.0% routed
     - layout-closure.rst
   * - first whole sign-off, on closure run 3
     - 6976bf0
     - sign-off
     - +0.048 (sign-off)
     - 0
     - +0.087 (ff, sign-off)
     - none at global route
     - 0 (router), DRC and LVS pass
     - 94,094 cells
     - signoff-first-full.rst
   * - slew repair on routed nets (side build, run 9)
     - 476aa17
     - GDS
     - +0.043 (sign-off)
     - 0
     - +0.113 (ff, sign-off)
     - none at global route
     - 0 (router)
     - 94,094 cells
     - layout-closure.rst
   * - whole sign-off of the current layout
     - bb174bd
     - sign-off
     - -0.093 (sign-off)
     - -0.14
     - +0.115 (ff, sign-off)
     - none at global route
     - 2 (deck, ct.1_b), LVS passes
     - 94,094 cells, 53.2% placed
     - signoff-final.rst
   * - run A: root at the balance point, old netlist
     - 62bd337 (flow), bb174bd (RTL)
     - GDS
     - -0.063 (sign-off)
     - -0.12
     - +0.097 (sign-off)
     - 5,073 tracks, no edge short
     - 0 (router)
     - 94,094 cells
     - closure-frozen.rst
   * - run 1: recoded MAC
     - 0cf87ae
     - global route (failed)
     - not timed
     - not timed
     - not timed
     - 61 edges short after repair
     - not routed
     - 93,678 cells
     - closure-frozen.rst
   * - run 2: no repair at global route
     - 0cf87ae
     - ECO (stopped)
     - -3.942 (ours)
     - -125.5
     - +0.021
     - 5,506 tracks, no edge short
     - 0 (router)
     - 93,678 cells
     - closure-frozen.rst
   * - run 3: inclusive region for the MAC
     - 0cf87ae
     - global route (failed)
     - not timed
     - not timed
     - not timed
     - 40,575 tracks, 16,015 edges short
     - not routed
     - 93,678 cells
     - closure-frozen.rst
   * - run 5: MAC cells pulled into channel B
     - 62bd337
     - GDS
     - -0.315 (sign-off)
     - -1.77
     - +0.107 (sign-off)
     - 1,205 tracks after repair, no edge short
     - 0 (router)
     - 93,678 cells
     - closure-frozen.rst
   * - run 5b: ECO to a 0.3 ns margin
     - 0b79208
     - GDS
     - -0.091 (sign-off)
     - -0.11
     - +0.122 (sign-off)
     - as run 5
     - 0 (router), no long mcon
     - 93,678 cells
     - closure-frozen.rst
   * - run 5c: ECO with extra rounds
     - 283e506
     - GDS
     - -0.099 (sign-off)
     - -0.10
     - +0.093 (sign-off)
     - as run 5
     - 0 (router)
     - 93,678 cells
     - closure-frozen.rst
   * - run 7d: register-file read hold, two ECO slew passes (release layout)
     - 15178f5
     - GDS
     - -0.2245 (sign-off)
     - -0.42
     - +0.072 (ff, sign-off)
     - 1,368 tracks after repair, no edge short
     - 0 (router)
     - 93,176 cells, 54.0% placed
     - closure-frozen.rst, signoff-release.rst
   * - r11a: chains from their ports, SRAM output buffers, ECO on the maximum-RC rules
     - none (scripts before 42a4a86)
     - GDS
     - -0.158 (sign-off, slack and electrical only)
     - -0.70
     - +0.098 (sign-off)
     - not recorded
     - 0 (router)
     - 93,176 cells
     - correlation.rst
   * - r11b: fitted wire RC at every step, ECO on the sign-off's extractor
     - none (scripts of e688067 without the ECO's sizing)
     - GDS
     - -0.1649 (sign-off, slack and electrical only)
     - -0.32
     - +0.060 (sign-off)
     - 354 tracks after repair
     - 0 (router)
     - 93,176 cells, 54.4% placed
     - correlation.rst
   * - r11c: ECO sizing of slow stages, on r11b's route
     - d648aee
     - sign-off
     - +0.101 (sign-off)
     - 0
     - +0.060 (sign-off)
     - as r11b
     - 0 (router), 2 ct.1_b markers (sign-off)
     - 93,176 cells, 54.4% placed
     - signoff-release-1.1.rst
   * - r11d: mcon blockages at the set flip-flops (release 1.1 layout)
     - 095e0f1
     - sign-off
     - +0.101 (sign-off)
     - 0
     - +0.039 (ff, sign-off)
     - as r11b
     - 0 (router), DRC and LVS pass
     - 93,176 cells, 54.4% placed
     - signoff-release-1.1.rst
   * - a64: release tree with gates split at 64 registers (tree trial, 4 threads)
     - 4efba7d with a variant of ``flow/clock_gates.tcl``
     - detailed route, no ECO
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - release placement
     - clock-tree-third.rst
   * - c3 and c5: taps by construction, builder below them (tree trials, 4 threads)
     - 4efba7d with the variant files of e04535d
     - detailed route, no ECO
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - release placement
     - clock-tree-third.rst
   * - r12a: tap distribution, routes unbounded
     - e04535d without 69427a5's bounds
     - ECO
     - -0.076 (ECO, sign-off extraction)
     - -0.076
     - +0.120 (ff, ECO)
     - not read
     - 0 (router)
     - 93,176 cells, 54.4% placed
     - clock-tree-third.rst
   * - r12b: tap distribution with route bounds (release 1.2 layout)
     - e04535d
     - sign-off
     - +0.133 (sign-off)
     - 0
     - +0.096 (ff, sign-off)
     - total congestion 8,034 after the repair's reroute, detailed route clean
     - 0 (router), DRC and LVS pass
     - 93,176 cells, 54.4% placed, 1.318 mm2 of cells
     - signoff-release-1.2.rst
   * - CI on a clean clone (``.ci/run``, ``make -j2 test``), 29 min 45 s
     - d5e18dc
     - routed layout's sign-off subset
     - +0.133 (sign-off)
     - 0
     - +0.096 (ff, sign-off)
     - as r12b
     - 0 (router)
     - same final DEF as r12b
     - ci-time.rst
   * - e1: capture cancel ECO, every touched net routed anew
     - 448df02 with the first ECO script
     - ECO routed, GDS
     - not timed
     - not timed
     - not timed
     - none
     - 0 (router)
     - 21 cells added, 965 nets rerouted
     - eco-capture-cancel.rst
   * - e2: ECO with every untouched net held as special wiring (five rounds)
     - 448df02 with the held-wiring scripts
     - detailed route, not closed
     - not timed
     - not timed
     - not timed
     - none
     - 54 to 1,752 on free nets
     - 21 cells added
     - eco-capture-cancel.rst
   * - e3: ECO keeping the wires of nets that only gained a pin
     - 448df02 with the decode at the west side
     - sign-off subset
     - -3.884 (sign-off)
     - 184 endpoints
     - not read
     - none
     - 0 (router)
     - 22 cells added, 638 untouched nets moved
     - eco-capture-cancel.rst
   * - e4: decode beside ``access_wdata[4]``, register beside the cancel term
     - 448df02 with one repeater, then two
     - sign-off subset
     - -0.152 (sign-off)
     - 1 endpoint
     - +0.096 (ff, sign-off)
     - none
     - 0 (router)
     - 24 cells added (one an antenna load), 401 nets rerouted
     - eco-capture-cancel.rst
   * - r13: capture cancel ECO, register beside the decode (release 1.3 layout)
     - d70047d
     - sign-off
     - +0.136 (sign-off)
     - 0
     - +0.096 (ff, sign-off)
     - none
     - 0 (router), DRC and LVS pass
     - 23 cells added, 378 nets rerouted
     - signoff-release-1.3.rst
   * - e5: ECO among held wiring, new cells at their first places
     - 9142999 with the cells beside their loads
     - scratch routing stopped (DRT-0073)
     - not timed
     - not timed
     - not timed
     - none
     - 23 pins without access
     - 23 cells
     - eco-capture-cancel.rst
   * - e6: held wiring, sites with free pin access, decode by the APB pins
     - 9142999 with that arrangement
     - routed, finish stopped
     - not timed
     - not timed
     - not timed
     - none
     - 0 on routed nets; antenna ratio 13,554 against 3,313
     - 23 cells, 3.8 mm detour of the register's output
     - eco-capture-cancel.rst
   * - e7: held wiring, decode beside ``cap_start``, strict pin test
     - 9142999 with that test
     - routed, cone timing
     - -0.239 (cones, ``count[2]``)
     - 1 endpoint
     - +0.307 (cones)
     - none
     - 0 on routed nets
     - 22 cells, clears up to 57 um away
     - eco-capture-cancel.rst
   * - e8: held wiring, site cost on the wire to small nets
     - 9142999 without the cell's met1 test
     - finish stopped (RCX-0577)
     - +0.047 (cones)
     - 0
     - +0.307 (cones)
     - none
     - short at the new register's RESET_B
     - 22 cells
     - eco-capture-cancel.rst
   * - r13b: ECO among held wiring, decode beside ``cap_start`` (release 1.3 layout)
     - 9142999, then 4b98803 (``make signoff`` on a clean clone)
     - sign-off
     - +0.133 (sign-off)
     - 0
     - +0.096 (ff, sign-off)
     - none
     - 0 (router), DRC and LVS pass
     - 22 cells added, 47 nets rerouted
     - signoff-release-1.3.rst
   * - r13c: one ``make signoff`` on a clean clone (release 1.3 layout, rebuilt)
     - 391c287
     - sign-off, 1 h 56 min
     - +0.133 (sign-off)
     - 0
     - +0.096 (ff, sign-off)
     - none
     - 0 (router), DRC and LVS pass
     - same final DEFs as r12b and r13b
     - signoff-release-1.3.rst
   * - CI on a clean clone (``.ci/run``, ``make -j3 test``), 34 min 11 s
     - 9408ee2
     - sign-off subsets of both routed layouts
     - +0.133 (release 1.2), +0.133 (ECO)
     - 0
     - +0.096 (ff, both)
     - as r12b and r13b
     - 0 (router)
     - same final DEFs as r12b and r13b
     - ci-time.rst
   * - CI on a clean clone (``.ci/run``, ``make -j3 test``, proofs in the other lane's slot), 31 min 35 s
     - 4f0bc71
     - sign-off subsets of both routed layouts
     - +0.133 (release 1.2), +0.133 (ECO)
     - 0
     - +0.096 (ff, both)
     - as r12b and r13b
     - 0 (router)
     - same final DEFs as r12b and r13b
     - ci-time.rst
   * - CI on a clean clone (``.ci/run``, ``make -j3 test``, proofs in the other lane's slot), 36 min 44 s
     - 391c287
     - sign-off subsets of both routed layouts
     - +0.133 (release 1.2), +0.133 (ECO)
     - 0
     - +0.096 (ff, both)
     - as r12b and r13b
     - 0 (router)
     - same final DEFs as r12b and r13b
     - ci-time.rst
   * - r13d: one ``make signoff`` on a clean clone, bench run ``test=bandtaps`` added (release 1.3 layout, rebuilt)
     - ca41e7e
     - sign-off, 2 h 4 min
     - +0.133 (sign-off)
     - 0
     - +0.096 (ff, sign-off)
     - none
     - 0 (router), DRC and LVS pass
     - same final DEFs as r12b, r13b and r13c
     - signoff-release-1.3.rst
   * - CI on a clean clone (``.ci/run``, ``make -j3 test``, bench run ``test=bandtaps`` added), 39 min 24 s
     - 32d8702
     - sign-off subsets of both routed layouts
     - +0.133 (release 1.2), +0.133 (ECO)
     - 0
     - +0.096 (ff, both)
     - as r12b and r13b
     - 0 (router)
     - same final DEFs as r12b and r13b
     - ci-time.rst
   * - h13: ``make handoff-notes`` from an empty build folder (both layouts rebuilt, hand-off views, figures of the integration notes)
     - a19b355
     - hand-off views, 52 min 7 s
     - +0.133 (hand-off timing)
     - 0
     - +0.096 (ff, hand-off timing)
     - as r13d
     - not run
     - same final DEFs as r12b and r13b
     - handoff-release-1.3.rst
   * - CI on a clean clone (``.ci/run``, ``make -j3 test``, new machine), 49 min 3 s
     - a8c2d6f
     - sign-off subsets of both routed layouts
     - +0.133 (release 1.2), +0.133 (ECO)
     - 0
     - +0.096 (ff, both)
     - as r12b and r13b
     - 0 (router)
     - same final DEFs as r12b and r13b
     - ci-time.rst
