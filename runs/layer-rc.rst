Wire RC fitted to the release 1.0 extraction
============================================

The layout flow estimates wires at placement, at the clock tree and in the repair after global
routing with the platform's stock per-layer RC, while the sign-off extracts the routed layout
with OpenRCX, using the max rules at ss and the min rules at ff. In this run we measured the
routed wires of the release 1.0 layout (commit 15178f5) and fitted per-layer resistance and
capacitance to its sign-off SPEF files, so that the flow's corners time the wires that the
sign-off times. The result is ``flow/layer_rc.tcl``, with values for the flow corners ``slow``
(max rules) and ``fast`` (min rules).

Method
------

``flow/layer_rc/lengths.tcl`` reads the routed database and writes, for every routed signal and
clock net, the centre-line length on each layer and the via count on each cut layer. A net is a
clock net by its signal type in the database. ``flow/layer_rc/fit.py`` reads that dump and the
SPEF files. A net's capacitance is its ground and coupling capacitors summed, with coupling taken
at full value as the timer sees it without crosstalk. Its resistance is the sum of its resistors.
For each class of nets, least squares without a constant term fits

* C = sum over layers of c(layer) times length(layer), and
* R minus the cut resistances = sum over layers of r(layer) times length(layer).

The cut resistances are the sign-off's (ohms a cut): mcon 9.3, via 4.5, via2 3.41, via3 3.41,
via4 0.38. Every routed net of a class takes part in its fit, and the residuals below are over
the nets longer than 50 um. The run took 28 s for the dump (openroad, 4 threads) and 16 s for
the fit.

.. code-block:: text

   LAYOUT_DB=build/h_rc/final.odb LENGTHS=build/h_rc/lengths.tsv \
       openroad -no_init -threads 4 -exit flow/layer_rc/lengths.tcl
   python3 flow/layer_rc/fit.py --lengths build/h_rc/lengths.tsv \
       --corner slow max build/h_rc/ss_100C_1v60.spef --corner fast min build/h_rc/ff_n40C_1v95.spef \
       --corner typical nom build/h_rc/tt_025C_1v80.spef --write slow fast \
       --rules-dir $PDK_ROOT/sky130A/libs.tech/openlane --stock $FLOW_HOME/platforms/sky130hd/setRC.tcl \
       --layout "release 1.0 layout, commit 15178f5" --out flow/layer_rc.tcl \
       --summary build/h_rc/layer_rc_summary.txt

The layout has 120,105 routed nets, the same count as each SPEF file. They fall into four
classes.

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - met1 (um)
     - met2 (um)
     - met3 (um)
     - met4 (um)
   * - signal
     - 117,402
     - 1,954,302
     - 1,809,301
     - 1,494,297
     - 787,303
   * - clock, default rule (leaves)
     - 2,603
     - 111,314
     - 123,257
     - 129,488
     - 62,052
   * - clock, the tree's spacing rule
     - 97
     - 1,595
     - 8,745
     - 17,789
     - 18,974
   * - clock trunk, double width and spacing on met3 and met4
     - 3
     - 3
     - 166
     - 966
     - 892

No net has any li1 length (li1 appears only as pin access points under an mcon) and met5
carries power alone. Neither layer can be fitted, and neither enters an estimate, because global
routing uses met1 to met4. For them we take the resistance from the rules file's own table and
scale the stock capacitance by the ratio of the rules file to the nominal one (coupling and
fringe of the over-substrate table, summed over its spacings). On met1 to met4 the fitted
resistance lies within 3.5% of the rules tables, which also checks the length measure.

Per-layer values
----------------

Signal nets set the per-layer values, since ``set_layer_rc`` has one value per layer for every
net. Resistance is in ohm/um and capacitance in fF/um here. The file holds the same figures in
kohm/um and pF/um.

