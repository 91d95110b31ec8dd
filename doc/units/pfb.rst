Polyphase filter bank (pfb)
===========================

The filter bank turns the 6.4 MS/s complex stream from the second halfband into 256 branch
outputs every 128 new samples, which the FFT (``fft256``) turns into 256 channels of 25 kHz. It
holds a 4,096-sample history in eight macros (``u_hist0`` to ``u_hist7``) and the 4,096-tap
prototype in four macros (``u_coef0`` to ``u_coef3``). The bank is 2x oversampled: a frame is
128 samples (2,048 cycles at the full rate), and each frame boundary starts 1,024 busy cycles in
which the 256 branches are computed with four complex-by-real products per cycle.

Interface
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``enable``
     - 1
     - PFB_EN. While low the bank is idle, its queue and counters are clear, and coefficients may be accessed.
   * - ``in_valid``, ``in_i``, ``in_q``
     - 1, 16, 16
     - Input sample, at most one per cycle, 6.4 MS/s on average.
   * - ``coef_we``, ``coef_re``, ``coef_addr``, ``coef_wdata``
     - 1, 1, 12, 16
     - Coefficient write or read of prototype index ``coef_addr`` (one-cycle strobes).
   * - ``coef_rdata``, ``coef_rvalid``
     - 16, 1
     - Read answer, four cycles after ``coef_re``.
   * - ``out_valid``, ``out_addr``, ``out_i``, ``out_q``
     - 1, 8, 16, 16
     - Branch output and its FFT buffer address, one every 4 cycles while busy.
   * - ``frame_start``
     - 1
     - Marks the first output of a frame (branch 255).

Function
--------

Samples are numbered from 0 at the rising edge of ``enable``, and frame *f* ends with sample
128(*f* + 1) - 1. At that boundary, with *N* = 128(*f* + 1), branch *k* (0 to 255) is

.. math::

   y_k = \mathrm{sat_{16}}\Big(\big(\textstyle\sum_{t=0}^{15} h[k + 256t]\, x[N-1-k-256t] + 2^{14}\big) \gg 15\Big)

for I and Q alike, where *h* is the prototype (signed 16 bits) and a sample with a negative
index (never written since ``enable`` rose) reads as zero. Branches are numbered from the newest
sample, so branch 0 takes the newest sample times ``h[0]``. The sum is exact (36 bits), the shift
is arithmetic and rounds half up, and the result saturates to 16 bits.

Branches leave in the order 255 down to 0. Branch *k* of an even frame carries ``out_addr`` = *k*,
and of an odd frame (*k* + 128) mod 256. Because the reference sample moves by 128 each frame,
a tone at the centre of an odd channel would otherwise change sign from frame to frame after the
FFT. With the rotation a bin-centre tone gives the same channel value in every frame.

A prototype scaled so that each branch's 16 taps sum to about 1.0 (a windowed sinc one channel
wide with its peak near 0x7FFF) gives branch outputs at the input level. The FFT then adds the
gain of 256 that its reset shift removes again.

Memories
--------

History sample *j* (counted from enable) goes to slot *s* = *j* mod 4,096, which is word
{*s*\ [11], *s*\ [7:0]} of macro *s*\ [10:8]. The eight taps of a branch that are 256 samples
apart therefore sit in eight different macros. In cycle *c* (0 to 3) of a branch, taps 4\ *c* to
4\ *c* + 3 are read from four macros, and the other four macros are free. A new sample is written
in the first cycle its macro is free, at most two cycles after it arrives. It waits in a
two-entry queue until then.

Coefficient *n* = *k* + 256\ *t* is stored in macro *p* mod 4, word {*p*\ [2], *k*}, with *p* =
*t* / 2; an even tap sits in bits [15:0] and an odd tap in [31:16]. Each cycle reads one word from
two macros (macros 0 and 1 in cycles 0 and 2, macros 2 and 3 in cycles 1 and 3), which gives the
four coefficients of that cycle as a 64-bit bus. An APB write uses the byte mask of its half, so no read is
needed.

The history holds exactly 4,096 samples, so each new sample overwrites one that a branch of the
frame still needs: sample *i* of the next frame (*i* = 1 to 128) replaces tap 15 of branch
256 - *i*. That branch is the (*i*)-th one computed and its tap 15 is read in cycle 4\ *i* - 1 after
the boundary, while the sample arrives near cycle 16\ *i* at the full rate. The margin is
12\ *i* cycles. The RTL asserts the order on every write (``history_order``), and the model test
checks the slot arithmetic.

