Clock tree estimate against the routed layout
=============================================

On the release 1.1 layout (final DEF SHA-256 ``25a800c3...``) the project's clock report reads
``core_clk`` at ss from 4.713 to 5.464 ns, a skew of 0.750 ns, against 4.5 ns of insertion and
0.6 ns of skew in the specification. At the tree step the same tree was estimated at 4.711 to
4.931 ns, a spread of 0.219 ns (late arrivals with the constraints' 5% derate, 4.49 to 4.70 ns
midway between early and late). We compared the two net by net to find where the extra
0.53 ns of the latest sinks comes from. Over half of it is one level-2 net, whose route crosses
an SRAM row through a column gap 720 um farther west than the estimate's way, and the cell after
it, which slows down on the slew that the longer wire gives it.

Method
------

``scripts/clock_compare.tcl`` walks ``core_clk`` from its port through the trunk, buffers,
inverters and clock gates down to every register and SRAM clock pin, and writes for each net its
level, driver, fanout, wire capacitance, pin box and the late arrival and slew at the driver input,
the driver output and every load. Levels count cells below the root inverter ``core_clk_root``,
so its net is level 0 and the trunk is levels -4 to -1. Both sides are late arrivals at ss
(``sky130_fd_sc_hd__ss_100C_1v60``) with the 5% late derate of their constraints, so the
comparison does not depend on the derate.

* Estimate: the tree step's database ``4_cts.odb`` with its ``4_cts.sdc``, timed in the router
  with placement estimates on the slow-corner values of ``flow/layer_rc.tcl``.
* Routed, no ECO: ``5_2_route.odb`` written out as DEF by the router (SHA-256 ``5ef9afab...``),
  extracted at ss with ``scripts/extract_rc.tcl``, timed in OpenROAD in the ``func`` mode.
* Routed, final: ``6_final.def`` (``25a800c3...``), extracted and timed the same way.

``scripts/clock_compare.py`` joins the dumps by driver pin and sink pin and reads each net's
routed length by layer and its vias from the DEF wiring. The estimate's length is its wire
capacitance over the clock capacitance per um of ``flow/layer_rc.tcl`` (0.2018 fF/um). The
estimator priced the upper nets at the met3 and met4 values, so their lengths are good to about
8%. Delay is from the driver's input to its latest load (cell and wire), and along a sink path to
the load on the path. ``scripts/clock_picture.tcl`` draws the nets over the macros, coloured by
that delay's routed minus estimated value (``runs/clock-tree-estimate.png``).

.. code-block:: text

   ODB=4_cts.odb SDC=4_cts.sdc RC_FILE=flow/layer_rc.tcl CORNER=ss KIT_DIR=build/flow/kit \
       DUMP=OUT/estimate.tsv PARASITICS_OUT=OUT/estimate.spef \
       $LAYOUT_EXE -exit -no_init -threads 1 scripts/clock_compare.tcl
   echo "read_db 5_2_route.odb; write_def OUT/5_2_route.def" > OUT/write_def.tcl
   $LAYOUT_EXE -exit -threads 1 OUT/write_def.tcl
   DEF=OUT/5_2_route.def CORNER=ss KIT_DIR=build/flow/kit SPEF_OUT=OUT/ss.spef \
       openroad -exit -no_init -threads 1 scripts/extract_rc.tcl
   DEF=OUT/5_2_route.def SPEF=OUT/ss.spef MODE=func CORNER=ss KIT_DIR=build/flow/kit \
       DUMP=OUT/routed.tsv openroad -exit -no_init -threads 1 scripts/clock_compare.tcl
   python3 scripts/clock_compare.py --estimate OUT/estimate.tsv --routed OUT/routed.tsv \
       --def OUT/5_2_route.def --estimate-spef OUT/estimate.spef --routed-spef OUT/ss.spef \
       --out OUT/compare
   DEF=OUT/5_2_route.def COLORS=OUT/compare/net_colors.tsv PICTURE=OUT/clock.png \
       KIT_DIR=build/flow/kit QT_QPA_PLATFORM=offscreen \
       openroad -gui -exit -no_init -threads 1 scripts/clock_picture.tcl

``$LAYOUT_EXE`` is the router of ``tools/tools.mk``. Every step ran on one thread and took 3 s for
the estimate, 2 s for the DEF, 67 to 77 s for an extraction, 57 to 61 s for a routed dump, 6 to 7
s for the join and 10 s for the picture. The comparison writes ``nets.tsv``, ``sinks.tsv``,
``net_colors.tsv`` and ``summary.txt`` into its output folder.

