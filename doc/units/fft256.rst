FFT engine and channel readout (fft256)
=======================================

The FFT engine takes the 256 branch outputs of each filter-bank frame and produces the 256
channels of 25 kHz. It uses one buffer macro (``u_fftbuf``, two halves of 256 words) and one
16-point kernel. Frame *f* is written into half *f* mod 2. Once its 256 values are in, the
engine makes two passes of 16 groups through the kernel, 16 reads and then 16 writes per group,
with the 256-point twiddles applied between the passes. It then reads out the channels that the
demodulator contexts select, and all 256 channels when ``read_all`` asks for them.

Channel *k* is the component at *k* x 25 kHz above the mixer's centre, and channels 128 to 255 are
the negative frequencies (channel 255 is -25 kHz). Because branches are numbered from the newest
sample, the transform runs in the inverse direction, X[*k*] = sum over *n* of z[*n*]
exp(+j 2 pi *nk* / 256), without the 1/256.

Interface
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``in_valid``, ``in_addr``, ``in_i``, ``in_q``, ``in_frame_start``
     - 1, 8, 16, 16, 1
     - Filter-bank output and its buffer address; ``in_frame_start`` marks the first of a frame.
   * - ``fft_shift``
     - 8
     - FFT_SHIFT register, taken when a frame's transform starts.
   * - ``chan_sel``
     - 144
     - CHAN_SEL of the 16 contexts: bits [9c+7:9c] channel, bit 9c+8 enable.
   * - ``read_all``
     - 1
     - Taken at the start of a frame's readout; when set, the whole vector follows the contexts.
   * - ``out_valid``, ``out_ctx``, ``out_i``, ``out_q``
     - 1, 4, 16, 16
     - One sample of each enabled context per frame, in context order.
   * - ``vec_valid``, ``vec_index``, ``vec_i``, ``vec_q``
     - 1, 8, 16, 16
     - All 256 channels in order 0 to 255, when ``read_all`` was set.
   * - ``frame_strobe``
     - 1
     - One pulse per channel vector, at the start of its readout.

FFT_SHIFT
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning
   * - [3:0]
     - Right shift after the first pass, 0 to 15.
   * - [7:4]
     - Right shift after the second pass, 0 to 15.

The reset value is 0x44. Each 16-point pass can grow a value by 16, so four bits per pass give
an overall gain of one: a full-scale bin-centre tone comes out at its input amplitude and does
not overflow. Smaller shifts keep more precision on weak signals and saturate strong ones.

Arithmetic
----------

The 256-point transform is split as *n* = *n*\ :sub:`1` + 16\ *n*\ :sub:`2` and *k* =
*k*\ :sub:`1` + 16\ *k*\ :sub:`2`.

#. First pass, group *n*\ :sub:`1`: the kernel transforms the 16 values at addresses
   *n*\ :sub:`1` + 16\ *n*\ :sub:`2` and gives A[*k*\ :sub:`1`]. Each result is multiplied by
   W\ :sup:`n1 k1` (W = exp(+j 2 pi / 256)), rounded and saturated to 16 bits, and written back to
   address *n*\ :sub:`1` + 16\ *k*\ :sub:`1`.
#. Second pass, group *k*\ :sub:`1`: the kernel transforms addresses 16\ *k*\ :sub:`1` + *n*\ :sub:`1`
   and writes X[*k*\ :sub:`1` + 16\ *k*\ :sub:`2`] to address 16\ *k*\ :sub:`1` + *k*\ :sub:`2`. Channel
   *k* is therefore read from address {*k*\ [3:0], *k*\ [7:4]} of its half.

The kernel computes a 16-point transform of x[0..15] in five steps. All additions are exact, and
the word grows by one bit per butterfly stage.

#. a[*p*] = x[*p*] + x[*p* + 8] and a[*p* + 8] = x[*p*] - x[*p* + 8] for *p* = 0 to 7, then
   a[12..15] are multiplied by j (17 bits).
#. b[*p*] = a[*p*] + a[*p* + 4] and b[*p* + 4] = a[*p*] - a[*p* + 4] for *p* in 0 to 3 and 8 to 11
   (18 bits).
#. c[*p*] = b[*p*] times W\ :sup:`16 e`, with *e* = *p*\ [1:0] times the bit-reversed *p*\ [3:2],
   rounded (19 bits, which cannot overflow).
#. d and e repeat the two butterfly steps on pairs 2 apart (d[4\ *r* + 3] multiplied by j) and 1
   apart, within each group of four (21 bits).
#. Result *p* is bin bitrev\ :sub:`4`\ (*p*). It is shifted right by the pass shift *s* with
   rounding, (*v* + 2\ :sup:`s-1`) >> *s* (no rounding term for *s* = 0), and saturated to 16 bits.

Twiddles are signed 16-bit values with 14 fraction bits (Q2.14), so 1.0 is 16384 exactly and the
second pass uses the identity. They come from a quarter-wave table of round(16384 cos(2 pi *i* /
256)) for *i* = 0 to 64, rounded half up. A complex product is rounded once per component:
re = (*a*\ :sub:`re` *w*\ :sub:`re` - *a*\ :sub:`im` *w*\ :sub:`im` + 2\ :sup:`13`) >> 14, and the same
for im with *a*\ :sub:`re` *w*\ :sub:`im` + *a*\ :sub:`im` *w*\ :sub:`re`. ``rtl/fft_twiddle_rom.sv`` is
generated from the model's table by ``scripts/gen_twiddle_table.py``.

