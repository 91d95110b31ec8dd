GMSK demodulator
================

``gmsk_demod`` demodulates up to 16 channel contexts with one time-shared data path. A context
runs only when a sample is queued for it, so the unit has no frame timing of its own. Each sample
goes through a pipelined CORDIC that gives its phase angle, then through a short pipeline that
reads and writes the context: phase difference, removal of the carrier offset, smoothing,
zero-crossing timing recovery and the slicer. One bit leaves per symbol and context. NRZI
decoding is left to ``hdlc_rx``, so the polarity of the output bit matters only for the first bit
after a context starts, which ``hdlc_rx`` compares with its starting level of 0.

Ports
-----

============== ===== ===========================================================
Port           Dir   Function
============== ===== ===========================================================
rx_enable      in    contexts run while 1, every context is cleared when it falls
cfg[31:0]      in    settings (DEMOD_CFG, below)
in_valid       in    channel sample from the FFT readout for context in_ctx
in_i, in_q     in    16-bit two's complement sample
inject_enable  in    context inject_ctx takes samples only from inject_valid
inject_valid   in    one sample (inject_i, inject_q) for context inject_ctx
out_valid      out   one symbol decision for context out_ctx
out_bit        out   1 when the frequency at the symbol centre is positive or zero
============== ===== ===========================================================

Sample queueing
---------------

A filter-bank sample is taken in its own cycle unless its context is the injected one, in which
case it is ignored. An injected sample waits in a one-entry register and enters the first cycle
without a filter-bank sample. A second injected sample that arrives while the first still waits
replaces it, which cannot happen at APB rates because the filter bank delivers at most 16 samples
in a row. Two samples of one context must be at least two cycles apart, because every context
register group is read one stage before it is written. The filter bank gives each context one
sample per 2,048-cycle frame and injection runs at the APB rate, so both sources meet this.

Arithmetic
----------

All values are integers. Signs are those of the sign bit, so zero counts as positive. The angle unit
is 1/65536 of a turn, and the symbol clock counts 1/8000 of a symbol, so one sample at 50 kS/s
advances it by exactly 8000 x 9600 / 50000 = 1536.

CORDIC (one iteration per stage). If I < 0 the vector is turned by half a turn: x = -I,
y = -Q, z = 32768, otherwise x = I, y = Q, z = 0 (x and y are 19-bit). Then for n = 0 to 11:
if y >= 0, x += y >> n, y -= x >> n, z += T[n], otherwise the opposite signs, with
T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5 (atan 2^-n rounded). The angle is
z mod 65536 and the final x (the magnitude times 1.6468) is kept for the level test. Both
updates use the old x and y, and the shifts are arithmetic.

Per sample, for context state ``angle``, ``offset`` (24-bit, 8 fraction bits), ``previous``
(17-bit) and ``phase`` (0 to 7999):

#. ``delta`` = angle - state angle, taken as a 16-bit signed value, and the state angle is
   replaced.
#. ``freq`` = delta - (offset >> 8), 17-bit.
#. If the offset shift k is not 0 and (x >> 6) >= the level threshold,
   offset += ((delta << 8) - offset) >> k.
#. ``freq`` = previous + ((freq - previous) >> s), s the smoothing shift.
#. A zero crossing is a sign change between previous and freq. It is placed a quarter of a
   sample step after the previous sample (lead 384) when previous + freq has the sign of freq,
   and three quarters (lead 1152) otherwise. The error is e = phase + lead - 4000, less 8000
   when phase + lead >= 8000, so -4000 <= e < 4000.
#. correction = e >> g on a crossing, else 0, g the timing gain shift.
#. advanced = phase + 1536 - correction and wrapped = advanced - 8000. If wrapped >= 0 a symbol
   ends: phase = wrapped and the bit is taken from freq when wrapped < 768, the sample nearer
   the symbol centre, else from previous. Otherwise phase = advanced.
#. previous = freq.

All right shifts are arithmetic (floor). No sum exceeds its stored width, so nothing saturates.
A symbol centre falls where the symbol clock wraps and transitions are expected half a symbol
later, at 4000. The model ``model/aisrx/gmsk_demod.py`` implements exactly these steps.

Settings (DEMOD_CFG)
--------------------

=========== ======= ===== =======================================================
Bits        Name    Reset Meaning
=========== ======= ===== =======================================================
[2:0]       g       2     timing gain shift (correction = error >> g)
[7:4]       k       7     offset tracking shift, 0 holds the offset estimate
[9:8]       s       1     smoothing shift, 0 turns smoothing off
[23:16]     level   16    offset tracking only when (magnitude x 1.6468) >> 6 >= level
others      -       0     reserved, ignored
=========== ======= ===== =======================================================

The reset value is 0x00100172. With the level at 16 the offset estimate ignores samples whose
magnitude is below about 620, so noise between messages does not pull it away. The threshold
should sit a few times above the channel noise level at the chosen FFT scaling.

A context keeps its offset estimate from one frame to the next, and each slot of a channel may
carry another transmitter with its own carrier error. With the reset setting, after a change of
carrier offset of up to 500 Hz from the context's previous frame, a frame with the 24-bit AIS
training sequence is decoded; larger changes can lose it. In the model study of
``model/tools/offset_step.py`` (clean frames of 21 bytes, the first at an offset drawn from -500 to
+500 Hz, 200 trials per change, run recorded in ``runs/demod-offset-step.rst``) the second frame
was decoded in 200 of 200 trials for changes up to 500 Hz, 198 at 750 Hz, 185 at 1,000 Hz and 179
at 1,500 Hz.

Pipeline and state
------------------

The CORDIC has 13 register stages, each behind its own clock gate enabled by the stage before.
Its registers hold only the bits that can change. Because every step adds or subtracts T[n], the
low bits of z are the same for every sample until the first T[n] with a lower set bit, so z is
stored without its 15, 14, 3 and then 1 fixed low bits (start, after the first step, after the
second, and after each later step), and those bits are restored as constants. x starts as abs(I)
(at most 2^15) and each step adds abs(y) >> n to it, so even for any 19-bit y the start register and
the first two steps hold x in 16, 17 and 18 bits unsigned. The arithmetic above is unchanged.
The context pipeline has six more stages (A to G), and the output is registered, so out_valid
follows the sample's in_valid by 20 cycles (21 or more for an injected sample). Stage A reads and
writes the angle, stage B reads the offset that stage C writes, stage C reads the smoothed value
that stage D writes, and stage F reads the phase that stage G writes. Each of the four groups
has one clock gate per context (64 gates), and all reset to zero.

When rx_enable falls, every context is set to zero in the next cycle and samples in flight are
dropped. A context therefore starts from zero each time reception starts, which is what the
model assumes. The settings are registered on entry, so a change of cfg takes effect one cycle
later, on the samples that reach the stages concerned from then on. The register resets to
0x00100172, the reset value of DEMOD_CFG.

Verification
------------

``make -C tests/unit/gmsk_demod`` generates 16 AIS frames (one per context, timing phases 0 to
7/8 sample, offsets from -1200 to +1200 Hz, levels 3,000 to 12,000, noise up to 300 rms) with
``model/aisrx/ais_signal.py``, feeds them as filter-bank frames with context 5 injected and its
filter-bank samples ignored, and compares every output bit with the model for three settings
(0x00100172, 0x00040093, 0x00000003). Vector generation fails unless every context decodes its
message with the reset setting.
