Band-select decimator (bsel)
============================

The band-select stage low-pass filters the complex mixer output and decimates it by 16, from
409.6 MS/s to 25.6 MS/s. It takes one vector of four complex samples per valid and gives one
complex sample for every fourth vector. The filter has ``BAND_TAPS`` programmable taps (written
T below), set in the RTL package to 28 and supported from 28 to 72 in steps of 4. Every output
needs T products per rail, and we spread them over the four vectors of its block, so the stage
holds T/4 multipliers per rail (16 at 64 taps) whatever the tap count.

Function
--------

Samples are numbered from the first vector accepted after reset. Sample n is element n mod 4 of
vector floor(n/4), element 0 being the oldest. Samples before the first one count as zero.
Output m, for m = 0, 1, 2 and so on, is

.. math::

   y[m] = \mathrm{sat}_{16}\left(\left\lfloor \frac{\sum_{k=0}^{T-1} h[k]\,x[16m+15-k] + 2^{14}}{2^{15}} \right\rfloor\right)

on each rail separately, with the same taps h for I and Q. The taps are signed 16-bit numbers
read as fractions of 2^15, so the DC gain is the tap sum divided by 32768. The sum is exact (no
intermediate rounding), the division rounds half up, and the result saturates to
[-32768, 32767]. Output m completes with vector 4m+3, the last vector of block m.

For example, with T = 64, h[12] = 16384, every other tap zero and x[3] = 1000 (element 3 of the
first vector), output 0 is (16384 * 1000 + 16384) / 32768 rounded down, which is 500. Sample
x[3] reaches output m through tap 16m + 12, so it appears in output 0 only.

Ports
-----

========================== ====== =================================================================
Port                       Dir    Description
========================== ====== =================================================================
``clk``, ``rst_n``         in     core clock, synchronized active-low reset
``scan_en``                in     test enable of the clock gates
``in_valid``               in     one-cycle strobe, one vector per strobe, at most one per cycle
``in_i[63:0]``             in     four I samples, element k in bits [16k+15:16k]
``in_q[63:0]``             in     four Q samples, same layout
``coef_we``                in     tap write strobe
``coef_addr[6:0]``         in     tap index for write and read
``coef_wdata[15:0]``       in     tap value, signed
``coef_rdata[15:0]``       out    tap at the ``coef_addr`` of the previous cycle
``out_valid``              out    one-cycle strobe per output sample
``out_i[15:0]``            out    output I, held until the next output
``out_q[15:0]``            out    output Q, held until the next output
========================== ====== =================================================================

Tap registers
-------------

The taps are held in flip-flops inside the stage and reset to zero. A write takes one cycle:
``coef_we`` high with ``coef_addr`` and ``coef_wdata``. Writes to an address of T or above are
ignored. Reads take one cycle: the value of tap ``coef_addr`` (zero for an address of T or above)
is registered and appears on ``coef_rdata`` in the next cycle, so the register interface must
hold the address for one cycle before it samples the data. The read and write paths are
independent, and a read in the cycle after a write returns the new value.

Each tap word has its own clock gate, enabled by a write to its address, so the words need no
hold multiplexers. The gates take ``scan_en`` as test enable.

The taps are sampled as each vector is accepted (see the schedule below). A tap written in cycle
t is used for every vector accepted after cycle t, and an output whose block straddles a write is
made partly from the old and partly from the new taps. Outputs settle once every tap of the new
set has been written and one further block has completed. The register interface does not stop
the stream for a reload.

Schedule
--------

Multiplier j (j = 0 to T/4 - 1) of each rail works on one tap in each of the four vectors of a
block. In block phase p (p = vector number mod 4) it takes tap k = (3 - p) T/4 + j. The samples
of those taps have all arrived by phase p, so an output needs no history beyond its own block:

===== ====================== ============================
Phase Taps (T = 64)          Samples of output m used
===== ====================== ============================
0     48 to 63               16m - 48 to 16m - 33
1     32 to 47               16m - 32 to 16m - 17
2     16 to 31               16m - 16 to 16m - 1
3     0 to 15                16m to 16m + 15
===== ====================== ============================

Counting back from the newest sample of the vector just accepted (position 0 is element 3 of
that vector), tap k in phase p sits at position k + 4p - 12. The operand multiplexers pick from
these positions, which span the new vector and a history line of T/4 - 4 vectors (12 at
T = 64). The line shifts once per accepted vector behind a clock gate enabled by ``in_valid``,
and it resets to zero, which gives the zero samples before the first vector.

The block phase is a two-bit counter of accepted vectors. It resets to 3, the phase of the
vector before the first one, so the first vector after reset starts block 0.

Arithmetic
----------