.. list-table::
   :header-rows: 1

   * - Layer
     - R slow
     - R fast
     - R stock
     - C slow
     - C fast
     - C stock
     - Source
   * - li1
     - 90.98
     - 51.14
     - 71.76
     - 0.1595
     - 0.1380
     - 0.1499
     - rules tables
   * - met1
     - 1.713
     - 0.964
     - 0.893
     - 0.2139
     - 0.1759
     - 0.1724
     - fit
   * - met2
     - 1.713
     - 0.964
     - 0.893
     - 0.1940
     - 0.1511
     - 0.1362
     - fit
   * - met3
     - 0.2404
     - 0.1315
     - 0.1567
     - 0.2415
     - 0.1940
     - 0.2150
     - fit
   * - met4
     - 0.2356
     - 0.1288
     - 0.1567
     - 0.2100
     - 0.1723
     - 0.1481
     - fit
   * - met5
     - 0.0242
     - 0.0144
     - 0.0178
     - 0.1700
     - 0.1456
     - 0.1541
     - rules tables

Every fitted figure is positive and within a factor of two of the stock one. The stock values
sit near the fast corner: on the routed signal nets of this layout they give 0.80 of the
extracted capacitance and 0.74 of the resistance (vias included) at ss, 1.00 and 0.96 at ff, and
0.88 and 0.85 at tt. The largest gap is the resistance of met1 and met2 at ss, 1.9 times the
stock value.

The vias take the sign-off's cut resistances at both corners. The stock file differs from them
on via3 (0.38 against 3.41 ohm) and via4 (0.006 against 0.38 ohm). As a check, a fit with the
cut resistances free gives mcon 9.44, via 4.84, via2 3.61 and via3 3.55 ohm at ss, and 9.38,
4.69, 3.52 and 3.49 at ff, within 8% of the values set.

Residuals
---------

.. list-table::
   :header-rows: 1

   * - Class, corner
     - Nets over 50 um
     - C median
     - C 90th percentile
     - R median
     - R 90th percentile
   * - signal, slow
     - 23,808
     - 6.8%
     - 17.7%
     - 0.7%
     - 1.5%
   * - signal, fast
     - 23,808
     - 6.6%
     - 16.6%
     - 0.5%
     - 1.1%
   * - clock default rule, slow
     - 1,752
     - 6.7%
     - 16.0%
     - 0.5%
     - 1.1%
   * - clock default rule, fast
     - 1,752
     - 5.9%
     - 14.4%
     - 0.4%
     - 0.8%
   * - clock spacing rule, slow
     - 94
     - 2.7%
     - 8.4%
     - 0.6%
     - 1.6%
   * - clock spacing rule, fast
     - 94
     - 3.1%
     - 7.5%
     - 0.5%
     - 1.2%

Resistance follows length closely. Capacitance scatters by about 7% for a typical net because a
per-layer figure cannot see how crowded a net's neighbourhood is. The summed capacitance of the
signal nets comes out 1.5% (ss) and 2.0% (ff) above the extraction.

Clock nets
----------

Clock wires have the resistance of signal wires. Their capacitance differs, and a global-route
estimate gives them the signal per-layer values all the same. On the leaves the fit is 12 to 14%
below the signal values on met1 and met2 and 4% above on met3 (0.2506 against 0.2415 fF/um at
ss). The tree's spacing rule lowers met1 and met3 by a further 14 and 19%. Over their routed
lengths the signal values overestimate the capacitance of the leaves by 6 to 7% and that of the
spacing-rule nets by 12 to 14%.

The three trunk nets are too few to fit, so each is compared with what the estimate would give.
In OpenROAD's source the global-route estimate divides a net's resistance by its rule's width
ratio (2 on met3 and met4). The sign-off extraction does not, because the rules tables hold one
width per layer. The largest resistor of ``core_clk_trunk_1_net``, 84.12 ohm at ss, is its
361.6 um met4 segment, which gives 0.2326 ohm/um. That is the max table's figure for a 0.3 um
wire, although this wire is 0.6 um wide.

.. list-table::
   :header-rows: 1

   * - Trunk net at ss
     - Length (um)
     - R extracted (ohm)
     - R estimated
     - C extracted (fF)
     - C estimated
   * - ``core_clk_trunk_0_net``
     - 681
     - 486.2
     - 431.4
     - 113.8
     - 141.0
   * - ``core_clk_trunk_1_net``
     - 662
     - 220.3
     - 143.3
     - 133.3
     - 148.1
   * - ``core_clk_trunk_2_net``
     - 683
     - 279.2
     - 200.4
     - 154.1
     - 164.2

