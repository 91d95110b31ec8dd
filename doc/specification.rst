Assiniboine-AISRX specification
===============================

Assiniboine-AISRX is the receiver baseband of a VHF software radio. Four interleaved
sub-converters outside the block sample the marine VHF band directly at 409.6 MS/s, each at
102.4 MS/s on its own serial link. The block aligns the four lanes, corrects their interleaving
errors, mixes the band to zero, decimates it to 6.4 MS/s, splits it into 256 channels of 25 kHz,
demodulates up to 16 selected channels as AIS (GMSK at 9,600 baud) and sends the decoded
messages on a 32-bit AXI4-Stream. Configuration, coefficients and status are on APB.
The ports, registers and packet formats are given in the interface specification. This document
describes how the block is built.

The block is implemented flat in sky130hd at a core clock of 102.4 MHz, with about 90,000 cells
and 14 SRAM macros of 512 x 32 bits.

Data path
---------

Every core cycle the ingress delivers one aligned vector of four 12-bit samples, lane 0 being
the oldest. The stages below follow it in order.

.. list-table::
   :header-rows: 1

   * - Unit
     - Rate at its output
     - Function
   * - ``ingress``
     - 4 real samples per cycle
     - Per-lane asynchronous FIFOs and the deskew that pops all four lanes together
   * - ``ilv_corr``
     - 4 real samples per cycle
     - Per-lane offset, gain and sample-time skew correction with background estimation
   * - ``nco_mix``
     - 4 complex samples per cycle
     - Quarter-wave NCO and eight real products per cycle
   * - ``bsel``
     - 25.6 MS/s complex
     - Band-select polyphase decimator by 16 with ``BAND_TAPS`` programmable taps
   * - ``hb_dec`` (two)
     - 12.8 and 6.4 MS/s complex
     - Halfband decimators by 2 with fixed coefficients
   * - ``pfb``
     - 256 branches per 2,048 cycles
     - Polyphase filter bank, 256 branches of 16 taps, 2x oversampled
   * - ``fft256``
     - 256 channels per 2,048 cycles
     - Two-pass FFT with a 16-point kernel, readout of the selected channels
   * - ``gmsk_demod``
     - 9,600 bit/s per context
     - 16 time-shared contexts: discriminator, timing recovery and slicer
   * - ``hdlc_rx``
     - bytes
     - NRZI decoding, flags, destuffing, CRC-16 and slot timestamps
   * - ``msg_buf``, ``axis_tx``
     - stream words
     - Message store in one SRAM, slot queue and stream master, capture packets and their
       cancel (release 1.3)
   * - ``cap_tap``
     - one word per cycle
     - Selects and decimates a tap point for capture
   * - ``timebase``
     - -
     - Core-cycle counter, AIS slot counter, frame interval monitor
   * - ``apb_slave``, ``csr``
     - -
     - APB slave, handshake into the core domain, registers

The data path starts at the first vector after the core reset. Every delay line, decimation
phase and the NCO phase start at zero, and the filter bank reads history that has not been
written since PFB_EN rose as zero. A realignment of the ingress does not restart the data path,
so samples on either side of it are not continuous.

Channel plan
------------

Channel k of the filter bank (k = -128 to 127) is centred k x 25 kHz above the NCO frequency
f_NCO = NCO_FCW x 409.6 MHz / 2^32, and a demodulator context selects it with CHAN_SEL = k mod
256. A step of 2^18 in NCO_FCW moves the band by exactly one channel. The reset value 0x63600000
gives 159.0 MHz, which puts AIS 1 (161.975 MHz) at channel +119 and AIS 2 (162.025 MHz) at +121.
A real input at F (0 to 204.8 MHz) reaches the chain at F - f_NCO and at -F - f_NCO, so an offset
f from the centre is reached from the input frequency f_NCO + f folded into 0 to 204.8 MHz.

Alias rejection
~~~~~~~~~~~~~~~

