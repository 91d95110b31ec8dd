Integration notes
=================

The receiver (``aisrx``) is delivered as one flat hard block in sky130hd. Its final netlist
holds about 114,000 cells, the 14 SRAM macros among them. It runs ``core_clk`` and the four
lane clocks at 102.4 MHz and ``apb_clk`` at 50 MHz, and uses met1 to met4 for signals and met5
for power. These notes cover what the chip needs to place, connect and time it. The ports
themselves are specified in the interface specification, and the README gives the measured
results against every target.

Figures below come from ``make handoff`` on the current routed layout, run 3 of the layout
closure record (final DEF with SHA-256 ``506b6824...``). They change with every layout run, so
check them against the views you receive.

Outline and pin sides
---------------------

The block is a rectangle of 3166.18 um by 2110.72 um (6.68 mm2, aspect 1.5), with its origin at
the lower-left corner. It is meant to be placed in orientation N, since the lanes must face the
sub-converters on the west and the PLL sits at the south-west corner.

Signal pins are 0.8 um by 0.3 um shapes on met3 at the west and east edges, and on met2 at the
south edge. Coordinates below are the centres of the pin shapes.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Layer
     - Span (um)
     - Pitch (um)
   * - Lanes 0 to 3 (60 pins)
     - west
     - met3
     - y 360.06 to 659.94
     - 4.08
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - met3
     - y 704.14 to 821.10
     - 2.72
   * - Message stream (``m_axis_*``)
     - east
     - met3
     - y 443.70 to 513.06
     - 2.04
   * - APB, with ``apb_clk`` and ``apb_rst_n`` among its pins
     - east
     - met3
     - y 975.46 to 1092.42
     - 1.36
   * - ``core_clk``
     - south
     - met2
     - x 370.07
     -
   * - ``core_rst_n``
     - south
     - met2
     - x 375.13
     -

The GDS carries every pin shape on both the pin and the drawing datatype of its layer, so a chip
wire that ends on the pin also overlaps metal.

Lane pin order
--------------

Each lane enters as a group of 15 pins, lane 0 southmost, with the lane clock and reset in the
middle of the data so that they see the same wire lengths as the data. Every pin is on met3 at
the west edge (x = 0.40 um). The table gives the y coordinate of each pin in um, read from the
routed DEF. ``lane_pins.csv`` holds the same order with pin, edge, layer, x and y.

.. list-table::
   :header-rows: 1

   * - Order
     - Pin
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - 1
     - ``laneN_data[0]``
     - 360.06
     - 440.98
     - 521.90
     - 602.82
   * - 2
     - ``laneN_data[1]``
     - 364.14
     - 445.06
     - 525.98
     - 606.90
   * - 3
     - ``laneN_data[2]``
     - 368.22
     - 449.14
     - 530.06
     - 610.98
   * - 4
     - ``laneN_data[3]``
     - 372.30
     - 453.22
     - 534.14
     - 615.06
   * - 5
     - ``laneN_data[4]``
     - 376.38
     - 457.30
     - 538.22
     - 619.14
   * - 6
     - ``laneN_data[5]``
     - 380.46
     - 461.38
     - 542.30
     - 623.22
   * - 7
     - ``lane_rst_nN``
     - 384.54
     - 465.46
     - 546.38
     - 627.30
   * - 8
     - ``lane_clkN``
     - 388.62
     - 469.54
     - 550.46
     - 631.38
   * - 9
     - ``laneN_data[6]``
     - 392.70
     - 473.62
     - 554.54
     - 635.46
   * - 10
     - ``laneN_data[7]``
     - 396.78
     - 477.70
     - 558.62
     - 639.54
   * - 11
     - ``laneN_data[8]``
     - 400.86
     - 481.78
     - 562.70
     - 643.62
   * - 12
     - ``laneN_data[9]``
     - 404.94
     - 485.86
     - 566.78
     - 647.70
   * - 13
     - ``laneN_data[10]``
     - 409.02
     - 489.94
     - 570.86
     - 651.78
   * - 14
     - ``laneN_data[11]``
     - 413.10
     - 494.02
     - 574.94
     - 655.86
   * - 15
     - ``laneN_flag``
     - 417.18
     - 498.10
     - 579.02
     - 659.94

Route each group as a bundle from its serial receiver. The lane timing is counted at these pins
(see below), so any skew between a lane's clock and its data on the chip comes out of the lane's
margin.

Clocks
------

