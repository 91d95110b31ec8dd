Own checks on bad inputs
========================

Each of the project's own checks was run once on a bad input, to see that it fails on the fault
it is there for. ``make -f tests/checks/fail_once.mk`` repeats all of them: it writes each bad
input with ``tests/checks/bad_inputs.py`` from a good file (one small change each), runs the
check as the project runs it, and passes only if the check exits non-zero and prints the line
named in the makefile. The runs below used the routed layout with final DEF SHA-256
``531f7497...`` and the hand-off folder that ``make handoff`` built from it.

Before this, no test in ``tests/`` and no record in ``runs/`` showed any of these checks
failing on a bad input. The commit that added the Gray-bus and clock checks says each was seen
to fail on a damaged copy, and the build folder still holds those runs (cells moved in a placed
DEF, with placement estimates), but nothing in the repository repeats them. The hand-off check,
the lane pin order and the floorplan check had no such run at all, and the lane pin order was
not checked anywhere: ``scripts/lane_pins.py`` only wrote the table, and the floorplan check
tests each lane group's edge and the place of its clock and reset, not the order of the data
pins. ``scripts/lane_pins.py`` now checks the order of the specification and fails the hand-off
on any other.

Results
-------

Every check failed on its bad input and passed on the good one.

.. list-table::
   :header-rows: 1
   :widths: 16 30 24 30

   * - Check
     - Bad input
     - On the good input
     - On the bad input
   * - hand-off check (``scripts/check_handoff.py``)
     - ``aisrx.lef`` without ``PIN lane2_flag``
     - ``handoff check: PASS``
     - ``FAIL lef: no pin lane2_flag``, exit 1
   * - hand-off check
     - ``aisrx_func.sdc`` with ``source /opt/signoff/sdc.tcl`` put back before the first
       budget
     - ``handoff check: PASS``
     - ``FAIL .../aisrx_func.sdc:90: sources another file`` and ``names a path outside the
       folder``, exit 1
   * - hand-off check
     - ``aisrx_shift.sdc`` with the reason above ``set_false_path -hold -from $reset_ports``
       taken out
     - ``handoff check: PASS``
     - ``FAIL .../aisrx_shift.sdc:191: no reason above set_false_path -hold ...``, exit 1
   * - hand-off timing in OpenSTA (``scripts/handoff_sta.tcl``, rule ``handoff_sta``)
     - ``aisrx_func.sdc`` sourcing the sign-off helper, func at tt
     - read clean in all six runs
     - ``Error: aisrx_func.sdc, 90 /opt/signoff/sdc.tcl is outside the hand-off folder and the
       kit's libraries``, then ``FAIL (exit 1, 1 warnings and errors ...)``
   * - hand-off timing in OpenSTA
     - ``aisrx_func.sdc`` with ``set_load`` on a port that does not exist
       (``m_axis_tuser``), func at tt
     - read clean in all six runs
     - ``Warning 366: aisrx_func.sdc line 56, port 'm_axis_tuser' not found.``, then ``FAIL
       (exit 0, 1 warnings and errors ...)``
   * - lane pin order (``scripts/lane_pins.py``)
     - routed DEF pins with ``lane0_data[3]`` and ``lane0_data[4]`` swapped
     - ``lane_pins: order as specified, lane 0 southmost``
     - ``FAIL lane order: position 4 from the south is lane0_data[4], not lane0_data[3]``,
       exit 1
   * - floorplan and scan check (``scripts/check_floorplan.tcl``)
     - flow settings with ``MAX_ROUTING_LAYER = met5``
     - every item ``pass``, exit 0
     - ``FAIL: flow settings: MAX_ROUTING_LAYER is met5, not met4``, exit 1
   * - floorplan and scan check
     - placed DEF with ``u_core_rst.meta_n$_DFF_P_`` moved to (100, 100) um
     - every item ``pass``, exit 0
     - ``FAIL: keep-out: 1 cells or rows inside, such as {u_core_rst.meta_n$_DFF_P_}``,
       exit 1
   * - floorplan and scan check, chain ends (added for release 1.1)
     - placed DEF with the head of chain 4 moved to (2500, 300) um
     - every item ``pass``, heads and tails 19 to 435 um from their ports (APB chain 1,633 um)
     - ``FAIL: scan: chain 4 head 2924 um from scan_in, tail 119 um from scan_out (reach 1800
       um)``, exit 1
   * - flow-against-sign-off table (``scripts/correlation.py``, added for release 1.1)
     - a flow SPEF that does not exist
     - ``42 of 42 within 3% or 30 ps``
     - ``correlation: no file .../missing.spef``, exit 1
   * - Gray-bus report (``scripts/gray_bus.tcl``), func at ff
     - SPEF with the net into ``u_ingress.g_lane[0].u_fifo.u_rd_sync.meta[0]`` at 300 times its
       resistance and capacitance
     - bit 0 of that bus 0.279 ns, spread 0.011 ns, ``8 buses, 0 failures``
     - ``FAIL: ... u_rd_sync bit 0: 16.402 ns over 5.0 ns`` and ``spread 16.134 ns over
       1.0 ns``, exit 1
   * - clock report (``scripts/clock_report.tcl``), func at tt
     - SPEF with the clock net of ``u_ingress.g_lane[1].u_fifo.g_word[6].word_data[5]`` at 10
       times its resistance and capacitance
     - ``lane_clk1`` skew 0.087 ns, insertion 1.102 ns, ``6 clocks, 0 failures``
     - ``FAIL: lane_clk1: skew 0.743 ns over 0.5 ns``, insertion 1.758 ns, exit 1