The chain decimates by 64 in three steps, so every frequency f + m x 6.4 MHz (m = 1 to 63,
modulo 409.6 MHz) folds onto the channel at f. The step at which an image folds decides which
filter must remove it. Images 25.6 MHz apart (m a multiple of 4) fold at the band-select
decimation, and only the band-select filter can attenuate them, because both halfbands see them
at the wanted frequency. Images at odd multiples of 12.8 MHz fold at the first halfband, and
images at odd multiples of 6.4 MHz at the second.

The rejection of a channel is the ratio of the chain's gain at a wanted signal to its gain at the
strongest image of that signal, taken at the worst point of the 25 kHz channel. The gains come
from the integer taps as the model holds them: the 28 band-select taps that most testbench runs
load into BSEL_COEF (a Blackman-windowed sinc with a tap sum of 32,770) over 2^15, and the halfband
taps over 2^16. The RTL resets the band-select taps to zero, so the figures belong to this set.
``python3 model/tools/channel_plan.py`` prints the table below, and with ``--channels`` one line
per channel. The response is symmetric, so channel -k has the rejection of channel +k. The unit
test ``model/tests/test_channel_plan.py`` also sends tones through the bit-exact band-select and
halfband models and finds the computed gains within 0.1 dB.

.. list-table:: Worst rejection in dB, by the stage at which the image folds
   :header-rows: 1

   * - Channels, either sign
     - Whole chain
     - Band select
     - First halfband
     - Second halfband
   * - 0 to 32
     - 10.0
     - 10.0
     - 55.0
     - 55.2
   * - 33 to 64
     - 9.3
     - 9.3
     - 54.5
     - 52.7
   * - 65 to 96
     - 8.6
     - 8.6
     - 54.2
     - 52.6
   * - 97
     - 8.6
     - 8.6
     - 61.3
     - 50.9
   * - 98 to 104
     - 8.5
     - 8.5
     - 62.9
     - 28.7
   * - 105 to 112
     - 8.3
     - 8.3
     - 56.3
     - 16.4
   * - 113 to 118
     - 8.2
     - 8.2
     - 54.0
     - 9.5
   * - 119 to 121
     - 6.4
     - 8.1
     - 53.7
     - 6.4
   * - 122 to 125
     - 2.4
     - 8.0
     - 53.7
     - 2.4
   * - 126 to 128
     - -0.5
     - 7.9
     - 54.2
     - -0.5

The band-select filter sets the rejection of every channel from -119 to +119, 8.1 to 10.7 dB. At
28 taps the loaded sinc is only 8.1 to 13.8 dB down between 22.4 and 28.8 MHz, so a signal
25.6 MHz from the wanted one comes through 7.9 dB (band edge) to 10.7 dB (centre) below it. The
same recipe at 64 taps (``--blackman 64``) keeps these images 25.1 to 38.0 dB down, so most of the
loss came with the cut from 64 to 28 taps. The taps are registers, so a set designed for these
image bands instead of a windowed sinc can be loaded without an RTL change, and the script rates
it with ``--taps``. Such a set is given below under Band-select taps for the image bands. The
first halfband keeps its images at least 53.7 dB down in every channel.

The second halfband keeps its images at least 52 dB down in channels -96 to +96 and at least
50.9 dB down in -97 to +97. The images of the outer 5.5 kHz of channel 97 fall just below 0.31
of the halfband's input rate, where its 52 dB stop band begins. Further out only its transition
band meets these images, which are 45.5 dB down at channel 98, 28.7 dB at 104, 9.5 dB at 118 and
about 0 dB at the band edge. From channel 120 outwards they are the strongest images of all.

AIS channels
~~~~~~~~~~~~

With the reset value the AIS channels sit in the second halfband's transition band. Channel +119
gets 8.1 dB (band-select image at 136.39 MHz, second-halfband image at 155.59 MHz, 8.4 dB) and
channel +121 gets 6.4 dB (second-halfband image at 155.64 MHz).

