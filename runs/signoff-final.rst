Whole sign-off of the current layout
====================================

This run read the layout built from commit bb174bd: the first layout with the slew repair on
routed nets in the ECO stage and with scan chains kept off synchronizer first stages. It took 39
minutes on 10 cores and recorded its figures in ``signoff.csv``. The report's lines are in
``signoff-final.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - First whole run (6976bf0)
     - This run (bb174bd)
   * - structure, crossings
     - fail (unread address bits, 1,822 unlisted crossings)
     - pass
   * - antenna
     - 1 net (ratio 1,692)
     - pass
   * - parasitics, power, ir
     - fail, error (bracketed port-buffer names)
     - pass (IR drop 0.034%)
   * - slew at ss
     - 100 pins over, worst 3.49 ns
     - 10 pins over, worst 1.229 ns
   * - capacitance
     - 2 pins over
     - none
   * - setup at ss
     - +0.048 ns
     - -0.093 ns on 2 endpoints
   * - hold at ff
     - +0.087 ns
     - +0.115 ns
   * - clock-pin slew at tt
     - pass
     - 3 pins at 155 ps
   * - DRC
     - pass
     - 2 ct.1_b markers

The scan fix re-ran placement, so the two runs do not share a placement. Setup and the clock
slew moved with it: the two failing endpoints are in the filter-bank multiply (``u_pfb.u_mac``)
and the three slow clock pins sit under one leaf of the halfband's tree. The DRC markers are two
mcon shapes over 0.17 um at one spot (758.65, 907.03). These four items, and the project's clock
report on ``core_clk`` at ss (insertion 5.195 ns against 4.5, skew 0.602 ns against 0.6), are
open in ``signoff/pending``. Not tried yet: an ECO round aimed at the two endpoints and the DRC
spot, and a reset tree bisected along the rows so that its branches stop crossing the SRAMs.

Own checks on the same layout
-----------------------------

``make -k -j4 checks`` ran on the same layout and took 34 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Gray-bus report
     - pass at ss and ff in both modes, worst bit 1.058 ns, worst spread 0.282 ns
   * - clock report
     - ``core_clk`` at ss: insertion 5.195 ns, skew 0.602 ns (miss), tt and ff pass, every
       lane and APB tree passes
   * - scan shift
     - all 21 chains shift
   * - four-state reset
     - no control output unknown in the RTL, the synthesized and the final netlist
   * - equivalence, synthesized netlist
     - equivalent in 47 s
   * - equivalence, final netlist
     - undecided after 1,795 s, 45 compare points open (bits 15 to 22 of ``_8810_``)
