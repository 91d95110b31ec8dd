Closure of the frozen design
============================

These runs took the layout of the frozen RTL from the four failures of the last whole sign-off
(setup, slew, clock-pin slew and DRC, with the core clock and the final-netlist proof open
beside them) towards a clean sign-off. The RTL changed in three places, each for a report or a
finding: the filter-bank MAC's nibble stage (the setup miss), the stream queue's read index
(the unknown value in the equivalence proof) and the register file's read rule (a review
finding). Clock-tree figures are the project's clock report at ss, late arrivals with the 5%
derate, on extracted parasitics; tree-step figures are the tree builder's own estimate at the
slow corner, the mean of early and late, without derate.

Clock tree at the tree step
---------------------------

The last whole sign-off read ``core_clk`` at 5.195 ns insertion and 0.602 ns skew. The path to
its latest register crossed a trunk of 1.42 ns to the root at the die centre, two inverters, the
FFT kernel's clock gate and five more levels below that gate, whose 1,012 registers spread over
2,200 x 700 um of channel A and the spine. We tried the tree variants below on the placement of
commit bb174bd, four threads, each from the same placed database.

.. list-table::
   :header-rows: 1

   * - Variant
     - Latest (ns)
     - Skew (ns)
   * - as built: root at the die centre, clock-pin slew 0.2 ns
     - 4.183
     - 0.228
   * - root at x = 700, 1,000 or 1,330 um on the spine
     - 4.033, 4.179, 4.063
     - 0.231, 0.255, 0.237
   * - root at 1,330 um, clock-pin slew 0.18 ns
     - 4.021
     - 0.213
   * - gates split by location into groups within 150 or 250 um
     - 4.343, 4.410
     - 0.362, 0.252
   * - gates split into groups of at most 24 registers, gated nets fixed
     - 4.366
     - 0.291
   * - 73 or 124 fixed ``clkbuf_16`` taps at cluster centres, builder below and above them
     - 4.614, 4.588
     - 0.299, 0.234
   * - shorter buffer distance (400 um), other cluster sizes, strong cells only, no timing
     - 4.01 to 5.34
     - 0.20 to 0.39

Only the root's place and the sharper clock-pin slew helped. Copies of gates and fixed taps
made the tree deeper, because the builder put a buffer and a leaf level below every copy and
padded every other branch to match. We kept the root at the balance point (x = 1,333 um, where
the way to the east end of channel B equals the way to the top of the west strip) and the
0.18 ns aim, which also answers the 155 ps clock-pin slew at tt.

Routed, the estimate did not hold. Three trees routed without ECO from the same placement read:

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Skew (ns)
   * - root at 1,333 um, slew 0.18 ns
     - 4.964
     - 0.559
   * - the same, gates copied by region
     - 5.119
     - 0.414
   * - the same, one fixed tap per region as well
     - 5.123
     - 0.614

The full flow with the first of these at eight threads (run A) gave 5.853 ns and 1.299 ns. One
leaf buffer in channel A drove a leaf at the edge of the spine across the X2 row, and the
router took that net round through a column gap: 0.65 pF and 0.97 ns of slew. The same cause
had made 0.6 ns of the routed skew before. We therefore copy a clock gate once for each region
its registers lie in (44 gates on the new netlist), and the reset tree got a subtree per region
for the same reason.

The new netlist, and the filter-bank MAC
----------------------------------------

With the recoded MAC (radix-4 digits in the tap stage) global placement changed a great deal:
the FFT moved wholly into the spine and the demodulator split between the spine and channel B.
The global route then failed twice (run 1 and every variant of its repair margin and layer
reserves): after the repair at global route added 350 to 900 buffers, the incremental routes
kept 7,300 to 9,200 tracks of overflow, and the router rerouted every net and stopped with 61
gcell edges short of tracks in channels A and B. Without that repair (run 2) the layout routed
with no violation in 66 s, but setup at ss was -3.94 ns on the MAC's lane sums: about 400 of its
10,700 cells sat in the spine, and their nets, routed round the Y1 row, reached 0.6 pF. An
inclusive region for the MAC (run 3) kept every other unit out of channel B and crowded the
front end, and the global route ended with 40,000 tracks of overflow.

The fix that held moves the MAC's stray cells into channel B right after global placement, at
their own x, before anything is legalized or stitched (508 cells on this netlist), and lets the
global route end crowded after its repair, with reserves of 0.20 and 0.15 on met1 and met2.
Run 5 then routed in 73 s with no violation, and the overflow after repair was 1,205 tracks.