NCO_FCW = 0x65400000 (162.0 MHz) puts AIS 1 at channel -1 (CHAN_SEL 255) and AIS 2 at channel +1
(CHAN_SEL 1). Both then have the full rejection of the chain, 10.7 dB, limited by the band-select
images at 136.44 and 187.56 MHz. Their second-halfband images are 58.9 dB down and their
first-halfband images 55.0 dB. The script tries every placement of the pair on the channel grid,
and this one is the best for the loaded taps. With the 64-tap sinc the same setting gives 37.9 dB.

Band-select taps for the image bands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The set that firmware should load into BSEL_COEF is ``model/band_taps.hex``, written by
``python3 model/tools/band_taps.py``. It is designed for channels -97 to +97, the range that the
second halfband already protects by at least 50.9 dB. The passband runs from 0 to 2.4375 MHz
(97.5 channels, so the whole of channel 97 is inside), and a stop band of the same half-width
sits at every multiple of 25.6 MHz up to 204.8 MHz. These stop bands hold every frequency that
the decimation by 16 folds onto the passband. The option ``--channels`` designs for another range.

The 28 taps are symmetric. We fit them by weighted least squares on 200 points per band and
reweight every point by its error for 200 iterations (Lawson's method), which approaches equal
ripple. The passband gets a tenth of the stop-band weight, so the fit lets its level sink below
one (to about 0.94) until the passband error, largest where the gain is lowest, matches the
stop-band ripple. The result then minimizes the worst stop-band gain relative to the lowest
passband gain, which is the quantity that the rejection measures.

The taps are scaled so that their magnitudes sum to exactly 32,768, so the worst-case gain is one.
Every tap of this set is positive (405 to 2,014), so the tap sum is also 32,768 and the DC gain is
one. The gain falls by 0.25 dB toward the passband edge, against 0.09 dB for the loaded sinc.
Rounding to 16 bits costs 0.06 dB of rejection (43.44 dB before, 43.38 dB after).

The mixer output never exceeds 32,767 in magnitude, so with a worst-case gain of one the
band-select output cannot saturate. The windowed sinc has a worst-case gain of 32,770 / 32,768
and saturates when the mixer output is 32,766 or more at every tap (32,767 gives 32,769 before
saturation). Only a constant mixer output within 2 LSB of full scale does that, so the
difference does not matter in practice.

``python3 model/tools/channel_plan.py --taps model/band_taps.hex`` gives the table below.

.. list-table:: Worst rejection in dB with the taps of model/band_taps.hex
   :header-rows: 1

   * - Channels, either sign
     - Whole chain
     - Band select
     - First halfband
     - Second halfband
   * - 0 to 32
     - 43.7
     - 43.7
     - 60.0
     - 56.1
   * - 33 to 64
     - 43.5
     - 43.5
     - 58.6
     - 53.3
   * - 65 to 96
     - 43.5
     - 43.5
     - 57.4
     - 52.9
   * - 97
     - 43.4
     - 43.4
     - 64.2
     - 51.2
   * - 98 to 104
     - 28.9
     - 41.1
     - 65.8
     - 28.9
   * - 105 to 112
     - 16.5
     - 38.8
     - 59.0
     - 16.5
   * - 113 to 118
     - 9.6
     - 37.3
     - 56.5
     - 9.6
   * - 119 to 121
     - 6.4
     - 36.6
     - 56.1
     - 6.4
   * - 122 to 125
     - 2.4
     - 35.8
     - 56.1
     - 2.4
   * - 126 to 128
     - -0.5
     - 35.1
     - 56.5
     - -0.5

In channels -97 to +97 the band-select images are now 43.4 to 43.7 dB down, and they set the
rejection of the whole chain there. Beyond channel 97 the second halfband's transition band
limits every channel as it does with the sinc, while the band-select images stay at least
35.1 dB down up to the band edge. The halfband columns differ a little from those of the sinc,
because the band-select gain at the halfband images changes with the taps.

With the reset NCO the AIS channels are still limited by the second halfband. Channel +119 gets
8.5 dB (band select 37.1 dB) and channel +121 gets 6.4 dB. At NCO_FCW = 0x65400000 both AIS
channels get 43.7 dB, limited by the band-select images at 136.36 and 187.64 MHz, and their
halfband images are 60.0 dB down. For this set the script's search prefers 0x65900000
(162.5 MHz, AIS at channels -21 and -19, CHAN_SEL 235 and 237), which gives both 44.1 dB. The
difference is 0.4 dB, so 0x65400000 remains a good setting.

The unit test ``model/tests/test_band_taps.py`` regenerates the file and compares it byte for
byte. It requires at least 43.0 dB of band-select rejection in channels -97 to +97 and at least
43.5 dB for both AIS channels at 0x65400000, and it finds the gains of tones sent through the
bit-exact band-select and halfband models within 0.1 dB of the computed ones. It also drives the
bit-exact band-select model with the worst-case pattern at 32,767 and finds no saturation. The
same checks on the windowed sinc must miss the rejection floor and saturate. The band-select
unit test loads this set into the RTL and compares its first 200 outputs with the model bit for
bit, before a random set is loaded for the next 200.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Logic
   * - ``core_clk``
     - 9.765625 ns
     - sample-clock PLL, south edge beside the keep-out
     - everything but the FIFO write sides and the APB slave
   * - ``lane_clk0`` to ``lane_clk3``
     - 9.765625 ns
     - each lane's recovered clock, frequency-locked to ``core_clk`` with unknown phase
     - the write side of that lane's FIFO
   * - ``apb_clk``
     - 20 ns
     - control fabric, asynchronous
     - the APB slave

The lane clocks are asynchronous to the core clock and to each other. Only the following cross
between domains: each lane's Gray write pointer into the core and Gray read pointer back, the
four-phase APB handshake (request and acknowledge levels, with held address, data and response
qualified by them), synchronized status levels and the resets of the other side. Each crossing
enters a two-stage synchronizer and is bounded by 5.0 ns in the constraints.

Each domain has its own reset pin. The reset synchronizer of a domain asserts and releases on
that domain's clock, so a reset never lands inside a running cycle of the logic that it clears.
Where a reset must also clear logic in another domain (the other side of a lane FIFO, the other
side of the APB handshake) it passes a further two-stage synchronizer in that domain. In
``test_mode`` each reset follows its pin, and the scan shift mode holds the pins inactive.

Scan
----

Every flip-flop is a scan flip-flop, swapped in after the floorplan and stitched by location:
16 chains on ``core_clk``, one per lane clock and one on ``apb_clk``, each inside one domain, so
no lockup latches are needed. No chain ends on a synchronizer's first stage. Clock gates are the
kit's scan clock-gate cell, whose test enable is ``scan_en``.

Each chain starts at the flop of its domain nearest its ``scan_in`` pin and ends at the one
nearest its ``scan_out`` pin, since the port paths carry the functional port budget. In
``func`` at ss a ``scan_in`` path has 9.77 ns less the 4.9 ns input delay, 0.3 ns of
uncertainty, the scan input's 0.61 ns setup, the port delay cell (0.32 ns) and up to 0.3 ns of
capture clock before the mean arrival, about 3.3 ns. The repeated route of the release 1.0
layout's chain 4 took 1.16 ns per mm of distance from the pin, so about 2.8 mm is in reach. We
allow 1.8 mm, two thirds of it, for detours round the SRAM rows and for the clock's spread
between layouts. The floorplan check reports the head and tail distance of every chain and
fails above 1.8 mm. The ``apb_clk`` chain is the farthest, since its flops lie in the spine
about 1.7 mm from the test pins; every other chain ends within a few hundred microns.

Floorplan
---------

The 14 SRAMs take about 4.0 mm2 (683.1 x 416.5 um each), so the floorplan is built around
them. They stand in four rows of facing pairs at the north and south edges, and every macro is
used through port 0 alone, whose data pins lie on its south face in R0 and its north face in MX.
Each row therefore faces a logic channel with the port that it uses.

.. list-table::
   :header-rows: 1

   * - Row or channel, south to north
     - Contents
     - Height or orientation
   * - Y2
     - ``u_coef2``, ``u_coef3``, ``u_msgbuf``
     - MX, flush with the core's south edge
   * - channel A
     - FFT engine, message store and stream master
     - 114.5 um
   * - X2
     - ``u_coef0``, ``u_coef1``, ``u_fftbuf``
     - R0
   * - spine
     - halfbands, register file, APB slave, timebase
     - 163.1 um
   * - Y1
     - ``u_hist4`` to ``u_hist7``
     - MX
   * - channel B
     - filter-bank engine, demodulator, HDLC
     - 156.1 um
   * - X1
     - ``u_hist0`` to ``u_hist3``
     - R0, flush with the core's north edge

The west strip and the region between the PLL keep-out and the south rows hold the front end:
ingress, correction, mixer and band-select. The north rows start at x = 268.3 um and the south
rows at x = 991.4 um, with 40 um column gaps and a 40 um margin to the east edge for the stream
and APB pins. The 350 x 350 um keep-out at the south-west corner carries placement and routing
blockages on every layer. The ingress sits in a fence just north of it, beside the lane pins.

The die follows the synthesized netlist. The outline script reads the cell area with the slow
Liberty, counts every flip-flop as its scan equivalent, adds 8% for repair and takes taps as
1.8% of the rows. It then finds the smallest outline at 1.5:1 whose placement rows hold that at
55%. The rows are the core less the SRAMs, their column gaps and east margin, 20 um halos where a
macro borders the front end, and the keep-out. At ``BAND_TAPS`` = 28 (0.963 mm2 of cells, 0.121
mm2 more for scan) this gives 3,166.2 x 2,110.7 um (6.68 mm2, within the 7.0 mm2 limit), with
2.257 mm2 of rows filled to 53.2% after placement and 57.0% after routing. Soft blockages over
the column gaps and the east margins keep the placer from filling the channel mouths. Signals
route on met1 to met4 and met5 carries only power.

Each SRAM's read data leaves the macro after the falling edge and goes straight into a register
in ``sram_512x32``. The flow places each of those registers one row outside its ``dout0`` pin,
so every read net stays below the macro's 27.6 fF limit and the half cycle is spent on the
macro, not on wire.

Lane pins
~~~~~~~~~

The lanes enter on the west edge on met3, just north of the keep-out, lane 0 southmost, at a
pitch of 4.08 um. Each lane's clock and reset sit in the middle of its group.

.. list-table::
   :header-rows: 1

   * - Lane
     - y span (um)
     - Order, south to north
   * - 0
     - 360.06 to 417.18
     - ``lane0_data[0]`` to ``[5]``, ``lane_rst_n0``, ``lane_clk0``, ``lane0_data[6]`` to ``[11]``, ``lane0_flag``
   * - 1
     - 440.98 to 498.10
     - the same for lane 1
   * - 2
     - 521.90 to 579.02
     - the same for lane 2
   * - 3
     - 602.82 to 659.94
     - the same for lane 3

The scan ports follow above the lanes on the west edge. ``core_clk`` and ``core_rst_n`` enter on
the south edge just east of the keep-out (x = 370.1 and 375.1 um). The stream pins are on the
east edge beside channel A and the APB pins beside the spine, with ``apb_clk`` among them.

Clock trees
-----------

``core_clk`` runs from its south pin on a trunk of four ``clkinv_16`` stages, north along the
front end's east side and east along the spine. The last stage is the root of one balanced tree
over all sinks, the 14 SRAM clock pins included. The root stands on the middle of the spine at
x = 1,333 um, where the way to the east end of channel B equals the way to the top of the west
strip. Those two groups of sinks are the farthest from any point of the spine, so this place
gives the shortest tree below the root. At the die centre, where the root stood before, the top
of the west strip was 360 um farther from the root than any other sink. The trunk nets are
double width and double spacing on met3 and met4 and are kept from repairs.

Before the tree is built, every clock gate whose registers lie in more than one region (channel
A, the spine, channel B, the front end or the west strip) gets a copy for each region, at the
centre of that region's registers. A gated net that spanned two channels was routed round an
SRAM row through a column gap, which the tree builder's estimates do not see. The builder then
copies gates again where their registers lie far apart within a region, and aims clock-pin slew
at 0.18 ns at the slow corner, which keeps it under the 150 ps limit at the typical corner. The
lane trees stay inside the ingress fence and the APB tree at the east edge.

The core reset gets a located buffer tree of its own after placement repair, also kept from later
repairs. Each region has a subtree, so no branch below the top buffer crosses an SRAM row.

Insertion delay and skew are measured on the routed layout with parasitics extracted at the slow
corner (ss_100C_1v60, maximum RC), in the func mode, as the latest arrival of the clock at each
register and SRAM clock pin, with the constraints' 5% late derate on cells and wires. Clock-gate
pins are not sinks. Insertion is the largest such arrival from the clock pin, and skew is the
largest less the smallest. ``make clock-report`` gives these for every tree and also at the
typical and fast corners. The targets are 4.5 ns and 0.6 ns for ``core_clk``, 3.5 ns and 0.5 ns
for each lane clock, and a skew of 0.8 ns for ``apb_clk``. The README gives the figures with the
run that measured them.

Ingress latency
---------------

The ingress section gives the count edge by edge. From the lane edge that writes the last lane's
flagged word, two core edges take the write pointer through the synchronizer, the third loads
the head register, the fourth sees the second word behind every head, and the fifth pops all
four heads into the aligned vector. The latency is 5 core edges, or 6 when the pointer change
falls inside the first stage's setup window or the lane drifts late across a core edge just
after its flag. The limit is 8. Because every FIFO starts at a flagged word after a clear, the
latency after every reset differs only by that one edge.

Verification
------------

Equivalence
~~~~~~~~~~~

The final routed netlist is proved equal to the RTL in two steps that share one synthesized
netlist. The first step proves the synthesized netlist against the RTL. The second proves the
final netlist against the synthesized one, with everything that the layout adds or changes: the
clock trees, cloned clock gates, repair and hold buffers, resized cells and the stitched scan
flip-flops. Physical cells without logic, such as antenna diodes, fillers and taps, are left out
of the comparison. Both steps must pass for the final netlist to count as proved.

.. list-table::
   :header-rows: 1

   * - Step
     - Reference
     - Proved design
     - Target
   * - 1
     - RTL
     - synthesized netlist
     - ``make equiv-synth``
   * - 2
     - synthesized netlist
     - final netlist
     - ``make equiv-final``

Both steps hold the same conditions. ``scan_en`` is held at 0 and the scan outputs are left
out, since the RTL ties them low. All six clocks are named. Registers are not paired by name,
and every power-up state of the proved design must behave as some power-up state of the
reference, so retimed, merged or copied registers are allowed. An unknown value in the RTL is
no don't-care, and the netlist must give the same result whatever value it stands for.
Glitches on clocks and resets and the clock crossings are not checked by these proofs, because
the checker's rule for them cannot be used with six clocks. Each proof has a wall-clock budget,
and a proof that ends undecided fails like one that finds a difference.

We use a chain because the direct proof of the final netlist against the RTL did not decide.
It left 45 compare points open after 1,800 s, all on bits 15 to 22 of the first register of
lane 0's skew correction (``u_ilv_corr.g_skew[0].u_skew.upper``, the 17 x 8 bit product
subtracted from the shifted sample). The RTL keeps that product as one multiplier, and the proof
reaches the gates through the stages of the synthesis run. Layout resizes and buffers those
gates, so the stages no longer line up and the checker has to match the multiplier's middle bits
against the gates directly. Between the synthesized and final netlists nearly every net keeps
its name and function, so the second step needs no such guide.

Units
-----

.. include:: units/ingress.rst
.. include:: units/ilv_corr.rst
.. include:: units/nco_mix.rst
.. include:: units/bsel.rst
.. include:: units/hb_dec.rst
.. include:: units/pfb.rst
.. include:: units/fft256.rst
.. include:: units/gmsk_demod.rst
.. include:: units/hdlc_rx.rst
.. include:: units/msg_buf.rst
.. include:: units/cap_tap.rst
.. include:: units/timebase.rst
.. include:: units/apb_csr.rst
