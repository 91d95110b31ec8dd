NCO mixer (nco_mix)
===================

The mixer moves the marine band from its place in the real 409.6 MS/s stream to zero frequency.
Each corrected real sample x is multiplied by cos and -sin of its own phase, giving the complex
sample x e^(-j theta). Four samples arrive per vector, so the stage computes four phases, looks up
eight table values and forms eight real products per cycle. It accepts one vector per cycle and
has no stalls.

Phase
-----

A 32-bit accumulator holds the phase of element 0 of the next vector. It resets to zero. When
vector v is accepted, the value F_v on ``fcw`` in that cycle is sampled, and

* element e (e = 0 to 3) of vector v has phase (P_v + e F_v) mod 2^32,
* the accumulator then steps to P_(v+1) = (P_v + 4 F_v) mod 2^32.

Every step is a multiple of 4, so the two low accumulator bits are always zero and only bits 31
to 2 are stored. With a constant FCW, sample n (n = 4v + e, counted from the first vector after reset) therefore
has phase n FCW mod 2^32, and the band centred at FCW x 409.6 MHz / 2^32 lands at zero. A new FCW
applies from the first vector accepted after it appears on ``fcw``, to that vector's own element
offsets as well as to its step. The phase is never reset by an FCW change, so the NCO output stays
continuous in phase. The value on ``fcw`` in cycles without ``in_valid`` is ignored. The reset
value of the NCO_FCW register, 0x63600000, gives 159.0 MHz.

Table
-----

The top ten phase bits give a wave index j (0 to 1023) into a 1024-point wave of amplitude 32767.
Point j is taken at the middle of its phase interval, at angle 2 pi (j + 0.5) / 1024, so the wave
has no point at 0 or 90 degrees and one quarter table serves all four quadrants by mirroring and
negation. The quarter table has 256 entries,

    Q[r] = floor(32767 sin(2 pi (2r + 1) / 2048) + 0.5),  r = 0 to 255,

from Q[0] = 101 to Q[255] = 32767. The file ``rtl/nco_sine_rom.sv`` is generated from this formula
by ``scripts/gen_sine_table.py``, which takes the table from the Python model, and the mixer unit
test checks that the committed file matches the generator. With quadrant q = j[9:8] and offset
r = j[7:0], each sample reads the table twice, at r and at 255 - r:

======== ============= =============
Quadrant cos           -sin
======== ============= =============
0        Q[255 - r]    -Q[r]
1        -Q[r]         -Q[255 - r]
2        -Q[255 - r]   Q[r]
3        Q[r]          Q[255 - r]
======== ============= =============

Both values lie in [-32767, 32767].

Products
--------

With C the cos value and S the -sin value of the sample's index,

    I = floor((x C + 2^14) / 2^15),  Q = floor((x S + 2^14) / 2^15),

rounded half up. C and S never exceed 32767 in magnitude, so x C and x S stay within 32768 x 32767
in magnitude and the result always lies in [-32767, 32767]. The stage therefore has no saturation. For example, at phase 0 a sample of
-32768 gives I = -32767 and Q = 101, and a sample of 32767 gives I = 32766 and Q = -101.

Each product is formed in two stages. The first multiplies the sample by the signed high byte and
the unsigned low byte of the table value, and the second adds the two halves (the high one shifted
left by 8) and the rounding constant.

Ports
-----

==================== ====== ==============================================================
Port                 Dir    Description
==================== ====== ==============================================================
``clk``, ``rst_n``   in     core clock, synchronized active-low reset
``in_valid``         in     one-cycle strobe, one vector per strobe
``in_data[63:0]``    in     four corrected samples, element k in bits [16k+15:16k]
``fcw[31:0]``        in     frequency word from the NCO_FCW register
``out_valid``        out    one-cycle strobe, one vector per strobe
``out_i[63:0]``      out    four I samples, element k in bits [16k+15:16k]
``out_q[63:0]``      out    four Q samples, same layout
==================== ====== ==============================================================

Timing
------

======= ===================================================================
Cycle   Step (vector accepted in cycle 0)
======= ===================================================================
0       element phases and wave indices, accumulator step
1       table lookup, quadrant folding and negation
2       half products
3       sum of the halves with rounding into ``out_i``, ``out_q``
======= ===================================================================

``out_valid`` is high four cycles after the cycle in which ``in_valid`` is high, and vectors leave
in the order they came. Only the accumulator and the valid pipeline are reset. The longest paths
are the element phase of element 3 (a three-input 32-bit add), the table lookup with its 16-bit
negation, and the 16x8 half products.

Size
----

The unit test directory has a size estimate (``make -C tests/unit/nco_mix size``), which runs
generic synthesis in Yosys and maps the result with ABC onto the kit's slow-corner cells, once with
simple gates only and once with full adders extracted onto the kit's full-adder cell. It gives
20,537 generic gates, 15,991 cells (0.112 mm2) with simple gates and 10,810 cells (0.109 mm2) with
full-adder cells, against about 10,000 planned. These are estimates without timing constraints or
scan, and the synthesis of the flow gives the figures that count. One quarter table synthesized alone
maps to 477 simple-gate cells, so the eight tables account for about 3,800 of them.

Verification
------------

The model (``aisrx.nco_mix`` in the Python model) follows the formulas above. Its own tests check
the table against floating point (within half an LSB at all 1024 points), the phase of every sample
for five FCW values, an FCW change between vectors, full-scale samples and a tone at a quarter of
the sample rate, which must land at zero frequency with half its amplitude.

The unit testbench (``make -C tests/unit/nco_mix``) checks the generated table, lints the RTL and
drives 3,000 model vectors through it in Verilator, comparing every output bit for bit and checking
the latency of every vector. The FCW changes every 37 vectors (the reset value, 0, 2^30, 2^31,
0xFFFFFFFF and random words), the data mixes random samples of random amplitude with full-scale
runs of -32768 and 32767, and half of the stream has random gaps in which ``fcw`` and the data
take random values that the mixer must ignore. The run passes. The comparison was seen to fail
once: with the model's table amplitude set to 32766, 1,777 of the 3,000 vectors differed.
