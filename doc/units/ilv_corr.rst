Interleave correction (ilv_corr)
================================

The four sub-converters sample the band in turn, so lane k of vector v is sample n = 4v + k of
one real stream. Small differences between the converters in offset, gain and sampling instant
put spurs at multiples of fs/4 around the signal. ``ilv_corr`` removes them per lane: it
subtracts an offset, scales by a gain and then corrects the sampling instant to first order with
the slope taken from the two neighbouring samples of the stream. The corrections come either
from background estimators or from the manual registers (``corr_manual``). The unit accepts one
vector per cycle with no stalls and works by ``in_valid`` only.

Ports
-----

================= === ===== ===========================================================
Port              Dir Bits  Use
================= === ===== ===========================================================
``in_valid``      in  1     vector on ``in_data``
``in_data``       in  48    lane k in bits [12k+11:12k], two's complement, lane 0 oldest
``est_enable``    in  1     CTRL.EST_EN, estimators run
``corr_manual``   in  1     CTRL.CORR_MANUAL, apply the manual values
``est_step``      in  12    EST_STEP: [3:0] offset, [7:4] gain, [11:8] skew step shift
``offset_manual`` in  64    OFFSET_MAN[k] in bits [16k+15:16k]
``gain_manual``   in  64    GAIN_MAN[k]
``skew_manual``   in  64    SKEW_MAN[k]
``offset_est``    out 64    OFFSET_EST[k]
``gain_est``      out 64    GAIN_EST[k]
``skew_est``      out 64    SKEW_EST[k]
``out_valid``     out 1     corrected vector on ``out_data``
``out_data``      out 64    lane k in bits [16k+15:16k], two's complement
================= === ===== ===========================================================

Formats
-------

One LSB of the 12-bit input is 16 LSBs of the 16-bit output, so an uncorrected sample x leaves
as 16x. The offset is in output LSBs (1/16 of an input LSB), signed. The gain is unsigned with
0x4000 = 1.0, so it covers 0 to just under 4.0. The skew is signed in 1/32768 of a sample
period, positive for a lane that samples late, and covers one sample either way. The reset
values are offset 0, gain 0x4000 and skew 0, for both the applied values and the estimates.

Arithmetic
----------

For lane k with applied offset O, gain G and skew D, all saturations to 16 bits:

    centred = 16 x - O                                   (17 bits, exact)

    level = sat16(floor((centred G + 2^13) / 2^14))

    slope = level[n+1] - level[n-1]                      (17 bits)

    y = sat16(level - floor((slope D + 2^15) / 2^16))

The slope over two samples is twice the derivative and D is in 1/32768 sample, so the product
divided by 2^16 is D times the derivative. Lane 0 takes its earlier neighbour from lane 3 of the
previous vector and lane 3 its later neighbour from lane 0 of the next vector. A vector therefore
leaves only when the next one has arrived, and the last vector of a burst waits. After reset the
earlier neighbour of the first vector reads as zero.

Each multiplication is split into two 8-bit halves of G or D. The half products are registered
and summed in the next stage. Only bits 14 and up of the gain product are used, so the low
8 bits of the lower half are never formed. The skew stage folds the sample into its upper half,
which saves the sample's own delay registers:

    upper = 2^8 level - slope D[15:8]                    (25 bits, D[15:8] signed)

    lower = slope D[7:0]                                 (25 bits, D[7:0] unsigned)

    y = sat16(floor((2^8 upper - lower + 2^15 - 1) / 2^16))

The sum fits 17 bits for every input, and y equals the formula above because
level - floor((p + 2^15) / 2^16) = floor((2^16 level - p + 2^15 - 1) / 2^16) for any integer p.

As an example, x = 100 with O = 32, G = 0x4400 (1.0625) gives centred 1568 and level
floor((1568 x 17408 + 8192) / 16384) = 1666. With level[n-1] = 1500, level[n+1] = 1800 and
D = 328 (0.01 sample), the slope is 300 and the output is 1666 - floor((98400 + 32768) / 65536)
= 1664.

The applied values are registered from the estimates (or from the manual values when
``corr_manual`` is 1) in every cycle, and each stage uses the applied value present when it
works on the vector.

Timing
------

============= ========================================================================
Edge          Stage (edge 1 takes the vector)
============= ========================================================================
1             offset subtracted
2             gain half-products
3             level rounded and saturated
4             level held, slopes of the previous vector formed
5             skew half-products, sample in the upper half
6             halves summed and rounded
7             output saturated, ``out_valid``
============= ========================================================================

``out_valid`` for vector v is set by the sixth edge after the edge that takes vector v + 1, so
with a continuous input a vector leaves 7 cycles after it entered. The pipeline registers load in every cycle and the valid
bit travels with them. The held vector, the estimator accumulators and the previous output use
clock gates.

