Hand-off figures of release 1.3
===============================

Run h13: ``make handoff-notes`` on commit a19b355, in a checkout whose build folder was empty (a
new machine), on 2026-12-27. It rebuilt release 1.2 and the capture cancel ECO from the committed
files, wrote the hand-off views of release 1.3, checked them, read each SDC copy in OpenSTA and
ran ``scripts/handoff_notes.py``. The make took 52 min 7 s. The integration notes carry its
figures.

Layouts (same as in runs r12b, r13b, r13c and r13d):

- release 1.2 final DEF, SHA-256 ``b09d3d58a8a0b787d87621e38ff6490c01feeee8e0da1aa476339667acaac084``
- release 1.3 final DEF, SHA-256 ``b35874bbc4f0948339ffcc7d83e6dc8529d462bf5de16dab56b6e18d589c912b``

Stage times from the log: synthesis 53 s, floorplan 10 s, placement 61 s, clock tree 69 s, global
route 52 s, detailed route 149 s, ECO of release 1.2 1,359 s, finish and GDS 44 s, synthesis of
the patched RTL 50 s, capture cancel ECO 245 s and its finish 49 s; hand-off sessions 126 to 134 s
a corner, each SDC read 72 to 89 s.

Hand-off check (excerpt of ``build/handoff/work/check.log``)::

    netlist: 36 ports (228 bits), 14 SRAMs
    slow: stream clock-to-output 4.950 to 5.642 ns (smallest slew and load) in .../aisrx_ss_100C_1v60.lib
    typical: stream clock-to-output 2.756 to 3.116 ns (smallest slew and load) in .../aisrx_tt_025C_1v80.lib
    fast: stream clock-to-output 1.826 to 2.044 ns (smallest slew and load) in .../aisrx_ff_n40C_1v95.lib
    spef ss_100C_1v60: 125344 nets, 1390.3 pF in all
    sdc func: 16 exception lines, each with its reason, 6 reference registers, nothing sourced
    sdc shift: 16 exception lines, each with its reason, 6 reference registers, nothing sourced
    lane pins: 60 rows, as routed
    handoff check: PASS

Excerpts of ``build/handoff/notes/figures.rst`` (written by ``scripts/handoff_notes.py``; the
tables are shown here in rows):

::

    instances in aisrx.v: 119504, of which 14 SRAMs and 124 antenna diodes

    Clock insertion, earliest / latest / mean in ns
    clock      registers  ss_100C_1v60           tt_025C_1v80           ff_n40C_1v95
    core_clk   17488      3.252 / 4.153 / 3.679  1.858 / 2.379 / 2.101  1.270 / 1.609 / 1.426
    lane_clk0  451        1.972 / 2.366 / 2.145  1.067 / 1.289 / 1.167  0.705 / 0.854 / 0.774
    lane_clk1  451        1.884 / 2.240 / 2.047  1.010 / 1.202 / 1.102  0.653 / 0.778 / 0.716
    lane_clk2  451        1.438 / 1.821 / 1.650  0.797 / 0.993 / 0.903  0.537 / 0.653 / 0.596
    lane_clk3  451        2.370 / 2.790 / 2.571  1.293 / 1.507 / 1.400  0.843 / 1.000 / 0.917
    apb_clk    88         1.521 / 1.718 / 1.610  0.880 / 0.991 / 0.932  0.591 / 0.661 / 0.625

    Hand-off timing (OpenSTA on the hand-off netlist, SPEF and SDC copies)
    mode   corner         setup (ns)  hold (ns)  unconstrained  result
    func   ss_100C_1v60   0.133       0.492      6              read clean
    func   tt_025C_1v80   2.315       0.208      6              read clean
    func   ff_n40C_1v95   3.035       0.096      6              read clean
    shift  ss_100C_1v60   0.718       0.492      0              read clean
    shift  tt_025C_1v80   2.928       0.208      0              read clean
    shift  ff_n40C_1v95   3.866       0.096      0              read clean

The pin centres, lane pin order and power straps came out as the integration notes gave them
before this run; the clock arrivals, reference registers, port-budget figures, instance counts
and hand-off timing changed and were written into the notes. The lane setup at the pin (3.088 ns
at ss) and the stream clock-to-output (5.642 ns at ss) of the worked examples were read from the
timing views with the writer's own Liberty reader. The ``core_clk`` latest arrival here (4.153 ns)
counts the constraints' input driver and derates; the clock report that the README quotes reads
4.151 ns on the same layout. The 2 ps between the two measures was not traced.
