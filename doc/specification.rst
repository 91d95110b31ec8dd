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
     - Message store in one SRAM, slot queue and stream master, capture packets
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
