Flow against sign-off
=====================

Up to release 1.0 the layout flow and the sign-off timed different wires. The sign-off extracts
the slow corner with the kit's maximum-RC rules, the fast corner with its minimum-RC rules and
sets its own cut resistances (ohms a cut: mcon 9.3, via 4.5, via2 3.41, via3 3.41, via4 0.38).
The ECO extracted both scenes with the flow platform's single nominal rules file, and placement,
the tree step and the repair at global route estimated wires with the platform's stock RC, which
reads 0.80 of the capacitance and 0.74 of the resistance that the maximum-RC extraction gives
(``runs/layer-rc.rst``). The ECO read the capture-tap path 0.26 ns faster than the sign-off, and
its slew passes missed nets that the sign-off read at 1.035 ns.

What changed
------------

* Estimates at every step take per-layer resistance and capacitance fitted to the sign-off's
  extraction of the release layout, the slow corner from the maximum-RC rules and the fast
  corner from the minimum-RC rules (``flow/layer_rc.tcl``, ``LAYER_PARASITICS_FILE``).
* The ECO extracts with the sign-off's own extractor and rules: it writes the routed design as
  DEF and runs ``scripts/extract_rc.tcl`` once for each scene, which sets the sign-off's cut
  resistances, and reads the two SPEF files into its scenes. The repair on routed wires keeps
  its own extraction, on the maximum-RC rules.
* ``scripts/extract_rc.tcl`` (our clock, Gray-bus and SDF runs) and the hand-off extraction set
  the same cut resistances.

``scripts/correlation.py`` builds the table below. It takes the sign-off's 20 worst setup
endpoints and 20 worst slews at ss in ``func``, times them on the final DEF with the flow's
SPEF in one OpenSTA session, and runs our clock report on the flow's and on the sign-off's
SPEF for the earliest and latest ``core_clk`` sinks. Given the sign-off's own SPEF it returns
the sign-off's figures to the last digit (42 of 42, difference 0.0000 ns), so the differences
below come from the parasitics alone.

The router's own extractor
--------------------------

The first run after the change (r11a) still extracted in the ECO with the layout tool's own
extractor, given the maximum-RC rules and the cut resistances.

.. list-table:: r11a: ECO extraction by the layout tool, against the sign-off
   :header-rows: 1

   * - Items
     - Within 3% or 30 ps
     - Largest differences (flow minus sign-off)
   * - 20 worst setup endpoints
     - 4
     - lane 3 FIFO word data -0.24 to -0.27 ns, ``queue_data`` -0.14 ns, ingress head registers
       -0.08 to -0.20 ns (the flow slower)
   * - 20 worst slews
     - 18
     - two SRAM address pins, +0.034 and -0.181 ns
   * - ``core_clk`` earliest and latest sink
     - 0
     - -0.069 and -0.100 ns (the flow earlier)

Over all nets above 2 fF, the layout tool's extractor read the capacitance a median 13% higher
than the sign-off's with the same rules file, 2% higher on nets above 50 fF. Two of its older
engine versions read 7% and 13%. No setting made the two agree, so the ECO now calls the
sign-off's extractor.

The sign-off's extractor in the ECO
-----------------------------------

The same routed design (r11a's detailed route) through the new ECO, and the sign-off's
``slack`` and ``electrical`` checks on its result:

.. list-table:: ECO on r11a's route, against the sign-off
   :header-rows: 1

   * - Figure
     - ECO, after repair
     - Sign-off
   * - setup WNS at ss, ``func``
     - -0.162 ns
     - -0.163 ns
   * - setup TNS at ss
     - -0.396 ns
     - -0.3966 ns over 4 endpoints
   * - hold WNS at ff
     - +0.048 ns
     - +0.046 ns
   * - correlation table (20 setup endpoints, 20 slews, 2 clock sinks)
     - 42 of 42 within 3% or 30 ps, every difference 0.0000 ns
     -

The next run (r11b, a new placement with the fitted RC) gave -0.164 ns and -0.323 ns at the
ECO's first extraction, and the sign-off read -0.1649 ns on the ECO's result.

What is left
------------

Three parts of the flow still read other figures than the sign-off, and each is a tool's own:

* The layout tool's repair on routed wires extracts and times on its own, partly by
  estimate, with couplings as ground. On r11b's route it read -0.228 ns where the sign-off's
  extractor read -0.164 ns, and on r11a's -0.644 against -0.275 ns. It judges its rounds on those
  figures, and on r11b it undid all three. The ECO now sizes the slow stages of the failing
  paths itself, each size tried on the sign-off's extraction and kept only where it gains.
* The estimates at global route are far slower than the routed result: on r11b's global route
  the worst path read -1.216 ns, and ``core_clk`` latency 4.57 to 6.03 ns, where the routed
  design read -0.164 ns and 4.72 to 5.44 ns. The layout tool prices clock nets by the layers it
  expects to route them on, not by the clock values we give it, and the fitted
  per-layer values hold a trunk at double width to the resistance of a single-width wire. The
  repair at global route therefore works on endpoints that the routed design meets; we did not
  find a setting that brings the estimate nearer.
* The tree step's own estimate of ``core_clk`` (midway between early and late, without the
  derate) read 4.49 to 4.70 ns on r11b, about 0.4 to 0.7 ns under the routed late arrivals.

* The repairs at placement and global route still fix slew to 30% under the limit
  (``SLEW_MARGIN``). The fitted capacitance is within 18% of the extraction for nine nets in ten
  (``runs/layer-rc.rst``), and a route round an SRAM row adds more than that. On the release 1.1
  layout the routed design still had 81 pins over 1.0 ns before the ECO, the worst at 3.32 ns on
  nets that the router took round the rows, and the ECO's slew pass repaired every one. A larger
  margin would not reach these nets, because the global route's estimate does not see their
  detours; we left it at 30%.

The table of the final layout is in ``runs/signoff-release-1.1.rst``.