Note that ``build/checks/parasitics`` was written again from a later layout while this work ran,
so the final DEF was extracted anew into ``build/h_cmp/final``. The comparison against the
rewritten SPEF failed, as it should (see below).

Sink latency
------------

.. list-table:: ``core_clk`` sink latency at ss, release 1.1 layout
   :header-rows: 1

   * - Layout
     - Min (ns)
     - Max (ns)
     - Spread (ns)
     - Routed minus estimate over 17,501 sinks (ns)
   * - tree step, estimate
     - 4.711
     - 4.931
     - 0.219
     -
   * - ``5_2_route``, no ECO
     - 4.719
     - 5.456
     - 0.737
     - mean 0.138, from -0.029 to 0.551
   * - ``6_final``
     - 4.713
     - 5.464
     - 0.750
     - mean 0.140, from -0.045 to 0.557

The earliest sink is ``u_gmsk_demod.g_context[2].phase_reg[8]`` on both sides of the final
comparison (4.711 and 4.713 ns). The latest routed sink is ``u_fft256.u_kernel.token[6][7]``
(estimated 4.929 ns). The estimate's own latest sink, ``u_gmsk_demod.g_context[12]``, is not
among the late ones once routed (4.922 ns). The tables below are from the final DEF. The
comparison without the ECO differs from it by at most 0.022 ns a net.

Per level, final DEF (delay from driver input to latest load):

=====  ====  =========  ===========  ==========  =========  =========  ===========  ======  =========  ===========
Level  Nets  Est. (ns)  Routed (ns)  Mean delta  Max delta  Est. (um)  Routed (um)  met1+2  Est. slew  Routed slew
=====  ====  =========  ===========  ==========  =========  =========  ===========  ======  =========  ===========
-4     1     0.155      0.152        -0.002      -0.002     7          8            1.00    0.198      0.196
-3     1     0.265      0.277        0.012       0.012      625        679          0.42    0.191      0.205
-2     1     0.259      0.269        0.010       0.010      662        652          0.00    0.189      0.195
-1     1     0.276      0.292        0.015       0.015      715        678          0.01    0.209      0.229
0      1     0.396      0.411        0.015       0.015      1297       1237         0.00    0.342      0.350
1      2     0.443      0.453        0.010       0.013      2069       2077         0.01    0.338      0.348
2      6     0.380      0.418        0.038       0.179      5908       6889         0.04    0.266      0.316
3      11    0.387      0.401        0.014       0.112      849        790          0.18    0.144      0.143
4      12    0.182      0.189        0.007       0.085      2796       3087         0.08    0.125      0.134
5      23    0.289      0.325        0.037       0.139      11061      12043        0.01    0.150      0.170
6      68    0.308      0.318        0.010       0.085      4671       4545         0.18    0.085      0.087
7      84    0.291      0.294        0.002       0.089      5546       5693         0.28    0.110      0.112
8      124   0.353      0.365        0.012       0.102      31055      31366        0.08    0.164      0.174
9      370   0.343      0.353        0.010       0.089      41275      41328        0.36    0.126      0.129
10     687   0.318      0.322        0.004       0.069      76004      75139        0.48    0.142      0.142
11     1010  0.323      0.320        -0.003      0.048      165723     160837       0.82    0.133      0.127
12     44    0.195      0.191        -0.004      0.009      8164       7858         0.72    0.113      0.106
=====  ====  =========  ===========  ==========  =========  =========  ===========  ======  =========  ===========

The 20 nets with the largest routed minus estimated delay, final DEF (sinks: register and SRAM
clock pins below the net):

