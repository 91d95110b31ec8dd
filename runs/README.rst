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