No setting gives one rule its own values, so the flow's trunk estimates stay up to 35% low in
resistance and 7 to 24% high in capacitance against the sign-off.

Placement pair
--------------

``set_wire_rc`` takes one pair per kind of net. We set it to the usage-weighted mean over the
layers, that is the fitted values weighted by the routed length on each layer. For clock nets the
trunk nets add their own extracted figures.

.. list-table::
   :header-rows: 1

   * - Pair
     - R slow (ohm/um)
     - C slow (fF/um)
     - R fast (ohm/um)
     - C fast (fF/um)
     - Stock (ohm/um, fF/um)
   * - ``-signal``
     - 1.157
     - 0.2143
     - 0.649
     - 0.1725
     - 0.893, 0.1724 (met1)
   * - ``-clock``
     - 1.002
     - 0.2018
     - 0.562
     - 0.1616
     - 0.157, 0.2150 (met3)

Vias are left out of the pair. They make 48% (ss) and 62% (ff) of the summed resistance of the
signal nets, but most of that is the mcon and via at each pin (about one of each per pin), which
adds little delay. Where a layout program prices clock wires by their routing layers (met3 and
met4) in place of the ``-clock`` pair, it takes the same fit through the per-layer values.

Corners in the flow
-------------------

Both ``set_layer_rc`` and ``set_wire_rc`` take ``-corner`` in the installed OpenROAD and in the
layout program, so the file sets every value once per corner. We sourced it in both after
``define_corners slow fast``, the Liberty files of each corner and ``read_db`` (the release
database in OpenROAD, a copy of a placed database in the layout program). ``report_layer_rc
-corner`` showed the slow and fast figures above in both, and ``estimate_parasitics -placement``
ran. OpenROAD's estimator held both pairs of each corner. The layout program held the signal
pair, but with the database loaded it took its clock pair from the met3 and met4 values. After ``read_lef`` alone the layout program takes the
file, but OpenROAD stops at the first ``set_wire_rc`` with "no network has been linked", as it
does on the stock file.

The flow reads the file once ``LAYER_PARASITICS_FILE`` names it in ``flow/config.mk``, and the
load step then sources it in place of the platform's ``setRC.tcl``. That line has not been added.
Note that the stock detailed-placement step sources the platform file again after its hook, which
sets the stock values on every corner for that step alone, and that ``flow/report_place.tcl`` and
the placement-estimate path of ``scripts/layout_views.tcl`` still source the stock file.

Checks of the generator
-----------------------

Each failure below ended with exit 1 and wrote no file:

.. code-block:: text

   fit: ERROR: missing input build/h_rc/missing.spef
   fit: ERROR: build/h_rc/bad_line.spef:500000: not a line of a form this reader knows: *R_CHUNK 12 bogus
   fit: ERROR: build/h_rc/ss_100C_1v60.spef has 120105 nets, the length dump 120104
   fit: ERROR: build/h_rc/bad_total.spef: net apb_clk totals 0.0594996 pF, its capacitors 0.0494995855 pF
   fit: ERROR: slow, signal: fitted capacitance of met1 is 0.0002139, stock 0.001724

The last one used a stock file with the met1 capacitance raised tenfold. ``lengths.tcl`` without
a readable database exits 2.

Left out and unchecked
----------------------

* No layout has been built with these values. At the slow corner they raise the estimated wire
  resistance of met1 and met2 by 1.9 times and capacitance by up to 1.4 times, so the placement
  and repair steps will buffer and size more than they do now.
* The pair is per um of routed wire. The placement estimate uses Steiner lengths, and the detour
  of routed wires over those was not measured.
* The fit and its residuals come from one layout, with no nets held out.
* The typical corner was fitted for comparison only, since the flow has no typical corner.
* li1 and met5 are not fitted, and the trunk rule has no values of its own.
* Crosstalk is left out, as in the timer's view without it.