=====  =======================================================  =========  ======  =====  =========  ===========  =========  ===========  =====  =========  ===========
Level  Net                                                      Driver     Fanout  Sinks  Est. (um)  Routed (um)  Est. (ns)  Routed (ns)  Delta  Est. slew  Routed slew
=====  =======================================================  =========  ======  =====  =========  ===========  =========  ===========  =====  =========  ===========
2      clknet_3_4_0_core_clk_root_net                           clkinv_16  2       1049   971        1643         0.340      0.519        0.179  0.233      0.476
5      clknet_6_20_0_core_clk_root_net                          clkinv_16  2       167    971        1824         0.256      0.395        0.139  0.210      0.394
3      clknet_4_8_0_core_clk_root_net                           clkbuf_4   1       1049   42         43           0.411      0.522        0.112  0.162      0.163
8      clknet_0_u_fft256__0088_                                 clkinv_16  5       28     1434       1605         0.394      0.495        0.102  0.326      0.461
7      clknet_leaf_23_core_clk_root_net                         clkbuf_16  9       242    664        829          0.428      0.517        0.089  0.268      0.374
9      clknet_0_u_msg_buf__0046_                                clkbuf_16  7       42     786        850          0.449      0.538        0.089  0.299      0.412
6      clknet_7_52__f_core_clk_root_net                         clkbuf_4   1       167    2          3            0.315      0.400        0.085  0.072      0.076
4      clknet_5_6_0_core_clk_root_net                           clkinv_16  10      2359   1363       1676         0.365      0.450        0.085  0.311      0.420
9      clknet_2_0_0_u_fft256_u_kernel_u_data_gate_u_cell_A_net  clkinv_16  2       29     845        953          0.360      0.441        0.080  0.266      0.352
9      clknet_0_u_msg_buf__0048_                                clkbuf_16  6       42     794        823          0.451      0.531        0.080  0.306      0.407
9      clknet_0_u_msg_buf__0043_                                clkbuf_16  6       42     884        853          0.469      0.539        0.070  0.332      0.424
9      clknet_0_u_msg_buf__0052_                                clkbuf_16  5       42     680        718          0.443      0.512        0.069  0.286      0.371
10     clknet_leaf_2_u_msg_buf__0046_                           clkbuf_8   3       3      202        205          0.412      0.480        0.069  0.145      0.168
9      clknet_2_4__f_u_fft256__0088_                            clkbuf_8   2       14     53         50           0.447      0.516        0.068  0.113      0.115
10     clknet_0_u_msg_buf__0041_                                clkbuf_16  6       42     589        670          0.430      0.498        0.068  0.244      0.315
5      clknet_6_11__f_core_clk_root_net                         clkbuf_4   2       490    72         80           0.428      0.496        0.068  0.139      0.164
5      clknet_6_6_0_core_clk_root_net                           clkbuf_4   1       259    91         84           0.412      0.479        0.067  0.125      0.141
9      clknet_2_3__f_u_fft256__0088_                            clkbuf_4   1       6      43         38           0.451      0.518        0.067  0.120      0.121
9      clknet_2_0__f_u_msg_buf__0051_                           clkinv_16  3       25     527        584          0.279      0.345        0.066  0.193      0.254
9      clknet_2_1__f_u_fft256__0088_                            clkbuf_4   1       3      5          2            0.427      0.490        0.063  0.099      0.098
=====  =======================================================  =========  ======  =====  =========  ===========  =========  ===========  =====  =========  ===========

Path to the latest sink ``u_fft256.u_kernel.token[6][7]``, final DEF:

=====  ========================================================  =========  ======  =========  ===========  =========  ===========  ======  ============  ==============
Level  Net                                                       Driver     Fanout  Est. (um)  Routed (um)  Est. (ns)  Routed (ns)  Delta   Est. arrival  Routed arrival
=====  ========================================================  =========  ======  =========  ===========  =========  ===========  ======  ============  ==============
-4     core_clk                                                  port       1       7          8            0.155      0.152        -0.002  0.155         0.152
-3     core_clk_trunk_0_net                                      clkinv_16  1       625        679          0.265      0.277        0.012   0.419         0.429
-2     core_clk_trunk_1_net                                      clkinv_16  1       662        652          0.259      0.269        0.010   0.679         0.699
-1     core_clk_trunk_2_net                                      clkinv_16  1       715        678          0.276      0.292        0.015   0.955         0.990
0      core_clk_root_net                                         clkinv_16  2       1297       1237         0.396      0.411        0.015   1.351         1.401
1      clknet_1_1_0_core_clk_root_net                            clkinv_16  3       887        857          0.423      0.427        0.004   1.774         1.828
2      clknet_3_4_0_core_clk_root_net                            clkinv_16  2       971        1643         0.340      0.519        0.179   2.114         2.347
3      clknet_4_8_0_core_clk_root_net                            clkbuf_4   1       42         43           0.411      0.522        0.112   2.524         2.869
4      clknet_5_9_0_core_clk_root_net                            clkinv_8   1       89         81           0.180      0.177        -0.002  2.704         3.047
5      clknet_6_18__f_core_clk_root_net                          clkinv_16  5       815        800          0.215      0.233        0.018   2.919         3.279
6      clknet_leaf_11_core_clk_root_net                          clkbuf_8   1       13         11           0.273      0.286        0.013   3.191         3.565
7      u_fft256_u_kernel_u_data_gate_u_cell_A_net                sdlclkp_4  1       15         14           0.324      0.322        -0.002  3.515         3.887
8      clknet_0_u_fft256_u_kernel_u_data_gate_u_cell_A_net       clkbuf_16  2       574        532          0.436      0.443        0.007   3.951         4.330
9      clknet_2_0_0_u_fft256_u_kernel_u_data_gate_u_cell_A_net   clkinv_16  2       845        953          0.360      0.441        0.080   4.312         4.771
10     clknet_3_0__f_u_fft256_u_kernel_u_data_gate_u_cell_A_net  clkinv_8   2       407        377          0.269      0.327        0.058   4.580         5.097
11     clknet_leaf_0_u_fft256_u_kernel_u_data_gate_u_cell_A_net  clkbuf_8   4       175        166          0.349      0.366        0.018   4.929         5.464
=====  ========================================================  =========  ======  =========  ===========  =========  ===========  ======  ============  ==============