Every clock enters on its own pin and has its own tree inside the block. The table gives the
mean clock arrival at the block's registers, counted from the pin, at each corner. The timing
views also carry the earliest and latest tree path of each clock (``min_clock_tree_path`` and
``max_clock_tree_path``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
     - Target
   * - ``core_clk``
     - 9.765625
     - 4.04
     - 2.24
     - 1.49
     - 4.5 ns, skew 0.6 ns
   * - ``lane_clk0``
     - 9.765625
     - 1.84
     - 1.00
     - 0.67
     - 3.5 ns, skew 0.5 ns
   * - ``lane_clk1``
     - 9.765625
     - 1.38
     - 0.76
     - 0.50
     - 3.5 ns, skew 0.5 ns
   * - ``lane_clk2``
     - 9.765625
     - 2.06
     - 1.11
     - 0.74
     - 3.5 ns, skew 0.5 ns
   * - ``lane_clk3``
     - 9.765625
     - 1.42
     - 0.77
     - 0.51
     - 3.5 ns, skew 0.5 ns
   * - ``apb_clk``
     - 20.0
     - 1.81
     - 1.01
     - 0.67
     - skew 0.8 ns

The lane clocks and ``apb_clk`` are asynchronous to ``core_clk`` and to each other, and every
crossing between them is inside the block. The chip needs no timing relation between them.

``core_clk`` and ``apb_clk`` also clock chip logic (the host DMA on the stream and the control
fabric on APB). Balance the chip's trees so that each of these pins is reached earlier than the
chip's own sinks by the block's insertion delay, at the slow corner 4.04 ns for ``core_clk`` and
1.81 ns for ``apb_clk``. A chip tree that ends at the ``core_clk`` pin with zero skew would leave
the stream about 4 ns late.

In scan shift every clock runs at 25 MHz. There are 21 chains (16 on ``core_clk``, one on each
lane clock and one on ``apb_clk``), in the order ``scan_in[k]`` to ``scan_out[k]``.

Port budgets
------------

The stream and APB budgets are counted from the mean clock arrival at the block's registers, not
from the clock pin, because the chip's tree is balanced to those registers. The lanes are
counted from the lane clock at the pin, because each lane's clock and data come from the same
serial receiver and arrive together.

.. list-table::
   :header-rows: 1

   * - Ports
     - Counted from
     - Budget
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - mean ``core_clk`` arrival
     - 4.9 ns output delay
   * - ``m_axis_tready``
     - mean ``core_clk`` arrival
     - 4.9 ns input delay
   * - APB inputs
     - mean ``apb_clk`` arrival
     - 9 ns input delay
   * - APB outputs
     - mean ``apb_clk`` arrival
     - 10 ns output delay
   * - ``laneN_data``, ``laneN_flag``
     - ``lane_clkN`` at the pin
     - valid from 1.0 ns to 4.0 ns after the rising edge

Setup uncertainty is 0.3 ns on the 102.4 MHz clocks and 0.6 ns on ``apb_clk``. Hold uncertainty
is 50 ps. The reset pins are asynchronous and go straight into their synchronizers.

The timing views give the same ports as seen from the pins. The worst figures of each group are:

.. list-table::
   :header-rows: 1

   * - View figure (ns)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Stream outputs, clock to output, latest
     - 7.39
     - 4.06
     - 2.65
   * - Stream outputs, clock to output, earliest
     - 5.22
     - 2.87
     - 1.89
   * - ``m_axis_tready``, setup / hold
     - -0.42 / 2.60
     - -0.30 / 1.51
     - -0.25 / 1.03
   * - APB outputs, clock to output, latest
     - 7.86
     - 4.12
     - 2.56
   * - APB inputs, setup / hold
     - 5.62 / 1.00
     - 2.95 / 0.55
     - 1.84 / 0.39
   * - Lane data and flag, setup / hold
     - 4.53 / 0.40
     - 2.29 / 0.29
     - 1.46 / 0.23

For example, at the slow corner the stream must be valid 9.766 - 4.9 - 0.3 = 4.57 ns after the
mean ``core_clk`` arrival of 4.04 ns, that is 8.61 ns after the edge at the pin. The slow view
gives 7.39 ns. On a lane, data valid 4.0 ns after the edge plus the 4.53 ns setup at the pin
makes 8.53 ns, which leaves 1.24 ns of the period for uncertainty and for skew between the
lane's clock and data wires on the chip. Hold at the lanes needs 0.40 ns against the 1.0 ns at
which the data may change.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` (1.8 V), both on met5. Each has 78 straps,
1.6 um wide, running east to west at a 27.2 um pitch, with ``VDD`` and ``VSS`` 13.6 um apart.
Below them are met4 straps (1.6 um at 27.14 um) and met1 rails on the cell rows. The SRAM
rings (``vccd1``, ``vssd1``) are joined to the met4 and met5 straps inside the block, so the
SRAMs need no supply of their own. In the rows beside the keep-out the straps start at
x = 351.6 um.

Connect the chip grid to the block's met5 straps at the east and west edges, or run the chip's
met5 straps on the same pitch so that they continue ours. Note that met5 is the top metal of the
kit, so the chip can't reach the straps from above.

The block's static IR drop is computed with every met5 strap held at the supply, at the power
of the testbench's sustained workload at the typical corner, with 4 mW added for each SRAM macro.
The 2% per rail target holds for the block alone. The chip's own drop to our straps adds to it,
so the two levels must share the chip's budget.

PLL keep-out
------------

The south-west corner, from (0, 0) to (350, 350) um, is left empty for the sample-clock PLL. It
holds no cells of the block (they stay 1 um further off), no wires on li1 to met4 and no power
straps. ``core_clk`` enters on met2 at the south edge 20 um east of the square, and the lane
pins begin 10 um north of it, so the PLL output and the lane bundles are short.

The abstract keeps the outline rectangular and marks the square as obstructed on li1 to met5,
so a chip router will not enter it. The chip floorplan must therefore allow the PLL to overlap
the block there, or ask us for an abstract with the square cut out.

Hand-off files
--------------

``make handoff`` builds the views from the routed layout into ``build/handoff``. It first
brings the layout up to date (the ``finish`` stage), redoes a view only when the content of its
inputs changed, and ends with a check that the LEF holds every port and covers each SRAM with
obstructions on met1 to met4, that the stream clock-to-output of the three timing views differs
by corner, and that the black-box view has exactly the ports of the final netlist.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``aisrx.gds``
     - Final layout with the SRAM and standard-cell layouts merged in
   * - ``aisrx.lef``
     - Abstract: outline, pins with antenna data, merged obstructions on li1 to met5
   * - ``aisrx.v``
     - Final netlist, flat, with the scan chains stitched and no fill or tap cells
   * - ``aisrx_ss_100C_1v60.lib``, ``aisrx_tt_025C_1v80.lib``, ``aisrx_ff_n40C_1v95.lib``
     - Timing views of the functional mode, one per corner
   * - ``aisrx_ss_100C_1v60.spef``, ``aisrx_tt_025C_1v80.spef``, ``aisrx_ff_n40C_1v95.spef``
     - Parasitics of the final layout, with the maximum, nominal and minimum RC rules
   * - ``aisrx_func.sdc``, ``aisrx_shift.sdc``
     - The block's constraints by mode, each in one file, with the reason for every exception
   * - ``aisrx_blackbox.v``
     - The ports of ``aisrx`` alone, generated from the RTL top
   * - ``lane_pins.csv``
     - Lane pin order from the routed DEF (pin, edge, layer, x, y in um)

Each timing view is written in a session that has only that corner's library loaded, because
with several corners loaded every view gets the slow corner's clock-to-output. The views are
written from the functional constraints without ``set_driving_cell``, which would count the
slow buffer's delay into every input arc. They keep the block's 5% on-chip variation, and hold
``scan_en`` and ``test_mode`` at 0.

The SRAMs have a typical Liberty view only. It is used at every corner with twice the cell
derate, so every figure of the slow and fast views that passes through an SRAM is an estimate.

The two SDC files still source the sign-off command's SDC helper for ``at_mean_arrival``, which
places the port budgets on the mean clock arrival. A timer that reads them needs that file.
Where no clock tree has been built, it leaves the ports on the ideal clock.

``apb_paddr[1:0]`` are not read (registers are word aligned), so their LEF pins have no antenna
gate area.

What is not closed
------------------

The block is not signed off. On this layout the sign-off timing checks pass (setup +0.048 ns at
ss, hold +0.087 ns at ff), but slew is still over its limit on 100 pins at ss and capacitance on
2, and the whole sign-off, with DRC, LVS and IR drop, has not been run on it. The slow view
built here reads a minimum period of 9.93 ns for ``core_clk``, above the 9.766 ns period, where
sign-off reads positive slack. The view is extracted with the maximum RC rules, and the
difference has not been traced yet. A chip timer that checks the view's minimum period will
flag it. There is no timing view of the scan shift mode yet. The
README gives the current figures against every target and the open items.
