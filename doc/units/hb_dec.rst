Halfband decimators
-------------------

Two identical halfband decimators (``u_hb1`` and ``u_hb2``, module ``hb_dec``) take the
band-select output from 25.6 to 12.8 MS/s and then to 6.4 MS/s. Each filters the I and Q rails
alike with a fixed 23-tap halfband filter and keeps every second output.

Filter
~~~~~~

The taps are symmetric, the centre tap is one half and every other tap at an even distance from
the centre is zero, so each output needs six products per rail. The six side taps come from a
minimax design: the largest stop-band error over 0.31 to 0.5 of the input rate is minimized
(iteratively reweighted least squares on the six free values), and the result is rounded to
units of 2^-16.

.. list-table::
   :header-rows: 1

   * - Taps
     - Value (units of 2^-16)
   * - h[0], h[22]
     - -281
   * - h[2], h[20]
     - 692
   * - h[4], h[18]
     - -1496
   * - h[6], h[16]
     - 2974
   * - h[8], h[14]
     - -6173
   * - h[10], h[12]
     - 20590
   * - h[11]
     - 32768
   * - all odd j other than 11
     - 0

With these integers the response is within 0.0025 of one from 0 to 0.19 of the input rate and
at least 52 dB down from 0.31 to 0.5, so everything that folds onto 0 to 0.19 of the input rate
is suppressed by 52 dB. The DC gain is 65380/65536. For the first halfband this protects 4.9 MHz
each side of the centre, more than the final band. For the second it protects 2.43 MHz each side
(channels -97 to +97 of the filter bank). Channels nearer the band edge get less alias
rejection, down to 0 dB at the edge, so NCO_FCW should place the channels of interest within
that range (with the reset value of 159.0 MHz the AIS channels at 161.975 and 162.025 MHz fall
at channels +119 and +121, outside it).

Arithmetic
~~~~~~~~~~

Inputs are numbered n = 0, 1, 2 ... from the core reset, and samples before input 0 are zero.
Output m is formed when input 2m+1 arrives (the second, fourth ... input):

    acc = 2^15 + sum over j of h[j] x[2m+1-j]

    y[m] = sat16(acc >> 16)

The shift is arithmetic, so the 2^15 rounds half up, and sat16 clamps to -32768 and 32767. The
sum fits 33 bits (abs(acc) < 3.19e9). In hardware the pair x[2m+1-2k] + x[2m-21+2k] is formed first
(17 bits), multiplied by h[2k] as two halves (the low 8 bits of the tap unsigned, the high 8
bits signed) and recombined into a 33-bit product before the accumulator, which starts from
2^15 + 32768 x[2m-10].

Structure and timing
~~~~~~~~~~~~~~~~~~~~

Odd-numbered inputs shift into a 12-word delay line and even-numbered ones into a 6-word line,
whose last word is the centre sample. Both lines are cleared by reset. Each odd input starts a
sequencer that steps through the six tap pairs in the next six cycles, and each pair passes
five registered stages: pair select, pre-add, half products, product, accumulate. One
multiplier (two half multipliers) serves each rail. ``out_valid`` is high for one cycle, 12
cycles after the cycle in which the odd input's ``in_valid`` was high, with ``out_i`` and
``out_q`` valid in that cycle and held until the next output.

The unit assumes at most one input per 4 cycles, whatever the average rate. The sequencer then
finishes its six steps before the next odd input (at least 8 cycles later), and the centre
sample is taken in the first step, before the next even input (at least 4 cycles later) shifts
it out. Closer inputs give wrong outputs and are not detected.

The delay lines, the multiply-accumulate pipeline, the centre register and the output registers
sit behind five clock gates, enabled by an odd input, an even input, any busy stage, the first
step and the finished sum. The pipeline clock runs for 10 cycles per output, so it is always on
in the first halfband and on for 10 of every 16 cycles in the second.

Verification
~~~~~~~~~~~~

``model/aisrx/hb_dec.py`` computes the formula above with Python integers, and
``model/tests/test_hb_dec.py`` checks the tap shape, the pass and stop bands of the typed-in
integers, impulses on both phases, rounding and saturation. ``make -C tests/unit/hb_dec`` drives
the RTL with 4,000 inputs in each of three runs (every 4 cycles, every 8 cycles, and random gaps
of 4 to 17 cycles with two resets in mid-stream) made of full-scale noise, tones, impulses and a
pattern that saturates both ways, and compares every output bit for bit and its latency.

.. list-table::
   :header-rows: 1

   * - Run
     - Outputs compared
     - Saturated outputs
     - Result
   * - rate4
     - 2,000
     - 160
     - pass
   * - rate8
     - 2,000
     - 189
     - pass
   * - gaps
     - 2,000
     - 164
     - pass

``tests/unit/hb_dec/mutants.py`` showed each kind of check failing on a copy of the RTL with one
fault (a tap off by one, the rounding constant off by one, no saturation, a delay line not
cleared, outputs on the wrong phase, a stretched ``out_valid``). All 6 were caught.

Generic synthesis (Yosys ``synth``) gives 6,011 cells, and mapping to the sky130hd cells
(``dfflibmap`` and ``abc`` with the typical library, no timing) gives 4,870 cells per instance,
of which 576 are delay-line flip-flops with reset. The plan allowed about 4,000.