Path to the earliest sink ``u_gmsk_demod.g_context[2].phase_reg[8]``, final DEF:

=====  ==============================================================  =========  ======  =========  ===========  =========  ===========  ======  ============  ==============
Level  Net                                                             Driver     Fanout  Est. (um)  Routed (um)  Est. (ns)  Routed (ns)  Delta   Est. arrival  Routed arrival
=====  ==============================================================  =========  ======  =========  ===========  =========  ===========  ======  ============  ==============
-4     core_clk                                                        port       1       7          8            0.155      0.152        -0.002  0.155         0.152
-3     core_clk_trunk_0_net                                            clkinv_16  1       625        679          0.265      0.277        0.012   0.419         0.429
-2     core_clk_trunk_1_net                                            clkinv_16  1       662        652          0.259      0.269        0.010   0.679         0.699
-1     core_clk_trunk_2_net                                            clkinv_16  1       715        678          0.276      0.292        0.015   0.955         0.990
0      core_clk_root_net                                               clkinv_16  2       1297       1237         0.379      0.389        0.010   1.334         1.380
1      clknet_1_0_0_core_clk_root_net                                  clkinv_16  3       1183       1219         0.454      0.467        0.012   1.788         1.846
2      clknet_3_1_0_core_clk_root_net                                  clkinv_16  2       1090       1059         0.373      0.371        -0.003  2.162         2.217
3      clknet_4_2_0_core_clk_root_net                                  clkbuf_8   1       79         72           0.412      0.411        -0.001  2.573         2.628
4      clknet_5_2_0_core_clk_root_net                                  clkinv_16  1       15         16           0.140      0.138        -0.002  2.713         2.766
5      clknet_6_3_0_core_clk_root_net                                  clkinv_16  6       972        1001         0.233      0.235        0.003   2.946         3.001
6      clknet_7_20_0_core_clk_root_net                                 clkbuf_8   1       70         70           0.333      0.330        -0.003  3.279         3.331
7      clknet_8_20__f_core_clk_root_net                                clkbuf_16  1       26         24           0.232      0.227        -0.005  3.511         3.558
8      clknet_leaf_41_core_clk_root_net                                clkbuf_16  8       404        403          0.360      0.346        -0.014  3.871         3.904
9      clknet_leaf_109_core_clk_root_net                               clkbuf_8   12      203        200          0.476      0.452        -0.024  4.347         4.356
10     clknet_clone_1_u_gmsk_demod_g_context_2__u_gate_phase_u_cell_B  sdlclkp_4  1       2          3            0.364      0.357        -0.007  4.711         4.713
=====  ==============================================================  =========  ======  =========  ===========  =========  ===========  ======  ============  ==============

Routed minus estimated delay on the paths of the 100 latest and the 100 earliest routed sinks,
mean per level (ns), final DEF:

=====  ==========  ============  ==========
Level  100 latest  100 earliest  Difference
=====  ==========  ============  ==========
-4     -0.002      -0.002        0.000
-3     0.012       0.012         0.000
-2     0.010       0.010         0.000
-1     0.015       0.015         0.000
0      0.015       0.010         0.005
1      0.004       0.013         -0.009
2      0.179       -0.011        0.190
3      0.112       -0.008        0.119
4      -0.002      -0.003        0.000
5      0.023       -0.006        0.029
6      0.031       -0.006        0.038
7      0.006       -0.004        0.009
8      0.016       -0.006        0.022
9      0.039       -0.010        0.049
10     0.044       -0.009        0.053
11     0.026       -0.010        0.037
=====  ==========  ============  ==========

Cause
-----

The latest sinks lose most of their time on ``clknet_3_4_0_core_clk_root_net``. Its
``clkinv_16`` sits above the SRAM row of ``u_pfb.u_coef1`` (driver at 2,156, 1,073 um) and its one
load, ``clkbuf_4_8_0``, sits below that row (2,214, 525 um). The estimate took it about 970 um,
which is roughly the way through the column gap at x = 2,398 to 2,438 um beside the macro
(about 1,010 um). The router took the gap at x = 1,675 to 1,715 um instead, 1,643 um, nearly
all on met3 and met4, with 429 um inside that gap. The wire capacitance went from 0.196 to
0.368 pF and the slew at the load from 0.233 to 0.476 ns. The net itself is 0.179 ns slower,
and the ``clkbuf_4`` it drives is 0.112 ns slower on that input slew, so 0.291 ns lands on all
1,049 sinks below it (``u_msg_buf``, ``u_fft256``, ``u_cap_tap``, some of ``u_pfb`` and
``u_hdlc_rx``). Those sinks read 5.153 to 5.464 ns, 0.412 ns over the estimate on average, and
968 of the 986 sinks later than 5.2 ns are among them.

``clknet_6_20_0_core_clk_root_net`` (level 5) crosses the ``u_fft256.u_fftbuf`` row the same
way. Its estimate of about 970 um again matches the way through the gap at x = 2,398 to
2,438 um (about 1,000 um). The router went round the east end of the row at x = 3,147 um,
1,824 um. It costs 0.139 ns plus 0.085 ns on
the ``clkbuf_4`` after it, on 167 sinks up to 5.165 ns.

The 16,285 other sinks are 0.120 ns over the estimate on average (4.713 to 5.272 ns). Every
sink gets 0.050 ns from the trunk and the root net (0.035 ns to the root input, 0.955 against
0.990 ns). Most of the rest comes from long nets that route 1.1 to 1.3 times the estimate
(30 nets over 100 um, mean 0.039 ns) and from the cells after them: the 145 cells whose input
slew rose by more than 0.05 ns are 0.036 ns slower on average, the others 0.001 ns faster. The
latest of these sinks, ``u_fft256.kernel_token[1]`` (4.897 to 5.272 ns), passes
``clknet_5_6_0_core_clk_root_net`` (level 4, 1,363 to 1,676 um, 0.085 ns) and
``clknet_0_u_fft256__0088_`` (level 8, 1,434 to 1,605 um, 0.102 ns, then 0.061 ns in the
``clkbuf_4`` below it).

For the latest sink the 0.535 ns split as follows: trunk and root 0.050, level 1 0.004, the
detour at levels 2 and 3 0.291, levels 4 to 8 0.034, and 0.156 below the FFT kernel's data
gate at levels 9 to 11, where ``clknet_2_0_0_u_fft256_u_kernel_u_data_gate_u_cell_A_net`` routes
953 um against 845 um estimated. The earliest sink's path reads within -0.024 to +0.015 ns of
the estimate at every level, so of the 0.531 ns that the spread grew, levels 2 and 3 give
0.309 ns and the levels below the FFT and message-buffer gates (8 to 11) 0.161 ns.

Candidate causes
----------------