Kernel structure
----------------

The kernel is four radix-2 delay-feedback stages (delay lines of 8, 4, 2 and 1), with the
16-point twiddle between the second and third. A read sample is a token. Each stage advances only
on a token, and every token leaves the kernel exactly 12 cycles after it enters, carrying the
result 15 tokens older. A pass therefore feeds 256 read tokens and then 16 flush tokens without a
read. The first 15 results of a pass and the last one are stale and are not written.

The 256-point twiddle multiplier uses three stages: the operands times the four 4-bit digits of
the twiddle (the top digit signed), the byte products, then the sum with rounding. The 16-point twiddle needs no general multiplier. W\ :sup:`16 e` is split
into j\ :sup:`e/4` (for *e* = 4, 6 and 9), an exact swap and negation, and the table entry at 0,
22.5, 45 or 67.5 degrees. The first stage turns the operands and forms the sum and difference that
the 45-degree case needs, the second multiplies by the fixed values 15137, 11585 and 6270, and the
third adds the two products and rounds. Because the table is built from a quarter wave, the result is bit for bit that of a full
complex multiply by the table entry. For example, *e* = 9 multiplies -b by the 22.5-degree entry
(15137, 6270).

Port schedule
-------------

The buffer has one port, used through an 8-cycle pattern that repeats from the moment
``enable`` rises. Read data for the kernel passes the macro's read register and then a register of
its own, because the kernel is placed along the channel away from the macro. With the 12 cycles of
the kernel, a result is written 15 cycles after its read.

.. list-table::
   :header-rows: 1

   * - Cycle in pattern
     - Use
   * - 0, 2, 5
     - Kernel token (a read except for flush tokens)
   * - 7, 1, 4
     - Kernel result write, 15 cycles after its read
   * - 3, 6
     - Filter-bank writes only
   * - any but 3, 6
     - Readout reads, when the engine reads out

A filter-bank value waits in a two-entry queue and is written in the first cycle the engine
leaves free, which is at most 5 cycles away. A pass takes about 739 cycles, the two passes about
1,482 cycles from the frame's last write to the start of the readout. The context scan takes one cycle per context
plus the skipped filter-bank cycles (16 to 22 cycles), and 361 cycles in all when the full vector
is read. At 6.4 MS/s the engine is therefore busy about 1,846 of every 2,048 cycles, and
the readout of frame *f* ends long before frame *f* + 2 is written into the same half.

Port use per frame is 256 filter-bank writes, 512 reads and 512 writes for the two passes, and
up to 16 context reads, so at most 1,296 of 2,048 cycles. The full-vector readout adds 256 reads
(1,552 cycles).

Timing
------

.. list-table::
   :header-rows: 1

   * - Event
     - Cycles after the frame's first filter-bank output
   * - Last filter-bank output of the frame
     - 1,020
   * - Readout starts (``frame_strobe``)
     - 2,506
   * - First context sample
     - 2,509 or later
   * - Next ``frame_strobe``
     - 4,554

Channel vectors follow each other exactly 2,048 cycles apart when the filter bank runs at the
full rate, because the engine's schedule does not depend on the data.

States and errors
-----------------

The engine runs IDLE, FIRST_PASS, SECOND_PASS, CONTEXTS and VECTOR (the last only with
``read_all``). A frame that completes while the engine is busy waits as the one pending job.
Clearing ``enable`` returns everything to IDLE at once and empties the queue, and the next frame
after ``enable`` rises goes into half 0. The RTL asserts that the queue never overflows
(``queue_room``), that a kernel write never meets a read (``port_pattern``), that a second frame
never completes while one is pending (``frame_rate``) and that the filter bank never writes into
the half the engine is using (``buffer_half``). Each of these fails when frames arrive every
1,024 cycles, values arrive every cycle, or a read slot is moved.

Verification
------------

The model is ``model/aisrx/fft256.py``. Its tests compare the kernel and the whole transform with
numpy's inverse DFT, check the twiddle table, the generated ROM, the split of the 16-point
twiddles into quarter turns, the readout and a bin-centre tone that must hold its value from frame
to frame. ``make -C tests/unit/fft256`` runs three benches.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - Result compared
   * - ``random``
     - 10 frames of random data of mixed size in filter-bank order, random CHAN_SEL with about a quarter of the contexts off, ``read_all`` on for 4 frames, a random FFT_SHIFT
     - every context sample and vector entry, bit for bit, and 9 intervals of 2,048 cycles
   * - ``shift``
     - 6 frames with FFT_SHIFT 0x00, so most results saturate
     - as above
   * - ``tone``
     - filter bank and FFT together, a windowed-sinc prototype loaded over the coefficient port, tones at the centres of channels 37 and 100 (amplitude 6,000 each) for 38 frames at 16 cycles per sample
     - every output against the model, 37 intervals of 2,048 cycles, and channels 37 and 100 within two codes of the previous frame from frame 32 on
