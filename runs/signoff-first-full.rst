First whole sign-off
====================

The first whole run of ``signoff run signoff/aisrx.toml`` read the layout of closure run 3
(commit 6976bf0, 94,094 synthesized cells, die 3,166.2 x 2,110.7 um) and took 37 minutes on 10
cores. The verdict was SIGNOFF FAIL with 22 checks passed, among them slack in both modes at
every corner (setup +0.048 ns, hold +0.087 ns), clocks, DRC, LVS, gate-level simulation,
equivalence, coverage and mutants. The report's lines are in ``signoff-first-full.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - What failed
     - Cause
     - Fix
   * - structure
     - ``apb_paddr[1:0]`` unread
     - registers are word aligned, as the interface specification states
     - listed under ``[[allow]]`` with that reason
   * - crossings
     - 1,822 crossings without an entry, then one scan chain ending on ``u_rd_sync.meta[4]``
     - no ``[[crossing]]`` entries yet; the stitcher's test for synchronizer first stages did
       not match escaped instance names (``meta\[4\]``), so chain 16 ended on one
     - entries for every scheme; the stitcher's pattern accepts escaped brackets
   * - parasitics, power, ir
     - 24 nets with partial parasitics; power could not match ``scan_in\[2\]_buffer``
     - the scan-in port buffers and their nets were named after the ports, brackets included,
       which the parasitics do not map back
     - buffers and nets named ``scan_in_<k>_buffer``
   * - antenna
     - one net into ``u_pfb.u_hist7`` ``addr0[6]`` at a ratio of 1,692 (limit 400)
     - a long met3 run into the SRAM pin after the last antenna repair
     - open, see the pending list
   * - electrical
     - slew over 1.0 ns on 100 pins at ss (worst 3.49 ns at an antenna buffer), capacitance on 2
     - nets split by the antenna repair after the last repair, reset-tree branches and SRAM
       address nets
     - open, see the pending list
   * - record
     - no row in ``signoff.csv``
     - first run
     - the next whole run records its figures

Not run by this check: the project's own Gray-bus and clock reports, which ran on the first
routed layout only (see the README for their runs).
