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