Estimators
----------

Each estimator is a 32-bit accumulator whose upper 16 bits are the estimate. It is updated once
per vector while ``est_enable`` is 1 and holds its value otherwise. With s the step shift of the
estimator from ``est_step``:

* Offset, per input vector: acc = acc + floor(x 2^20 / 2^s) - floor(acc / 2^s). The upper half
  follows the lane mean of 16x with a time constant of 2^s vectors. The sum stays in range, so it
  needs no clamp.
* Gain, per level vector: with m_k = abs(level_k) and M = m_0 + m_1 + m_2 + m_3,
  acc_k = clamp(acc_k - floor((4 m_k - M) 2^14 / 2^s)) to 0 to 2^32 - 1. A lane whose magnitude is
  above the four-lane mean loses gain. The errors sum to zero, so the mean gain stays at its reset
  value of 1.0 and only the lane ratios move.
* Skew, per output vector: with gap_k = abs(y_k - y_(k-1)) (y_(-1) from the previous output vector),
  acc_k = clamp(acc_k + floor((gap_k - gap_(k+1 mod 4)) 2^16 / 2^s)) to the signed 32-bit range.
  A late lane widens the gap to its earlier neighbour and narrows the gap to its later one, so
  the difference of the two mean absolute gaps drives its estimate up. The errors sum to zero, so
  a common delay of all four lanes is not estimated.

The offset update is built as acc = acc - floor((acc - x 2^20) / 2^s), with one shifter instead of
two. It equals the form above because x 2^20 is a multiple of 2^s. The gain and skew errors
(4 m_k - M and gap_k - gap_(k+1 mod 4)) are registered unscaled, together with their step shift
from ``est_step``, and are scaled after the register. This gives the same result in every cycle as
scaling before the register.

The loops are closed: the gain error is taken after the gain and the skew error after the skew
correction, and both converge where the corrected lanes agree. For a tone of angular frequency w
per sample the skew estimate settles at the skew times w / sin(w), because the two-sample slope
underestimates the derivative by that factor. The mean absolute gap rises with the sampling
interval only for signals below fs/2, which holds for the marine band at 409.6 MS/s.

The gain and skew loop gains scale with the signal level. For a tone of 1,500 LSB at 0.05 fs the
gain time constant is about 2^s vectors and the skew time constant about 4 x 2^s vectors. Slower steps
lower the ripple that the signal leaves on the estimates. The recommended EST_STEP reset value is
0xBCC (offset and gain 12, skew 11), which settles a tone of 1,500 LSB in about 40,000 vectors
(0.4 ms) and leaves spurs near -71 dBc.

Verification
------------

The model (``model/aisrx/ilv_corr.py``) has the formulas as functions and a register-level class
stepped once per clock edge, because the estimator feedback depends on the pipeline delays. Its
own tests check the formulas against the class, the rearranged forms that the RTL builds,
rounding and saturation, estimates held without ``est_enable`` and convergence of a short run.
The unit testbench (``tests/unit/ilv_corr``) runs
63,000 cycles with 3% random gaps in ``in_valid``: 60,000 cycles of estimation, 600 with
estimation off, 600 with the manual values and 1,800 with estimation again. Every output vector
and the estimates at every 256th cycle are compared bit for bit with the model, and the model
run checks the estimates after the first phase against the known mismatch of the stream.

The stream is a tone at 0.0473 fs with an amplitude of 1,500 LSB and 1 LSB of noise, with this
mismatch (EST_STEP 0xBCC):

==== ====== ===== ======= ============= ============= ===========================
Lane Offset Gain  Skew    OFFSET_EST    GAIN_EST      SKEW_EST
     (LSB)        (spl)   (expected)    (expected)    (expected)
==== ====== ===== ======= ============= ============= ===========================
0    6.0    1.000 0.006   91 (96)       16438 (16437) 201 (200)
1    -4.5   1.030 0.010   -76 (-72)     15958 (15959) 335 (333)
2    2.25   0.970 -0.012  33 (36)       16945 (16946) -402 (-399)
3    -3.0   1.015 -0.004  -50 (-48)     16193 (16194) -136 (-133)
==== ====== ===== ======= ============= ============= ===========================

The expected gain is proportional to the inverse lane gain with a mean of 0x4000, and the expected
skew is the skew less the four-lane mean, times w / sin(w). The offset estimates ripple by about
5 LSB with the tone at this step. The largest spur falls from -34.5 dBc at the input to -71.0 dBc
after convergence (8,192-point FFT with a Blackman window, against -83.5 dBc for the same stream
without mismatch). The RTL matched the model in all 61,066 output vectors and 246 estimate
snapshots. The bit-exact comparison was seen to fail with the rounding constant changed and with
the offset estimator running while ``est_enable`` was 0, and the convergence check failed with the
sign of the skew error reversed.