Each product is formed in two stages. The first stage multiplies the sample by the signed high
byte and by the unsigned low byte of the tap, giving two 24-bit half products. The second stage
adds the high half, shifted left by 8, to the low half, and it is merged with the first level of
the adder tree. The tree is built from carry-save adders of up to four rows, each followed by one
carry-propagate add and a register. Stage 0 joins the two products of a multiplier pair, and
every later stage joins up to four sums, until the block phase's T/4 products per rail form one
word. A sum of n products is kept in 31 + ceil(log2(n + 1)) bits, which holds n full-scale
products (each at most 2^30 in magnitude) without overflow.

The accumulator adds the four phase sums of a block. Phase 0 loads it with 2^14 (half an output
LSB) plus its sum, so the rounding costs nothing, and the loop holds only one carry-propagate add
and its load multiplexer. After phase 3 the accumulator is shifted right by 15 and saturated to
16 bits.

============================ ============ ============ ============
Size                         T = 28       T = 64       T = 72
============================ ============ ============ ============
Multipliers per rail         7            16           18
History line, vectors        3            12           14
Tree stages                  2            3            3
Phase sum, bits              34           36           36
Accumulator, bits            36           38           38
============================ ============ ============ ============

Timing
------

================ =================================================================
Cycle            Step (vector 4m+3 accepted in cycle 0)
================ =================================================================
0                operand registers load, history line shifts
1                half products
2 to 3 or 4      adder tree, one stage per cycle (2 stages for T up to 32, else 3)
4 or 5           accumulator
5 or 6           scaling and saturation into ``out_i``, ``out_q``
================ =================================================================

``out_valid`` is high in the cycle L after the cycle in which ``in_valid`` carries the last
vector of the block, with L = 6 for T up to 32 and L = 7 for T from 36 to 72 (7 at 64 taps). The
stage processes by valid and accepts a vector in every cycle without stalls. Its internal
pipeline registers have no reset, and only the valid tags, the block phase, the history line and
the taps are reset.

The longest register-to-register paths are the operand multiplexer (one 4:1 multiplexer from the
history line or the taps), the 16x8 half products, the stage-0 add (two carry-save levels and a
33-bit add) and the accumulator loop (a 38-bit add at 64 taps). None crosses a clock domain, and
there is no multicycle path.

Size
----

The unit test directory has a size estimate (``make -C tests/unit/bsel size``), which runs generic
synthesis in Yosys at 64 taps and maps the result with ABC onto the kit's slow-corner cells, once
with simple gates only and once with full adders extracted onto the kit's full-adder cell. These
are estimates without timing constraints or scan, and the synthesis of the flow gives the figures
that count.

=============================== ========== ============
Mapping (64 taps)               Cells      Area, mm2
=============================== ========== ============
generic gates                   73,336
simple gates                    58,966     0.472
with full-adder cells           33,695     0.448
=============================== ========== ============

Both mappings hold the same 5,747 flip-flops and 65 clock gates. The flip-flops are made up of
1,024 tap bits, 1,536 history bits, 768 operand bits, 1,536 half-product bits, 740 adder-tree
bits, 76 accumulator bits, 32 output bits, 16 read-back bits and 19 for the phase and tags. The
plan of about 440 cells per tap (28,000 at 64 taps) is met only where the full adders of the 32
multipliers and the tree map onto full-adder cells (33,695 cells, 526 per tap). With simple gates
a full adder takes about three cells, so the count nearly doubles while the area changes by
only 5%. The area is the better guide to the floorplan, and it is about 0.45 mm2 either way.

Verification
------------

The model (``aisrx.bsel`` in the Python model) implements the formula above with Python integers,
and its own tests compare it with a direct convolution at 28, 64 and 72 taps, with an impulse and
with rounding and saturation cases. The unit testbench (``make -C tests/unit/bsel``) drives the
RTL in Verilator with model vectors and compares every output bit for bit. Each run resets,
checks that all 128 addresses read zero, writes random taps (a tenth of them at -32768 or 32767),
writes address T (which must be ignored), reads all 128 addresses back, and streams 800 vectors
with full-rate runs and random gaps. Then it reloads a second random tap set between two blocks,
reads it back and streams 800 more vectors on the same history. The data mixes random samples of
random amplitude with full-scale runs that follow the tap signs and saturate. The testbench also
checks the output count and the latency of every output.

=========== ======= ======= ============================ ========
Taps        Vectors Outputs Rail values at full scale    Result
=========== ======= ======= ============================ ========
64          1600    400     308 of 800                   pass
28          1600    400     160 of 800                   pass
72          1600    400     334 of 800                   pass
=========== ======= ======= ============================ ========

The comparison was seen to fail once: with the model's shift set to 14 instead of 15, the 64-tap
run reported 289 mismatching outputs. The lint step runs ``verilator --lint-only -Wall`` at all
twelve tap counts from 28 to 72. Its configuration waives two warnings outside this stage. These
are the unused package sizes, which serve other units, and the latch of the clock-gate cell model.
