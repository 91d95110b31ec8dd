Release 1.1 run
===============

``make layout`` built the layout of commit 095e0f1, and the whole sign-off ran on it with
``signoff run signoff/aisrx.toml -j 10 --record`` in 37 min 59 s: **SIGNOFF PASS**, 29 checks
passed and five not applicable (``signoff-release-1.1.txt``, figures in ``signoff.csv``).
``make -j4 checks``, ``make handoff`` and ``scripts/correlation.py`` used the same layout, whose
final DEF has the SHA-256 ``25a800c3e510604fe4775299f5dbd311d98961bd3f0d9d310e407b8aceabea3f``.
``.ci/run`` on a clean clone of commit 1d8080c, with an empty HOME, passed in 44 min 21 s and
built a final DEF with the same SHA-256, so the layout repeats exactly from the committed files.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 546 s
   PASS  slack        42 of 42 items passed, 573 s
   PASS  clocks       40 of 40 items passed, 884 s
   PASS  drc          3 of 3 items passed, 2264 s
   figures: ... setup_slack_ns=0.10124 hold_slack_ns=0.039446 ...
   SIGNOFF PASS aisrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at ss runs in the NCO mixer (``u_nco_mix.low_q[1][23]``, +0.101 ns), the
worst hold path at ff from the FFT kernel into a message slot's scan input (+0.039 ns). The
clock-pin slew at tt is 116 ps at most. Static IR drop is 0.034% on VDD (an estimate, see the
README).

The project's checks on the same layout: the Gray-bus report passes at ss and ff in both modes
(worst bit 0.934 ns, spread 0.127 ns), scan shift passes through all 21 chains, the four-state
reset simulation passes on the RTL and both netlists, both equivalence proofs decide equal (38 s
and 9 s), and the floorplan and scan check passes (utilization 54.4%, chain heads and tails 19
to 435 um from their ports, the APB chain 1,633 and 1,582 um). The hand-off check passes, and
OpenSTA reads every hand-off SDC clean, with +0.101 ns of setup at ss and +0.039 ns of hold at ff
in ``func``, as the sign-off does. The clock report fails at ss on ``core_clk``:

.. code-block:: text

   clock       flops  gated macros    pins   min_ns   max_ns skew_ns  target  insert  slew_ns   limit  status
   core_clk     5852  11635     14   22399    4.713    5.464   0.750     0.6     4.5    0.505       -  MISS
   lane_clk3      35    416      0    1057    2.712    3.189   0.477     0.5     3.5    0.535       -  ok
   apb_clk        88      0      0     105    2.127    2.140   0.013     0.8       -    0.456       -  ok

At tt (3.105 and 0.455 ns) and ff (2.060 and 0.277 ns) every tree meets its targets.

How the layout got there
------------------------

The placement and tree of this layout are those of run r11b, the first with the fitted wire RC
at every step. Its routed design began the ECO at -0.169 ns of setup (TNS -0.357 ns) and 81
pins over the slew limit. The layout tool's own repair on routed wires undid all its rounds.
The ECO's slew pass then sized or buffered 35 nets (23 repeaters), and its setup pass tried
larger sizes for the slow stages of the failing paths on the sign-off's extraction and kept 14
of them over two passes. It ended at +0.101 ns and no pin over a limit.

The first sign-off of the same ECO (layout of d648aee, run r11c) passed every check but DRC, with
two ct.1_b markers (an mcon 0.17 um too long) at one ``sdfstp_1``. The cell hides a contact under
its first ``SET_B`` port that its LEF does not declare, and the router had put its own contact
beside it. Commit 095e0f1 puts an mcon blockage over that contact in all 47 set flip-flops
before detailed routing and removes them after the ECO; the DRC then passed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (15178f5)
     - Release 1.1 (095e0f1)
   * - setup at ss
     - -0.2245 ns, 5 endpoints (``scan_in[4]``)
     - +0.101 ns
   * - hold, worst
     - +0.072 ns (ff)
     - +0.039 ns (ff)
   * - slew over 1.0 ns at ss
     - 5 pins, 1.035 ns
     - none
   * - load over the limit
     - one SRAM output, 36.3 fF
     - none
   * - DRC
     - clean
     - clean (two ct.1_b markers in r11c, closed)
   * - ``core_clk`` at ss, insertion and skew
     - 5.366 ns, 0.652 ns
     - 5.464 ns, 0.750 ns
   * - flow against sign-off, 42 items
     - not measured (the ECO read the worst path 0.26 ns faster)
     - 42 of 42 equal
   * - chain 4, head from its port
     - about 2.5 mm
     - 170 um
   * - instances in the hand-off netlist
     - 114,419, 193 antenna diodes
     - 118,024, 94 antenna diodes

Correlation table
-----------------

``scripts/correlation.py`` on this layout, flow SPEF from the ECO's last extraction (``5_4_eco_after``),
gives every item equal to the sign-off's, since both come from the same extractor and rules
(``correlation.rst`` explains the method and what the flow's other steps still read):

.. code-block:: text

   item               pin                                                       flow   signoff     diff
   setup slack        u_nco_mix.low_q[1][23]$_DFF_P_/D                        0.1012    0.1012   0.0000
   setup slack        u_bsel.low_q[5][23]$_DFF_P_/D                           0.1113    0.1113   0.0000
   setup slack        u_pfb.u_mac.low_sum_i[25]$_DFF_P_/D                     0.1373    0.1373   0.0000
   slew               u_pfb.u_coef0.u_macro/wmask0[3]                         0.6242    0.6242   0.0000
   core_clk latency   earliest sink                                           4.7130    4.7130   0.0000
   core_clk latency   latest sink                                             5.4640    5.4640   0.0000
   42 of 42 within 3% or 30 ps

The sign-off's slew report lists only pins over a limit, and with no cell pin over 1.0 ns its 20
worst are SRAM address and mask pins, reported against their own 0.04 ns limit and held to the
constraints' 1.0 ns under ``[[timing.macro_pin]]``.

Not run on this layout
----------------------

The testbench's netlist runs (unit delay, SDF at ss and ff, and the Verilator zero-delay build)
and their latency histograms were not repeated; ``latency.rst`` gives them for the release 1.0
netlists. The RTL did not change, and the sign-off's gate-level simulation passed on this
netlist.
