Integration notes
=================

The receiver (``aisrx``) is delivered as one flat hard block in sky130hd, with its 14 SRAM
macros inside. It runs ``core_clk`` and the four lane clocks at 102.4 MHz and ``apb_clk`` at
50 MHz, and uses met1 to met4 for signals and met5 for power. These notes cover what the chip
needs to place, connect and time it. The ports themselves are specified in the interface
specification, and the README gives the measured results against every target.

The figures come from ``make handoff-notes``, which writes them from the routed layout and the
hand-off views into ``build/handoff/notes/figures.rst``. They are the figures of the release 1.3
layout, the one that ``make handoff`` hands over, written from a build of commit a19b355 on a
machine with an empty build folder (``runs/handoff-release-1.3.rst``). Its final DEF has the
SHA-256 ``b35874bbc4f0948339ffcc7d83e6dc8529d462bf5de16dab56b6e18d589c912b``, and the hand-off
netlist holds 119,504 instances, of which 14 are SRAMs and 124 are antenna diodes. Check them
against the views you receive.

Release 1.3
-----------

Release 1.3 adds the capture cancel, COMMAND bit 4 (interface specification, sections Register
map and Capture cancel). Release 1.2 ignored that bit on write, so firmware that leaves it at 0
sees no change. The block is the layout of release 1.2 with 22 cells added by a functional ECO
(``runs/eco-capture-cancel.rst``), which rewired only the 47 nets that the change touches, and
``make handoff`` now writes the views from that layout. ``scripts/handoff_compare.py`` compared
them with the views of release 1.2 (hand-off folder of commit 9142999's layout):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Change from release 1.2
   * - LEF
     - Same size, same 230 pins with the same shapes and antenna data, same obstructions on li1,
       met1, met2 and met5. On met3 and met4 the obstructions along the south edge reach 1 to
       2.4 um closer to the die's edge between x = 1582 and 2243 um, where the ECO's long wire
       runs 1 to 5 um inside the edge; the nwell and pwell shapes differ where the new cells sit.
   * - Pin order
     - Same (``lane_pins.csv``, 60 lane pins).
   * - SDC
     - One line in each mode: the ``core_clk`` reference register of the port budgets is now
       ``u_pfb.u_mac.digit[2][0][1]`` (was ``u_pfb.u_mac.nibble_q[2][2][18]``), the register
       nearest the mean clock arrival on this layout.
   * - Liberty
     - Same 240 pins and the same 460 arcs at every corner, no pin capacitance changed by more
       than 1%, and cell area +235 um2 (+0.004%). The largest change is the setup constraint of
       ``m_axis_tready`` at ss, up to 0.398 ns (0.133 to 0.532 ns in the corner of the table),
       since ``tready`` now passes a clear gate on its way into ``tvalid``. At tt no value moved
       by more than 0.116 ns, and at ff by more than 0.065 ns (the clock-to-output of
       ``m_axis_tvalid``).
   * - Black-box view
     - Same.

The block has no spare cells. Any later fix, functional or not, will add cells in the base layers
and change wiring on every metal layer, as this one did, so it needs new masks over the block.

Outline and pin sides
---------------------

The block is a rectangle of 3166.18 um by 2110.72 um (6.683 mm2, aspect 1.5), with its origin
at the lower-left corner. It is meant to be placed in orientation N, since the lanes must face
the sub-converters on the west and the PLL sits at the south-west corner.

Signal pins are 0.8 um by 0.3 um shapes on met3 at the west and east edges, and 0.14 um by
0.49 um shapes on met2 at the south edge. The table gives the centres of the pin shapes along
their edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Edge
     - Layer
     - Span (um)
     - Pitch (um)
   * - Lanes 0 to 3
     - 60
     - west
     - met3
     - y 360.06 to 659.94
     - 4.08
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 44
     - west
     - met3
     - y 704.14 to 821.10
     - 2.72
   * - Message stream (``m_axis_*``)
     - 35
     - east
     - met3
     - y 443.70 to 513.06
     - 2.04
   * - APB, with ``apb_clk`` and ``apb_rst_n`` among its pins
     - 87
     - east
     - met3
     - y 975.46 to 1092.42
     - 1.36
   * - ``core_clk``, ``core_rst_n``
     - 2
     - south
     - met2
     - x 370.07, 375.13
     -

The GDS carries every pin shape on both the pin and the drawing datatype of its layer, so a chip
wire that ends on the pin also overlaps metal.

Lane pin order
--------------

Each lane enters as a group of 15 pins, lane 0 southmost, with the lane reset and clock in the
middle of the data so that they see the same wire lengths as the data. Every pin is on met3 at
the west edge (x = 0.40 um). The table gives the y coordinate of each pin centre in um, south to
north. ``lane_pins.csv`` holds the same order with pin, edge, layer, x and y, and ``make
handoff`` fails if the routed order differs from this one.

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
clock arrival at the block's rising-edge registers (the SRAMs aside), counted from the pin with
the block's input driver and 5% derates, as earliest / latest / mean in ns. The mean is the
midpoint of each register's early and late arrival, averaged over the registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Registers
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``core_clk``
     - 9.765625
     - 17,488
     - 3.252 / 4.153 / 3.679
     - 1.858 / 2.379 / 2.101
     - 1.270 / 1.609 / 1.426
   * - ``lane_clk0``
     - 9.765625
     - 451
     - 1.972 / 2.366 / 2.145
     - 1.067 / 1.289 / 1.167
     - 0.705 / 0.854 / 0.774
   * - ``lane_clk1``
     - 9.765625
     - 451
     - 1.884 / 2.240 / 2.047
     - 1.010 / 1.202 / 1.102
     - 0.653 / 0.778 / 0.716
   * - ``lane_clk2``
     - 9.765625
     - 451
     - 1.438 / 1.821 / 1.650
     - 0.797 / 0.993 / 0.903
     - 0.537 / 0.653 / 0.596
   * - ``lane_clk3``
     - 9.765625
     - 451
     - 2.370 / 2.790 / 2.571
     - 1.293 / 1.507 / 1.400
     - 0.843 / 1.000 / 0.917
   * - ``apb_clk``
     - 20.0
     - 88
     - 1.521 / 1.718 / 1.610
     - 0.880 / 0.991 / 0.932
     - 0.591 / 0.661 / 0.625

The lane clocks and ``apb_clk`` are asynchronous to ``core_clk`` and to each other, and every
crossing between them is inside the block. The chip needs no timing relation between them.

``core_clk`` and ``apb_clk`` also clock chip logic (the host DMA on the stream and the control
fabric on APB). Balance the chip's trees so that each of these pins is reached earlier than the
chip's own sinks by the block's mean insertion delay: for ``core_clk`` 3.679 ns at ss, 2.101 ns
at tt and 1.426 ns at ff, and for ``apb_clk`` 1.610, 0.932 and 0.625 ns. A chip tree that ends at
the ``core_clk`` pin with zero skew would leave the stream about 3.7 ns late at ss.

In scan shift every clock runs at 25 MHz. There are 21 chains (16 on ``core_clk``, one on each
lane clock and one on ``apb_clk``), in the order ``scan_in[k]`` to ``scan_out[k]``.

Port budgets
------------

The stream and APB budgets are counted from the mean clock arrival at the block's registers, not
from the clock pin, because the chip's tree is balanced to those registers. The lanes are
counted from the lane clock at the pin, because each lane's clock and data come from the same
serial receiver and arrive together. The table gives the part outside the block, as a timer
reads it from the hand-off constraints of the functional mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Counted from
     - Outside the block
   * - ``laneN_data``, ``laneN_flag``
     - west
     - ``lane_clkN``
     - clock pin
     - valid from 1.0 ns to 4.0 ns after the rising edge
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - east
     - ``core_clk``
     - mean arrival
     - 4.9 ns output delay, minimum 0
   * - ``m_axis_tready``
     - east
     - ``core_clk``
     - mean arrival
     - 4.9 ns input delay, minimum 0
   * - APB inputs
     - east
     - ``apb_clk``
     - mean arrival
     - 9.0 ns input delay, minimum 0
   * - APB outputs
     - east
     - ``apb_clk``
     - mean arrival
     - 10.0 ns output delay, minimum 0
   * - ``scan_en``, ``test_mode``
     - west
     - ``core_clk``
     - mean arrival
     - 4.9 ns input delay (10 ns in scan shift), minimum 0
   * - ``scan_in[k]``, ``scan_out[k]``
     - west
     - the clock of chain k
     - mean arrival
     - 4.9 ns (10 ns in scan shift), minimum 0

Setup uncertainty is 0.3 ns on the 102.4 MHz clocks and 0.6 ns on ``apb_clk``. Hold uncertainty
is 50 ps. The reset pins are asynchronous and go straight into their synchronizers.
``apb_paddr[1:0]`` are not read (registers are word aligned), so no path is timed through them.

The block's own part comes from the timing views at the smallest slew and load, worst over each
group, with the worst slack at the group's ports when the hand-off netlist is timed against the
budgets above (functional mode, in ns):

.. list-table::
   :header-rows: 1

   * - Ports
     - View figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Lane data and flag
     - setup / hold
     - 3.09 / 0.14
     - 1.62 / 0.12
     - 1.03 / 0.11
   * -
     - slack setup / hold
     - 2.01 / 0.70
     - 3.69 / 0.74
     - 4.35 / 0.78
   * - Stream outputs
     - clock to output, earliest to latest
     - 4.95 to 5.64
     - 2.76 to 3.12
     - 1.83 to 2.04
   * -
     - slack setup / hold
     - 2.07 / 1.27
     - 3.24 / 0.63
     - 3.73 / 0.37
   * - ``m_axis_tready``
     - setup / hold
     - 0.56 / 2.44
     - 0.05 / 1.46
     - -0.10 / 1.02
   * -
     - slack setup / hold
     - 0.18 / 0.89
     - 2.33 / 0.42
     - 3.19 / 0.24
   * - APB inputs
     - setup / hold
     - 5.05 / 0.32
     - 2.56 / 0.26
     - 1.55 / 0.21
   * -
     - slack setup / hold
     - 3.70 / 1.05
     - 6.88 / 0.54
     - 8.22 / 0.31
   * - APB outputs
     - clock to output, earliest to latest
     - 3.81 to 5.41
     - 2.12 to 2.88
     - 1.37 to 1.82
   * -
     - slack setup / hold
     - 4.83 / 2.47
     - 7.02 / 1.30
     - 7.92 / 0.80
   * - ``scan_in[k]``
     - setup / hold
     - 1.73 / 2.64
     - 0.83 / 1.57
     - 0.46 / 1.09
   * -
     - slack setup / hold
     - 2.43 / 0.70
     - 3.52 / 0.30
     - 3.90 / 0.15
   * - ``scan_out[k]``
     - clock to output, earliest to latest
     - 2.31 to 5.64
     - 1.22 to 3.07
     - 0.79 to 2.06
   * -
     - slack setup / hold
     - 2.11 / 0.88
     - 3.31 / 0.42
     - 3.73 / 0.25

For example, at the slow corner the stream must be valid 9.766 - 4.9 - 0.3 = 4.566 ns after the
mean ``core_clk`` arrival of 3.679 ns, that is 8.245 ns after the edge at the pin. The slow view
gives 5.64 ns at the smallest load, and the timed netlist, with the 15 fF load of the
constraints, leaves 2.07 ns. On a lane, data valid 4.0 ns after the edge plus the 3.088 ns setup
at the pin makes 7.088 ns, which leaves 2.378 ns of the period after the 0.3 ns uncertainty for
skew between the lane's clock and data wires on the chip. Hold at the lanes needs 0.14 ns
against the 1.0 ns at which the data may change.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` (1.8 V), whose pins are its met5 straps.
The met4 straps below them are internal.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Direction
     - Straps
     - Width (um)
     - Pitch (um)
     - Centres (um)
   * - ``VDD``
     - met5
     - east-west
     - 77
     - 1.6
     - 27.20
     - y 32.64 to 2099.84
   * - ``VSS``
     - met5
     - east-west
     - 77
     - 1.6
     - 27.20
     - y 19.04 to 2086.24
   * - ``VDD``
     - met4
     - north-south
     - 116
     - 1.6
     - 27.14
     - x 32.66 to 3153.76
   * - ``VSS``
     - met4
     - north-south
     - 116
     - 1.6
     - 27.14
     - x 19.09 to 3140.19

``VDD`` and ``VSS`` straps are about 13.6 um apart on either layer. The met5 straps run from x = 5.52
um to 3160.66 um, except in the rows beside the keep-out, where they start at x = 351.6 um. Below
the straps are met1 rails on the cell rows. The SRAM rings (``vccd1``, ``vssd1``) are joined to
the met4 and met5 straps inside the block, so the SRAMs need no supply of their own.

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
brings the layout up to date (the ``finish`` stage) and redoes a view only when the content of
its inputs changed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``aisrx.gds``
     - Final layout with the SRAM and standard-cell layouts merged in
   * - ``aisrx.lef``
     - Abstract: outline, signal pins on met2 and met3 with antenna data, ``VDD`` and ``VSS``
       on met5, merged obstructions on li1 to met5
   * - ``aisrx.v``
     - Final netlist, flat, with the scan chains stitched and the antenna diodes, without fill,
       decap and tap cells
   * - ``aisrx_ss_100C_1v60.lib``, ``aisrx_tt_025C_1v80.lib``, ``aisrx_ff_n40C_1v95.lib``
     - Timing views of the functional mode, one per corner
   * - ``aisrx_ss_100C_1v60.spef``, ``aisrx_tt_025C_1v80.spef``, ``aisrx_ff_n40C_1v95.spef``
     - Parasitics of the final layout from the sign-off's extractor (``scripts/extract_rc.tcl``),
       with the maximum, nominal and minimum RC rules and the sign-off's cut resistances
   * - ``aisrx_func.sdc``, ``aisrx_shift.sdc``
     - The block's constraints by mode, each in one file that reads nothing else, with the
       reason for every exception
   * - ``aisrx_blackbox.v``
     - The ports of ``aisrx`` alone, generated from the RTL top, each with the clock that the
       constraints time it against (or ``asynchronous`` for the resets)
   * - ``lane_pins.csv``
     - Lane pin order from the routed DEF (pin, edge, layer, x, y in um)

The netlist is written from the final database rather than copied from the flow's netlist,
because the flow leaves out the antenna diodes, which the SPEF files and the GDS hold. A timer
that reads the flow's netlist with these SPEF files warns on every diode.

Constraints
~~~~~~~~~~~

The project's constraints place the port budgets on the mean clock arrival with a helper of the
sign-off command (``at_mean_arrival``), which the chip team does not have. The hand-off copies
resolve it. Each clock's budgets refer to the clock pin of one register, the one whose arrival
is nearest the mean at all three corners, with ``-reference_pin``. A timer then reads the routed
tree's own latency at whichever corner it times. The copies list the mean and the reference
register's arrival at every corner in a comment above the references, and on this layout the
reference lies within 3 ps of the mean at every corner. They also set the clocks propagated,
since they belong to the routed block.

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference register clock pin
   * - ``core_clk``
     - ``u_pfb.u_mac.digit[2][0][1]$_DFF_P_/CLK``
   * - ``lane_clk0``
     - ``u_ingress.g_lane[0].u_fifo.g_word[14].word_data[6]$_DFF_P_/CLK``
   * - ``lane_clk1``
     - ``u_ingress.g_lane[1].u_fifo.g_word[4].word_data[11]$_DFF_P_/CLK``
   * - ``lane_clk2``
     - ``u_ingress.g_lane[2].u_fifo.g_word[21].word_data[4]$_DFF_P_/CLK``
   * - ``lane_clk3``
     - ``u_ingress.g_lane[3].u_fifo.g_word[31].word_data[3]$_DFF_P_/CLK``
   * - ``apb_clk``
     - ``u_apb_slave.req_wdata[24]$_DFFE_PP_/CLK``

The register names change with every layout. Read them from the copies you receive.

Timing views
~~~~~~~~~~~~

Each timing view is written in a session that has only that corner's library loaded, because
with several corners loaded every view gets the slow corner's clock-to-output. The views are
written from the functional constraints without ``set_driving_cell``, which would count the
slow buffer's delay into every input arc. They keep the block's 5% on-chip variation, and hold
``scan_en`` and ``test_mode`` at 0.

The clock arrivals in the Clocks section count the constraints' input driver
(``sky130_fd_sc_hd__buf_4``) at each clock pin, as the sign-off does, and the views leave it
out, so that the chip's timer adds the delay of its own driver.

The SRAMs have a typical Liberty view only. It is used at every corner with twice the cell
derate, so every figure of the slow and fast views that passes through an SRAM is an estimate.

Checks
~~~~~~

``make handoff`` ends with two checks, and fails if either does.

The hand-off check compares the folder with the routed DEF and the constraints:

- every file is present, and no other,
- the GDS has one top cell with the DEF's outline and SRAMs, and a label on a pin and a drawing
  shape for every port,
- the LEF has every port, with signal pins on met1 to met4 and ``VDD`` and ``VSS`` on met5, and
  covers each SRAM with obstructions on met1 to met4,
- the netlist and the black box have the DEF's ports, and the black box names a clock for
  every port,
- each timing view comes from a session that read its own corner's library alone, and the
  stream clock-to-output differs by corner,
- the three SPEF files have the same nets, with the capacitance falling from slow to fast,
- each SDC copy sources nothing, names no outside path, has a reference register for every clock
  and keeps the constraints' reason above every exception,
- the lane pins are in the specified order.

The hand-off timing (``make handoff-sta``) reads each SDC copy in OpenSTA with the hand-off
netlist, SPEF and timing view of one corner and the kit's cell and SRAM Liberty, and refuses to
open any other file. Any warning or error fails it, because OpenSTA reports a constraint that
matches nothing as a warning and reads on. On this layout every copy reads clean:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup slack (ns)
     - Worst hold slack (ns)
     - Unconstrained endpoints
   * - func
     - ss_100C_1v60
     - 0.133
     - 0.492
     - 6
   * - func
     - tt_025C_1v80
     - 2.315
     - 0.208
     - 6
   * - func
     - ff_n40C_1v95
     - 3.035
     - 0.096
     - 6
   * - shift
     - ss_100C_1v60
     - 0.718
     - 0.492
     - 0
   * - shift
     - tt_025C_1v80
     - 2.928
     - 0.208
     - 0
   * - shift
     - ff_n40C_1v95
     - 3.866
     - 0.096
     - 0

The six unconstrained endpoints of the functional mode are the D pins of the reset
synchronizers' first stages. The constraints bound their setup with ``set_max_delay`` and leave
out hold on purpose, because the reset pins are asynchronous.

SRAM estimates
--------------

The SRAM macro has a typical Liberty view only. SRAM paths, the block's power and its IR drop
rest on that view and on 4 mW per macro, so these figures are estimates. At ss and ff the view
is used with twice the cell derate, as the Timing views section describes.

The macro's LEF has no antenna data, so the flow's run-time copy gives each input pin the gate
area behind it, which ``flow/sram_antenna.py`` extracts from the macro's GDS with KLayout. It
sums every poly-over-diffusion gate that the pin's label reaches through the contacts, li1 and
met1 to met4, over the whole hierarchy. Every ``addr0``, ``addr1``, ``din0``, ``wmask0``,
``csb0``, ``csb1`` and ``web0`` pin drives 0.6 um2 (the D input of one register flop), and
``clk0`` and ``clk1`` drive 0.222 um2 (the first stage of the clock driver). No input reaches
diffusion. The figures agree with the kit's SPICE netlist of the macro on all 59 pins. Up to
release 1.0 the copy gave every input 0.06 um2, a figure without a source, which overstated
the antenna ratio of each net into the SRAM tenfold.

Each SRAM data output drives one ``buf_4`` placed beside its pin, and the short net between
them is dont_touch, so no repair can load the pin beyond its 27.56 fF limit.

What is not closed
------------------

Release 1.3 is signed off on the ECO's layout (``runs/signoff-release-1.3.rst``, run r13d),
with +0.133 ns of setup at ss in the functional mode and +0.096 ns of hold at ff. Release 1.2
stays buildable beside it, and ``make handoff`` writes its views when ``HANDOFF_RESULTS`` and
``HANDOFF_STAMP`` name its layout, as ``flow/handoff.mk`` describes.

For the hand-off, this remains open:

- There is no timing view of the scan shift mode yet. The shift SDC copy is read and timed on the
  netlist only.