The commands, as the makefile runs them (``$FAIL`` is ``build/h_handoff/fail_once``)::

    python3 scripts/check_handoff.py --def 6_final.def --sram-lef kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
        --corners ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95 $FAIL/handoff_lef
    make -f tests/checks/fail_once.mk handoff-sta-run STA_FOLDER=$FAIL/sta_port STA_MODE=func \
        STA_CORNER=tt_025C_1v80 STA_STEM=$FAIL/sta_port/func_tt
    python3 scripts/lane_pins.py $FAIL/lane_order/swapped.def $FAIL/lane_order/lane_pins.csv
    DEF=3_place.def KIT_DIR=build/flow/kit FLOW_CONFIG=$FAIL/floorplan/config.mk \
        openroad -exit -no_init scripts/check_floorplan.tcl
    DEF=6_final.def MODE=func CORNER=ff SPEF=$FAIL/gray_bus/detour.spef KIT_DIR=build/flow/kit \
        REPORT=$FAIL/gray_bus/func_ff.rpt openroad -exit -no_init -threads 1 scripts/gray_bus.tcl

The other runs differ only in the folder, the edited file and the script. The whole set took
266 s, one session at a time.

Release 1.3 added two scripts, and ``fail_once.mk`` runs each on a bad input too
(``make -f tests/checks/fail_once.mk fail-eco-changes fail-handoff-compare``, run on the release
1.3 build):

.. list-table::
   :header-rows: 1
   :widths: 16 30 24 30

   * - Check
     - Bad input
     - On the good input
     - On the bad input
   * - ECO change list (``scripts/eco_changes.py``)
     - the two syntheses the wrong way round, so the patch would remove a register
     - ``1 new registers, 17 changed, 18 gates in the new fan-out``
     - ``1 registers removed by the patch, first u_csr.cap_cancel$_DFF_PP0_``, exit 1
   * - hand-off comparison (``scripts/handoff_compare.py``)
     - the release 1.3 views against a copy without the slow Liberty view
     - every view compared, exit 0
     - ``NOT COMPARED: .../aisrx_ss_100C_1v60.lib is missing``, exit 1
   * - ECO routing among held wiring (``flow/eco_hold.py check``)
     - the router's report of the ECO's scratch layout with one met1 short added at the first
       new cell, between a routed net and a held one (``fail-eco-hold-check``)
     - ``0 violations on new wiring of the routed nets, 0 between held nets and wires that
       routed nets kept, 46 among held nets alone``
     - ``1 violations on new wiring of the routed nets``, exit 1

The held-wiring check also failed once on a real fault, in a trial run of the ECO (commit
9142999 has the script as it ended): the new register's RESET_B pin, whose met1 the site search
did not yet weigh, lay over the via of a held net. The router reported a short between that net
and the core reset net, and the first form of the check passed it as a meeting of held wires
with wires that the reset net kept; the layout tool's extraction then refused the final layout
(RCX-0577, one net touching the metal of another). The site search now keeps a cell's own met1
off the held wires, and the check fails any violation at a new cell.

The comparison was also run on hand-edited copies of the release 1.2 views while it was
written: a moved pin shape, a dropped pin, changed antenna values, two lane pins swapped, an SDC
line changed, a timing arc dropped, a table value raised by 5% and a cut-off LEF each showed as a
difference or as NOT COMPARED, and an unchanged copy read the same in every view. Those copies
are not kept in the repository.

The bench run ``test=bandtaps`` and its vector generator were each given a bad input once, on
copies of the case files and the model's taps of commit ca41e7e, with the bench of that commit.
These runs are not in ``fail_once.mk``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 24 30

   * - Check
     - Bad input
     - On the good input
     - On the bad input
   * - bench run ``test=bandtaps``
     - ``tests/cases/bandtaps_taps.hex`` with tap 13 raised by one LSB (0x07de to 0x07df), the
       model windows unchanged
     - ``BENCH PASS``, 512 words equal at each of taps 2 to 5
     - ``BENCH FAIL 12 errors``: tap 2 still equal, then 173, 197 and 200 of 512 words differ at
       taps 3, 4 and 5 (first at tap 3: ``word 5 is 0x206a0032, model 0x20690032``)
   * - rejection check in ``tests/gen_cases.py``
     - the windowed sinc in place of ``model/band_taps.hex``
     - images of channels +6 and -21 about 51 dB under the AIS tones at tap 5
     - stops on its assertion: the channel +6 image 18.2 dB under the AIS tones (10.9 dB at equal
       input levels), against 40

Notes
-----

The unread port shows why the hand-off timing rule reads the session log. OpenSTA reports a
constraint that matches nothing as a warning, reads on and exits 0, and the script's own report
said "read clean". The rule fails the run on any warning or error in the log.

The Gray-bus and clock reports fix their limits in the scripts (5.0 ns a bit and 1.0 ns of
spread, and the skew and insertion targets of each clock), so a tighter limit can't be given
without editing them. The bad input is a parasitics file instead, with one net made as long as
a detour. Both runs take the hand-off SPEF of their corner, which comes from the layout tool's
extraction, not from ``scripts/extract_rc.tcl`` as in ``make checks``. The good runs on the same
SPEF pass, so the failures come from the edit. The clock report was run at tt because at ss it
already fails on the real layout (``core_clk`` insertion, open in the sign-off record), which
would hide what the bad input does.

The first floorplan case reads the flow settings only, so the second moves a placed cell into
the PLL keep-out to show a fault of the placed design. The scan part of the same check (every
flip-flop a scan flip-flop, every enable from ``scan_en``) was not given a bad input here.

Not covered: the hand-off timing rule catches a constraint that matches nothing, but not one
that matches the wrong object. The hand-off check wants each exception's reason on the line
right above it, so a reason written after the exception would be reported as missing.
