First full-size placements
==========================

Five placements of the full RTL at ``BAND_TAPS`` = 64 decided the floorplan settings. Each ran
synthesis, floorplan and placement with 8 threads. Timing is at ss in the ``func`` mode with
ideal clocks, scan flip-flops swapped in, 5% derates and 0.3 ns of setup uncertainty. The RTL
shrank from 118,057 to 109,052 cells between runs 1 and 4 as the units were tightened.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Utilization
     - WNS (ns)
     - Slew misses
     - Congestion (edges / tracks over)
   * - 1
     - first full run
     - 64.4%
     - +0.23
     - 238
     - not measured
   * - 2
     - repair buffers join the ingress fence, no repair before placement
     - 62.9%
     - +0.46
     - 0
     - not measured
   * - 3
     - global placement without timing
     - 62.6%
     - +0.30
     - 149
     - not measured (reverted)
   * - 4
     - slew limit 1.0 ns, ``scan_en`` without hold repair in the flow constraints, die from 1.41 mm2 of cells
     - 54.4%
     - +0.214
     - 0
     - 6,696 / 17,642
   * - 5
     - soft blockages over the SRAM column gaps
     - 54.8%
     - +0.262
     - 0
     - 3,362 / 4,943

Causes and fixes
----------------

The repair before placement sized cells on wire-load guesses and added 0.18 mm2 of area, so
we give it no slack margin to work on and leave repair to the placer. New repair buffers joined
no group, so the ingress fence pushed them away from the nets they were meant to fix. They now
join the fence. Hold repair strung ``scan_en`` through more than 70 buffers, so the flow's own
constraints leave it free until the scan enable gets its tree. With a 0.5 ns slew limit the
repair during global placement added 18.7% of cell area, and 1.0 ns removed that without a
single slew miss.

Run 4 moved the die to 3,239 x 2,160 um (6.996 mm2) to keep 55% utilization with the larger
cell area, and its global-route probe then showed congestion at the mouths of the SRAM column
gaps, where the placer had packed logic. Soft blockages over the gaps in run 5 cut the
overflowing edges by half and the missing tracks by 72%.

In run 5 the worst paths lie inside their units: band-select (+0.262 ns, five ``fa_1`` cells
of about 0.92 ns each in a row), FFT (+0.264), correction (+0.272), mixer (+0.383) and filter
bank (+0.385). Not run at this stage: clock trees, hold, routing, power grid and IR drop.