Coefficient access
------------------

Coefficients are written and read while ``enable`` is 0, and the register block answers an
access with PSLVERR while PFB_EN is 1. The unit itself ignores a write while enabled and
answers a read with ``coef_rvalid`` and zero data, so neither can disturb the branch reads or
stall the register interface. The read pipeline is request register, macro, macro output register,
half select, so ``coef_rvalid`` comes exactly 4 cycles after ``coef_re``.

Timing
------

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - Boundary sample written to the history
     - 0
   * - First branch read (branch 255, taps 0 to 3)
     - 1
   * - First output (``frame_start``)
     - 14
   * - Last output (branch 0)
     - 1,034
   * - Next boundary at 6.4 MS/s
     - 2,048

A branch read passes through these register stages after its address:

.. list-table::
   :header-rows: 1

   * - Stage
     - Content
   * - Macro and its read register
     - 2 cycles. Read data goes straight from each macro into its wrapper register.
   * - Read stage
     - History macros *m* and *m* + 4 are never read in the same cycle, so each pair is reduced to
       the word that was read (128 bits). The two coefficient words form the 64-bit bus.
   * - Tap select
     - Rotation of the four history words onto the lanes, and the start mask. Each coefficient
       is recoded into eight radix-4 digits.
   * - Nibble products
     - Each tap times the four digit pairs of its coefficient, one pair for each 4-bit group,
       20 bits. A pair with a negative high digit is held 4 short, with a flag (``high_carry``).
   * - Byte products
     - The nibble products and their held carries combined into the low-byte (25 bits) and
       high-byte (24 bits) products.
   * - Lane sums
     - The four lanes' low-byte products and high-byte products summed apart (27 and 26 bits).
   * - Accumulator
     - The high sum shifted left by 8 bits, plus the low sum and the running total (36 bits).
   * - Round and saturate
     - ``narrow`` to 16 bits.
   * - Output register
     - The branch output toward the FFT queue.

The read stage and the output register carry no logic on the long wires. The history macros lie
on both sides of the filter-bank channel and the coefficient macros two rows south, so their data
gets a full cycle to reach the multipliers. In the same way, the branch outputs get a full cycle to
cross the spine to the FFT. The two multiplier stages follow the rule that a 16 x 16 product takes
two stages.

The coefficient is recoded at the tap select into eight radix-4 (Booth) digits from -2 to 2, where
digit *d* is -2\ *c*\ [2\ *d* + 1] + *c*\ [2\ *d*] + *c*\ [2\ *d* - 1] and *c*\ [-1] is 0. Each
digit is held as a one-hot select of -2, -1, +1 or +2 times the tap. A nibble product is the low
digit's term plus four times the high digit's term, so the nibble stage is one select and one
two-input add of 18 bits. For example, the group 0111 with a 0 below it gives the digits 2 and
minus 1, and the tap times 7 is formed as four times twice the tap, minus the tap. A negative term
is the inverted multiple, which is short by 1. The low digit's 1 goes into the free bit 0 of the
shifted high term. The high digit's 1 is held in the flag and added in the byte stage, where the
lower nibble's flag fits in the free low bits of the shifted upper nibble and the upper nibble's
flag is a third operand. The low-byte product is thus the tap times the low coefficient byte read
as a signed number, and the high-byte product the tap times the high byte plus bit 7. The
accumulator's 256 times the high sum plus the low sum is the full product as before. The recoding
is on the coefficient path, and the history words still reach the tap registers through the
rotation and the mask alone, so the cycle that carries the wires from the history macros gets no
adder.

Checks
------

The RTL carries three assertions: ``history_order`` (a new sample never lands before its slot
was read), ``queue_room`` (the input queue never overflows) and ``frame_spacing`` (a boundary
never arrives while branches are still being computed). Each of them fails when samples arrive
every cycle.

Verification
------------

The model is ``model/aisrx/pfb.py``. Its own tests compare it with a direct convolution, check
the masked start, the output order, both memory layouts and the overwrite order. The unit
testbench (``make -C tests/unit/pfb``) loads 4,096 random coefficients over the coefficient port
and checks 70 read-backs and one read while enabled, which must answer zero. It then runs 40 frames of random input, 8 of them at exactly 16 cycles
per sample and the rest at 12 to 20, disables the bank, rewrites 64 coefficients and runs 6 more
frames from a masked history. Every 50th sample and 16 of the coefficients are at full scale. All 11,776 outputs are compared bit for bit with the model, and the
frame interval is checked to be 2,048 cycles at the full rate.