All figures are from the final DEF of the release 1.1 layout.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Figures
     - Finding
   * - Detours round the SRAM rows and through their column gaps
     - Over the whole tree the routed length is 0.99 of the estimate (352,888 against
       356,420 um). Two nets route over 1.5 times their estimate (1.69 and 1.88) and are 0.159 ns
       slower on average. 34 nets run 4,497 um inside column gaps (mean 0.017 ns). On the paths
       of the 100 latest sinks the routed length is 1.16 of the estimate, on the 100 earliest
       1.00.
     - The cause, on the two nets above and a few 1.1 to 1.3 times longer
   * - Wires on low layers
     - met1 and met2 carry 55% of the clock wire below the trunk (90,701 and 104,137 um), but
       5% on the paths of the latest sinks and 9% on those of the earliest. The leaf levels
       (72 to 82% met1 and met2) read 0.003 to 0.004 ns faster than estimated. Routed wire
       resistance is 1.82 times the estimate's, at 0.98 of its capacitance.
     - Not a cause
   * - A net that spans an SRAM row
     - 51 nets have pins on both sides of an SRAM, mean 0.012 ns against 0.003 ns for the others.
       The paths of the earliest sinks cross 3.2 of them, those of the latest 1.0.
     - Only where the route takes a longer way round than the estimate
   * - Trunk width and non-default rules
     - The trunk is 0.035 ns slower to the root input. Its first net runs 284 of its 679 um on
       met1 and met2, where its rule keeps the default width. The 32 nets below the trunk with the
       tree builder's rule (in both databases) are 0.016 ns slower on average and read
       0.207 fF/um against 0.200 for the others. The global route log says that the rule was
       dropped on 16 ``core_clk`` nets to ease congestion, ``clknet_3_4_0`` and ``clknet_5_6_0``
       among them.
     - Small and common to all sinks
   * - Depth below gates
     - The 100 latest sinks sit 10.6 levels below the root and 3.0 below their nearest gate, the
       100 earliest 10.7 and 0.7 (41 of them ungated).
     - Not a cause by itself. The 0.156 ns below the FFT kernel's gate comes from longer nets
       there
   * - Placement moves after the tree step
     - 324 of 17,501 sinks moved, by at most 15.6 um, and 49 of 2,445 tree cells, by at most
       8.7 um.
     - Not a cause
   * - Route and ECO repairs
     - No clock cell was resized, added or removed between ``4_cts``, ``5_2_route`` and
       ``6_final``. The antenna repair after global routing put a cell with an open output on
       each of the two detoured nets (``antload98``, ``antload111``) and diodes on three other
       clock nets. The ECO changed the wiring of 20 clock nets by more than 1 um, most of all
       ``clknet_5_6_0_core_clk_root_net`` (41 um, 0.022 ns). The latest sink moved from 5.456
       to 5.464 ns between the two.
     - Small. The open-output cells mark the two detoured nets

Bad inputs
----------

Each input check was seen to fail once.

* A copy of the ``5_2_route`` DEF with all wiring taken out, timed on the real SPEF, made the
  join exit 1 with ``2446 of 2446 clock nets have no wires in build/h_cmp/bad/no_wires.def``.
* The final DEF timed on the rewritten ``build/checks/parasitics/ss.spef`` of a later layout
  read 2.641 to 3.491 ns, and the join exited 1 with ``1851 clock nets are routed in
  build/rel11/6_final.def but carry no wire capacitance``.
* A SPEF path that does not exist made the timing dump exit 2 with ``cannot read`` and the join
  exit 1 with ``no SPEF``.
* A missing colour table made the picture exit 1 with ``cannot read``.

Not checked
-----------

Why the router chose the farther ways round was not traced, nor whether global routing already
chose them. A count of vertical wire in the column gaps of the ``u_pfb.u_coef1`` row on the
``5_2_route`` DEF (outside these scripts) found the two middle gaps full on met4 (more wire than
their 43 tracks times the row height) and at 81 and 87% on met2, against 68 and 48% on met4 and 58
and 37% on met2 at the outer two, which points to congestion there. Only ss and the ``func`` mode
were compared, and only late arrivals. Placement moves were counted, not related to each net. The
estimate's lengths come from its wire capacitance. This comparison itself changed nothing in the
flow.

The third tree
--------------

The same comparison on the tree that replaced this one (``runs/clock-tree-third.rst``, run r12b
before its ECO, with ``CLOCK_ROOT=core_clk_hub_0``, the fourth cell from the pin as the release's
root was) reads 3.567 to 3.917 ns estimated and 3.602 to 4.145 ns routed, a mean of 0.122 ns over
the estimate. No builder net crosses an SRAM row there, and every level below the taps is within
0.02 ns of its estimate on average. The largest differences are on the hops of the distribution
(levels 0 to 2, 0.03 to 0.04 ns on average), most of all the east spine comb's branch, whose two
hops cross the coefficient row (0.067, 0.106 and 0.064 ns on hub, relay and comb).