.. list-table:: Run 5 against the last whole sign-off
   :header-rows: 1

   * - Figure
     - Before (bb174bd layout)
     - Run 5
   * - core_clk insertion, skew at ss
     - 5.195, 0.602 ns
     - 4.379, 0.548 ns
   * - setup at ss, func (sign-off)
     - -0.093 ns, 2 endpoints (MAC)
     - -0.315 ns, 16 endpoints (capture tap)
   * - slew over 1.0 ns at ss
     - 10 pins, worst 1.229 ns
     - 6 pins, worst 1.035 ns

The remaining setup miss is in ``u_cap_tap`` (``tap_count`` to ``cap_word``), whose cells lie
in the front end and in channel A. Our extraction in the ECO read -0.051 ns there and sign-off's
-0.315 ns, so the ECO now repairs setup to a margin of 0.3 ns over its own extraction and picks
slew nets against 0.8 ns instead of 0.85 ns.

The register file's read path, and the release layout
-----------------------------------------------------

Run 5b, with the ECO's margin, left 3 endpoints at -0.091 ns, all on the register file's read
mux (``access_addr`` to ``ack_rdata``), which gathers registers from across the die in one cycle
behind the response mux and the error zeroing. Our extraction read that path 0.35 ns faster
than sign-off's, so no ECO margin was going to reach it. A plain read now loads the mux into a
hold register at the end of ACCESS and answers from it a core cycle later (commit aaddb33).

The new netlist placed differently again, and its ECO changed little: every repair round on
routed wires was undone, as each lost more in total slack, hold or limits than it won. Extra
rounds and rounds for any gain (run 7b) made no difference to the result. The slew pass picked
77 nets and its reroute left two violations, which a second router call cleared (run 7c), and a
second slew pass (run 7d) put repeaters where the first had only sized the driver. Sign-off on
the layout of run 7d:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7c
     - Run 7d (release layout)
   * - setup at ss, func
     - -0.222 ns, 5 endpoints
     - -0.2245 ns, 5 endpoints
   * - slew over 1.0 ns at ss
     - 8 pins, worst 2.023 ns (message buffer din0[0])
     - 5 pins, worst 1.035 ns
   * - slew at tt, ff
     - 3 and 2 pins
     - none
   * - load over the limit
     - one SRAM output, 36.3 fF (27.56)
     - the same
   * - core_clk insertion, skew at ss (clock report)
     - not measured
     - 5.366, 0.652 ns

The setup miss is a scan input: ``scan_in[4]`` reaches the scan data pin of a message-store
register in channel A, about 2.5 mm from the pin, under the functional input budget of 4.9 ns.
Earlier layouts met it by chance; the chain's head lies wherever the stitching by location put
it. The SRAM load is one coefficient output whose net to its pipeline register detours round the
row; the ECO adds repeaters only where a driver can be sized up or its loads lie over 400 um
away, and neither holds for a macro pin. Both, and the five slews at 1.035 ns, are open in
``signoff/pending``.

The core clock missed again on this layout (5.366 ns and 0.652 ns), where run 5 had met it. Its
latest sink sits under eight builder levels, of ``clkbuf_8`` and ``clkbuf_4`` cells with slews
up to 0.47 ns, below a gate copy in the west strip. The root's place and the region copies of
the gates removed the SRAM-row crossings, but the builder still balances every sink to its
deepest branch, and that depth moves by a nanosecond between placements. A tree that is built
to equal wire lengths by construction, with the builder below fixed taps, is what remains to
try; the taps we tried let the builder build above them as well and made the tree deeper.

DRC rule ct.1_b
---------------

The two markers of the last whole sign-off were one shape: a router via from li1 to met1
(``VIA_L1M1_PR``, 758.50 to 758.67 um) that overlapped the contact drawn inside an
``sdfstp_2`` cell (758.63 to 758.80 um) on its ``SET_B`` pin, so the merged contact was 0.30 um
long. The net was a reset branch that the ECO had routed again. The router took the pin from li1
at an access point 0.13 um off the cell's own contact, where the pin's met1 shape lies. No later
layout had such a shape, and the release run's DRC passes. We did not find a router setting that
rules such an access point out, so a layout whose ECO reroutes a set pin can show it again.

Surviving mutants
-----------------

Of the four survivors, 24 (hb1's output valid never reset) is now caught by the workload run,
which resets the core in test mode at a cycle where hb1 presents an output. 99 and 105 change no
port or register, and 27 shows at a port only after a whole AIS slot; each is caught by a check of
the specification's internal rules bound into the bench (``tests/unit/aisrx_rules``), which
``make unit`` runs and the sign-off does not. The sign-off's draw still reports 27, 99 and 105 as
survivors, within its bars.
