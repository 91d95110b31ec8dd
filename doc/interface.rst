Assiniboine-AISRX interface
===========================

The receiver block takes four lanes of 12-bit samples from the interleaved sub-converters, each
on its own recovered clock, and sends decoded AIS messages (or capture snapshots) on a 32-bit
AXI4-Stream. It is configured and observed through an APB3 slave on a clock of its own. This
document gives what is seen at the ports: the pins, clocks and resets, the APB protocol and
register map, and the stream and capture formats. How the units behind the ports work is
described in the specification.

Ports
-----

All ports are synchronous to the clock named in the table, except the reset pins, which are
asynchronous, and the test pins.

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 12 51

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     - -
     - Core clock, 102.4 MHz, from the sample-clock PLL
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``lane_clk0`` .. ``lane_clk3``
     - in
     - 1 each
     - -
     - Recovered clock of lane N, 102.4 MHz, frequency-locked to ``core_clk`` with unknown phase
   * - ``lane_rst_n0`` .. ``lane_rst_n3``
     - in
     - 1 each
     - async
     - Reset of lane N's receive logic, active low
   * - ``lane0_data`` .. ``lane3_data``
     - in
     - 12 each
     - ``lane_clkN``
     - Sample word of lane N, two's complement
   * - ``lane0_flag`` .. ``lane3_flag``
     - in
     - 1 each
     - ``lane_clkN``
     - High on every 256th word of lane N
   * - ``m_axis_tdata``
     - out
     - 32
     - ``core_clk``
     - Stream data
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - Stream data valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - Last word of a packet
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - Stream sink ready
   * - ``apb_clk``
     - in
     - 1
     - -
     - APB clock, 50 MHz, asynchronous to every other clock
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB domain reset, active low
   * - ``apb_psel``
     - in
     - 1
     - ``apb_clk``
     - Slave select
   * - ``apb_penable``
     - in
     - 1
     - ``apb_clk``
     - Access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - Write when high
   * - ``apb_paddr``
     - in
     - 16
     - ``apb_clk``
     - Byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - Read data, valid while ``apb_pready`` is high
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - Transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - Transfer failed, valid while ``apb_pready`` is high
   * - ``scan_en``
     - in
     - 1
     - -
     - Scan shift enable, also the test enable of every clock gate. Held low in functional mode
   * - ``test_mode``
     - in
     - 1
     - -
     - Scan test mode: every reset follows its pin. Held low in functional mode
   * - ``scan_in``
     - in
     - 21
     - -
     - Scan chain inputs: 16 chains on ``core_clk``, one per lane clock, one on ``apb_clk``
   * - ``scan_out``
     - out
     - 21
     - -
     - Scan chain outputs

Every output leaves a register. During its domain's reset ``m_axis_tvalid``, ``m_axis_tlast``,
``apb_pready`` and ``apb_pslverr`` are low. ``m_axis_tdata`` and ``apb_prdata`` have no reset and are
unknown until the first word or response, so they must be used only with ``m_axis_tvalid`` or
``apb_pready``. In the RTL ``scan_out`` is tied to 0, because the chains are stitched in the layout
and exist only in the final netlist.

Port timing at the pins, counted from the clock at the pin for the lanes and from the mean clock
arrival at the port registers for the stream and APB:

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
   * - Lane data and flag
     - valid from 1.0 ns to 4.0 ns after the rising edge of the lane clock
   * - Stream outputs and ``m_axis_tready``
     - 4.9 ns output delay, and ``m_axis_tready`` is held to the same 4.9 ns as an input
   * - APB
     - 9 ns input delay, 10 ns output delay

Pin placement
-------------

The lanes enter on the west edge just north of the PLL keep-out, in four groups with lane 0
southmost. Each group keeps its clock and reset in the middle of its data pins, so the lane
clock tree stays short. The table lists the west edge from south to north.

.. list-table::
   :header-rows: 1

   * - Position
     - Pins
   * - 1 to 6
     - ``lane0_data[0]`` .. ``lane0_data[5]``
   * - 7, 8
     - ``lane_rst_n0``, ``lane_clk0``
   * - 9 to 14
     - ``lane0_data[6]`` .. ``lane0_data[11]``
   * - 15
     - ``lane0_flag``
   * - 16 to 30
     - lane 1 in the same order
   * - 31 to 45
     - lane 2 in the same order
   * - 46 to 60
     - lane 3 in the same order
   * - 61 onwards
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` .. ``scan_in[20]``, then ``scan_out[0]`` ..
       ``scan_out[20]``

The stream and APB pins are on the east edge, with ``apb_clk`` and ``apb_rst_n`` among the APB
pins. ``core_clk`` and ``core_rst_n`` are on the south edge beside the keep-out.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``core_clk``
     - 9.765625 ns (102.4 MHz)
     - reference
   * - ``lane_clk0`` .. ``lane_clk3``
     - 9.765625 ns
     - same frequency as ``core_clk`` on average, phase unknown and drifting, asynchronous
   * - ``apb_clk``
     - 20 ns (50 MHz)
     - asynchronous

In the scan shift mode every clock runs at 25 MHz with ``scan_en`` and ``test_mode`` high.

Resets
------

Each clock domain has one active-low reset pin. Inside the block the pin passes a two-stage
reset synchronizer on its own clock, which asserts and releases the domain reset on a clock
edge. A domain therefore enters reset at the second rising edge of its clock after the pin falls
and leaves it at the second edge after the pin rises. Where a reset must also clear logic in
another domain it passes a further two-stage synchronizer there. In ``test_mode`` the domain
resets follow their pins directly.

Each reset can be applied alone. The table gives what it does and the shortest pulse at the pin
that clears every pipeline and handshake it reaches, in cycles of the slowest clock involved.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Pin
     - Effect
     - Minimum low time
   * - ``core_rst_n``
     - Clears the whole core domain: every register to its reset value, the data path, the
       timebase, the message store and the stream master. Both sides of all four lane FIFOs are
       cleared and the ingress realigns after the reset. The APB side of the handshake returns
       to idle. A stream packet in flight is abandoned and ``m_axis_tvalid`` is low during the
       reset.
     - 6 ``apb_clk`` cycles (120 ns)
   * - ``lane_rst_nN``
     - Clears lane N's FIFO on both sides. The deskew loses alignment and realigns on the next
       flagged words (see the ingress section for the status it reports). The rest of the core
       runs on.
     - 8 ``lane_clkN`` cycles (78 ns)
   * - ``apb_rst_n``
     - Returns the APB slave and the core side of the handshake to idle. ``apb_pready`` is low
       during the reset. Registers keep their values.
     - 4 ``apb_clk`` cycles (80 ns)

No port accepts a transfer while the logic behind it is in reset. Lane words that arrive during
a lane or core reset are dropped. The stream sends nothing during a core reset. The APB slave
holds ``apb_pready`` low during its own reset, and answers every access with PSLVERR while the
core is in reset (see below).

An APB access that is cut off by either reset may or may not take effect, but it never takes
effect in part, and no access is performed that the APB did not make. An access cut off by a
core reset takes effect before the reset or not at all, so after the reset every register holds
its reset value. The handshake design behind these rules is described in the APB and register
file section of the specification.

Cycle time
~~~~~~~~~~

Timestamps count ``core_clk`` cycles from the core reset. Let edge 0 be the first rising edge of
``core_clk`` at which ``core_rst_n`` is sampled high after a reset. The domain leaves reset at
edge 1, and logic that samples the cycle counter at edge k (k >= 2) sees the value k - 2. CYCLE,
FIRST_VECTOR_TIME and SLOT_PHASE follow this count, and SLOT_PHASE equals CYCLE until the first
slot boundary or SLOT write.

Lanes
-----

Each lane carries one 12-bit sample per ``lane_clkN`` cycle with no gaps. Every 256th word of a
lane has its flag high, and the four lanes flag the words of the same vector. Lane N's sample is
element N of a vector, and lane 0 holds the oldest sample. The deskew aligns the lanes on the
flagged words and gives the core one four-sample vector per cycle. Lane skew of up to 8 words
between lanes is absorbed. The alignment, the faults and the latency bound are described in the
ingress section of the specification.

APB
---

The slave follows APB3 with 32-bit data and byte addresses, of which bits [1:0] are ignored.
Every access is carried into the core domain by a four-phase request and acknowledge handshake,
so every access has wait states. The slave takes the access at the first clock edge of its
access phase and holds ``apb_pready`` low until the core has answered. Accesses are performed
one at a time and in order, and a write has taken effect in the core before its ``apb_pready``
rises.

For a register access with the core running, the access phase lasts 6 or 7 ``apb_clk`` cycles
(5 or 6 wait states), depending on the phase of the two clocks. The core answers a read one
``core_clk`` cycle later than a write, so a read usually takes the longer of the two. A read of
BSEL_COEF takes two ``core_clk`` cycles longer than a write, and a read of PFB_COEF_DATA takes
the filter bank's read latency longer. After ``apb_pready`` the handshake returns to zero,
which takes 3 to 4 ``apb_clk`` cycles, and an access phase that begins during that time gets
further wait states.
``apb_pready`` is high for one cycle only.

``apb_prdata`` is valid in the cycle in which ``apb_pready`` is high and is 0 after an error.
Bits of a register that are not listed read 0 and are ignored on write. An access that completes
with PSLVERR has no effect at all: a write with several fields changes none of them, and a
rejected PFB_COEF_DATA access does not advance PFB_COEF_ADDR.

PSLVERR is returned for:

- an address that is not in the map (read data 0),
- a write to a read-only register,
- any access while the core is in reset, with read data 0,
- the rule-based errors of CTRL, COMMAND, SLOT, CAPTURE, PFB_COEF_DATA and BSEL_COEF listed
  with those registers below.

The APB side learns of a core reset through a synchronizer. An access that starts 6 or more
``apb_clk`` cycles after ``core_rst_n`` falls, while it is still low, completes with PSLVERR. An
access that starts 6 or more cycles after ``core_rst_n`` rises is served normally. In the 6
cycles after either edge an access gets one of the two outcomes.

The APB domain leaves reset two ``apb_clk`` edges after ``apb_rst_n`` rises, and the slave
then waits three more edges, until it has seen the core side idle, before it takes an access.
An access that starts in the first cycle after the reset is served normally with these extra
wait states.

Register map
------------

Registers are 32 bits wide at word-aligned byte addresses. Access types: RW read and write, RO
read only, WO write only (reads 0 without error), W1P write 1 to pulse (reads 0). Counters
saturate at their maximum value.

.. list-table::
   :header-rows: 1
   :widths: 10 18 7 14 51

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x41495352
     - [31:0] block identifier ("AISR")
   * - 0x0004
     - CTRL
     - RW
     - 0x0
     - [0] RX_EN message reception (demodulator, HDLC, message store). [1] PFB_EN filter bank
       and FFT. [2] EST_EN background estimation. [3] CORR_MANUAL use the manual correction
       registers in place of the estimates
   * - 0x0008
     - COMMAND
     - W1P
     - 0x0
     - [0] CAPTURE_START. [1] FAULT_CLEAR clears INGRESS_FAULT. [2] COUNTER_CLEAR clears
       MSG_COUNT, CRC_ERROR_COUNT, DROP_COUNT, ABORT_COUNT, ALIGN_COUNT and TIMEOUT_COUNT.
       [3] FRAME_CLEAR clears FRAME_COUNT and FRAME_INTERVAL_MAX. [4] CAPTURE_CANCEL ends a
       capture whose packet has not been offered on the stream (from release 1.3, see Capture
       cancel)
   * - 0x000C
     - STATUS
     - RO
     - \-
     - [0] ALIGNED. [1] CAPTURE_ACTIVE from an accepted CAPTURE_START until the last word of
       the capture packet is transferred or a CAPTURE_CANCEL takes effect. [2] CAPTURE_READY the
       CAPTURE_START conditions hold.
       [3] STREAM_IDLE no packet queued, being read or in the stream master. Bits 2 and 3 show
       the conditions of the previous core cycle
   * - 0x0010
     - INGRESS_FAULT
     - RO
     - 0x0
     - Sticky, cleared by FAULT_CLEAR. [3:0] FIFO overflow, one bit per lane. [7:4] FIFO
       underrun per lane (ran empty while aligned). [8] flag misalignment while aligned
   * - 0x0014
     - FIRST_VECTOR_TIME
     - RO
     - 0x0
     - [31:0] CYCLE value at which the first vector after the latest alignment left the deskew
   * - 0x0018
     - ALIGN_COUNT
     - RO
     - 0x0
     - [15:0] alignments since reset or COUNTER_CLEAR
   * - 0x001C
     - TIMEOUT_COUNT
     - RO
     - 0x0
     - [15:0] flagged heads discarded after the 16-cycle wait
   * - 0x0020
     - CYCLE
     - RO
     - \-
     - [31:0] free-running core cycle count, wraps (see Cycle time)
   * - 0x0024
     - SLOT
     - RW
     - 0x0
     - [11:0] AIS slot number 0 to 2249. A write sets the slot and clears SLOT_PHASE
   * - 0x0028
     - SLOT_PHASE
     - RO
     - \-
     - [21:0] core cycles since the start of the current slot
   * - 0x002C
     - FRAME_COUNT
     - RO
     - 0x0
     - [31:0] channel vectors produced since reset or FRAME_CLEAR
   * - 0x0030
     - FRAME_INTERVAL_MAX
     - RO
     - 0x0
     - [15:0] longest interval in core cycles between the starts of consecutive channel
       vectors, saturating at 0xFFFF
   * - 0x0040
     - EST_STEP
     - RW
     - 0xBCC
     - [3:0] offset step shift. [7:4] gain step shift. [11:8] skew step shift
   * - 0x0050 + 16n
     - OFFSET_MAN[n]
     - RW
     - 0x0
     - Lane n = 0 to 3. [15:0] signed offset in 1/16 LSB of the 12-bit sample
   * - 0x0054 + 16n
     - GAIN_MAN[n]
     - RW
     - 0x4000
     - [15:0] unsigned gain, 0x4000 is 1.0
   * - 0x0058 + 16n
     - SKEW_MAN[n]
     - RW
     - 0x0
     - [15:0] signed sample-time skew in 1/32768 of a sample period
   * - 0x0090 + 16n
     - OFFSET_EST[n]
     - RO
     - \-
     - [15:0] offset estimate, format of OFFSET_MAN
   * - 0x0094 + 16n
     - GAIN_EST[n]
     - RO
     - \-
     - [15:0] gain estimate, format of GAIN_MAN
   * - 0x0098 + 16n
     - SKEW_EST[n]
     - RO
     - \-
     - [15:0] skew estimate, format of SKEW_MAN
   * - 0x0100
     - NCO_FCW
     - RW
     - 0x63600000
     - [31:0] frequency word, f = FCW x 409.6 MHz / 2^32, one channel per 2^18. The reset value
       centres the band at 159.0 MHz. 0x65400000 (162.0 MHz) puts AIS 1 and 2 at channels -1
       and +1, well inside the band that the halfbands protect (channel plan in the specification)
   * - 0x0104
     - BSEL_TAPS
     - RO
     - BAND_TAPS
     - [7:0] number of band-select taps (28 in this build)
   * - 0x0108
     - FFT_SHIFT
     - RW
     - 0x44
     - [7:0] scaling of the FFT passes, format in the FFT section
   * - 0x010C
     - DEMOD_CFG
     - RW
     - 0x00100172
     - [31:0] demodulator settings, format in the demodulator section. All 32 bits are stored
       and read back, the reserved ones included
   * - 0x0110
     - INJECT_CTRL
     - RW
     - 0x0
     - [3:0] context. [8] INJECT_EN: that context takes samples only from INJECT_SAMPLE
   * - 0x0114
     - INJECT_SAMPLE
     - WO
     - \-
     - [31:16] I, [15:0] Q. Each write queues one sample for the injected context while RX_EN
       and INJECT_EN are 1, and is discarded otherwise
   * - 0x0118
     - CAPTURE
     - RW
     - 0x0
     - [3:0] tap: 0 ingress, 1 corrected, 2 mixed, 3 band-select output, 4 first halfband
       output, 5 second halfband output, 6 channel vector. [5:4] start phase
   * - 0x0120
     - PFB_COEF_ADDR
     - RW
     - 0x0
     - [11:0] prototype coefficient index, advanced by one (modulo 4096) after each
       PFB_COEF_DATA access that completes without error
   * - 0x0124
     - PFB_COEF_DATA
     - RW
     - \-
     - [15:0] signed coefficient at PFB_COEF_ADDR
   * - 0x0140
     - MSG_COUNT
     - RO
     - 0x0
     - [15:0] messages queued for the stream
   * - 0x0144
     - CRC_ERROR_COUNT
     - RO
     - 0x0
     - [15:0] frames ended by a flag that fail the check: bad CRC, fewer than 3 bytes or not a
       whole number of bytes
   * - 0x0148
     - DROP_COUNT
     - RO
     - 0x0
     - [15:0] frames dropped because their context's slot was still busy when their first
       byte completed
   * - 0x014C
     - ABORT_COUNT
     - RO
     - 0x0
     - [15:0] frames ended by an abort (seven ones) or by a 129th byte
   * - 0x0200 + 4c
     - CHAN_SEL[c]
     - RW
     - 0x0
     - Context c = 0 to 15. [7:0] channel number. [8] enable
   * - 0x0400 + 4k
     - BSEL_COEF[k]
     - RW
     - 0x0
     - Tap k = 0 to BAND_TAPS - 1. [15:0] signed coefficient

A dash in the reset column means the value follows the units from reset on. The RO status
registers read the units' outputs in the core cycle in which the read is performed (the ACCESS
cycle of the handshake, see Concurrent requests). Every band-select tap resets to zero, so the
filter passes nothing until its taps are written. Firmware should load the set in
``model/band_taps.hex``, which keeps the band-select images of channels -97 to +97 at least
43.4 dB down (channel plan in the specification). Every testbench run but ``test=bandtaps``
loads a Blackman-windowed sinc (``tests/cases/band_taps.hex``) instead, which keeps them only
8.6 dB down.

Signed 16-bit fields read back with bits [31:16] zero.

Access rules
~~~~~~~~~~~~

The rules below complete with PSLVERR and leave every register and unit unchanged.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Register
     - Error when
   * - CTRL
     - a write sets RX_EN from 0 to 1 while CAPTURE_ACTIVE is 1
   * - COMMAND
     - a write with CAPTURE_START set while CAPTURE_READY is 0. CAPTURE_READY is 1 only when no
       capture is active, RX_EN is 0, every message slot is free, the slot queue is empty and
       the stream master is idle
   * - SLOT
     - a write whose bits [11:0] exceed 2249 (bits [31:12] are ignored)
   * - CAPTURE
     - a write while CAPTURE_ACTIVE is 1, or a write whose tap field exceeds 6
   * - PFB_COEF_DATA
     - a read or write while PFB_EN is 1
   * - BSEL_COEF[k]
     - a read or write with k > BAND_TAPS - 1 (addresses 0x0400 + 4 x BAND_TAPS to 0x05FC)

The rules of CTRL, COMMAND, SLOT and CAPTURE apply to writes only, and PWDATA is ignored during
a read. A read of these registers returns their value without PSLVERR whatever the master drives
on PWDATA, and a read of CAPTURE succeeds while CAPTURE_ACTIVE is 1. Of the rules above, only
those of PFB_COEF_DATA and BSEL_COEF can refuse a read.

Side effects that verification needs:

- A COMMAND write pulses each bit that is set for one core cycle. Several bits can be set in
  one write.
- A SLOT write sets the slot number and clears SLOT_PHASE at the core edge that ends the cycle
  after ACCESS.
- A write to INJECT_SAMPLE passes one sample to the demodulator. A read returns 0 and passes
  nothing.
- A PFB_COEF_DATA write stores the coefficient at PFB_COEF_ADDR, a read returns it, and both
  then advance PFB_COEF_ADDR.

AIS slots
~~~~~~~~~

A minute has 2,250 slots of 8,192,000 / 3 core cycles. Slot s lasts 2,730,667 cycles when
s mod 3 is 0 or 1 and 2,730,666 cycles when s mod 3 is 2, so every three slots take exactly
8,192,000 cycles and 2,250 slots take 6,144,000,000 cycles (60 s). SLOT_PHASE runs from 0 to
the slot length less one, then SLOT advances (2249 wraps to 0) and SLOT_PHASE restarts at 0.
After a core reset SLOT and SLOT_PHASE are 0 at the same edge at which CYCLE is 0.

Stream
------

The stream follows AXI4-Stream with ``tdata``, ``tvalid``, ``tlast`` and ``tready``. A word is
transferred at a rising edge of ``core_clk`` with ``m_axis_tvalid`` and ``m_axis_tready`` both
high. Once ``m_axis_tvalid`` is high it stays high, with the same data, until the transfer,
except through a core reset. ``m_axis_tlast`` marks the last word of every packet. The sink may
hold ``m_axis_tready`` low for any time, and the block then stores completed messages in their
slots until the stream can take them (see the message store section).

Message packet
~~~~~~~~~~~~~~

Only messages with a good CRC are sent. Each packet is taken from the message's own slot, whose
length, slot number and phase were loaded when the message completed.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - [31:28]
     - 0x1 (message)
   * -
     - [27:24]
     - context (0 to 15)
   * -
     - [23:16]
     - payload length in bytes: the bytes between the flags, CRC included
   * -
     - [15:12]
     - 0
   * -
     - [11:0]
     - AIS slot number at the start flag
   * - 1
     - [31:22]
     - 0
   * -
     - [21:0]
     - SLOT_PHASE at the start flag
   * - 2 onwards
     - [8j+7:8j]
     - payload byte i = 4 (w - 2) + j, j = 0 to 3, in the order received

Bytes are assembled LSB first as the bits arrive, and the first byte received is in bits [7:0]
of word 2. Unused bytes of the last word are 0. A message of L bytes gives 2 + ceil(L / 4) words.

Capture packet
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - [31:28] 0x2 (capture), [27:24] 0, [23:20] tap, [19:0] 0
   * - 1
     - sample number of the first captured item, within the tap's own count since core reset
   * - 2 to 513
     - the 512 captured words

Capture formats
---------------

A capture writes one 32-bit word per core cycle, so the wide taps are decimated. The sample
number of a tap counts that tap's valid items from core reset: vectors for taps 0 to 2, samples
for taps 3 to 5 and frames for tap 6. The phase is CAPTURE[5:4].

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Tap
     - Items kept
     - Words per kept item
   * - 0 ingress
     - vectors with sample number mod 2 = phase mod 2
     - two: {sext16(lane 1), sext16(lane 0)}, then {sext16(lane 3), sext16(lane 2)}
   * - 1 corrected
     - vectors with sample number mod 2 = phase mod 2
     - two, the same layout with the 16-bit corrected samples
   * - 2 mixed
     - vectors with sample number mod 4 = phase
     - four: {Q_k, I_k} for k = 0 to 3, Q in [31:16] and I in [15:0]
   * - 3 band-select, 4 first halfband, 5 second halfband
     - every sample
     - one: {Q, I}
   * - 6 channel vector
     - the next two frames, all 256 channels
     - one per channel: {Q, I}, channels 0 to 255 of one frame, then of the next

In each pair of words the low half holds the older sample. For tap 6 the sample number is the
frame index, and the words start at channel 0.

Capture cancel
--------------

From release 1.3, COMMAND bit 4 (CAPTURE_CANCEL) ends a capture early without a core reset, so
alignment, counters, registers and the message store keep their state. The firmware uses it when
a capture's tap delivers nothing, for example while the ingress is not aligned or while PFB_EN
is 0 for tap 6.

Like the other COMMAND bits, CAPTURE_CANCEL is high in the cycle after ACCESS (here called the
pulse cycle) and acts at the core edge that ends it. The cancel takes effect when both of these
hold in the pulse cycle:

- CAPTURE_ACTIVE is 1, and
- ``m_axis_tvalid`` is 0.

While a capture is active the stream carries no message packet, and once the first word of the
capture packet is offered ``m_axis_tvalid`` stays high until the packet's last word is
transferred. ``m_axis_tvalid`` low in the pulse cycle therefore means that no word of the packet
has been offered. At the edge that ends the pulse cycle a cancel that takes effect

- stops the capture and discards every word captured so far,
- drops the packet if the block has started to read it out, so no word of it is ever offered and
  ``m_axis_tvalid`` stays 0 even where it would have risen at that edge,
- clears CAPTURE_ACTIVE, which reads 0 from the next cycle on.

CAPTURE_READY and STREAM_IDLE then follow their usual conditions, and like every reading of
those bits they show the conditions of the cycle before the read. With RX_EN at 0 both read 1
from the second cycle after the pulse cycle. The next capture is a new one: it starts at word 0
and reports the sample number of its own first item.

A cancel that does not take effect changes nothing. Once the packet's first word has been
offered the packet completes as usual, however long ``m_axis_tready`` stays low, and
CAPTURE_ACTIVE falls when its last word is transferred. A COMMAND write with CAPTURE_CANCEL is
never refused for the cancel's sake: it completes with OKAY whether or not the cancel takes
effect. To learn the outcome the firmware reads STATUS after the write:

.. list-table::
   :header-rows: 1

   * - CAPTURE_ACTIVE
     - STREAM_IDLE
     - Meaning
   * - 0
     - any
     - The capture is over, cancelled or with its packet sent.
   * - 1
     - 0
     - The packet is being read out or is on the stream, and it will complete.
   * - 1
     - 1
     - The capture is still filling, so no cancel was performed (the write was cut off by an
       APB reset, or refused with PSLVERR). A repeated CAPTURE_CANCEL is harmless.

Seen at the ports, the pulse cycle begins at least three core cycles after the first
``apb_clk`` edge of the write's access phase and ends before the ``apb_pready`` edge. So if
``m_axis_tvalid`` is still low at ``apb_pready`` with a capture active, the cancel has taken
effect, and if the packet's first word was offered before the access phase began, it has not.
In between either outcome can occur, and the stream and CAPTURE_ACTIVE always agree: no word of
the packet, or the whole packet. The cycle in which the 512th word is captured is not seen at the
ports, and a cancel then follows the same rule.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests that meet
     - Outcome
   * - CAPTURE_CANCEL with no capture active
     - No effect and OKAY. A message packet on the stream and the queued messages are untouched.
   * - CAPTURE_START and CAPTURE_CANCEL in one write
     - The CAPTURE_START rule decides the write. With CAPTURE_READY at 0 it completes with
       PSLVERR and no bit pulses, the cancel included, so an active capture goes on. With
       CAPTURE_READY at 1 the capture starts, and the cancel has no effect, since no capture is
       active in the pulse cycle. A capture is cancelled by a write with CAPTURE_START at 0.
   * - CAPTURE_CANCEL in the cycle in which the 512th word is captured
     - The cancel takes effect. The word is discarded and no packet follows.
   * - CAPTURE_CANCEL in a cycle in which ``m_axis_tvalid`` is high with the packet's first word
     - No effect. The packet completes as usual.
   * - CAPTURE_CANCEL in the cycle before the packet's first word is offered
     - The cancel takes effect, and ``m_axis_tvalid`` does not rise.
   * - CAPTURE_CANCEL while ``m_axis_tready`` is low
     - ``m_axis_tready`` plays no part. If the packet's first word is already offered, it waits
       for the sink and the packet completes. Otherwise the cancel takes effect.
   * - CAPTURE_START, a CAPTURE write or a CTRL write setting RX_EN, in the first access after
       a cancel
     - Accesses are performed one at a time, and the next ACCESS cycle comes at least eight core
       cycles after the pulse cycle, so the access sees the cancel's outcome and follows the
       usual rules. After a cancel that took effect, CAPTURE_START is accepted if CAPTURE_READY
       is 1, a CAPTURE write with a tap of 6 or less completes with OKAY, and RX_EN can be set.
       After one that did not, all three are refused with PSLVERR while the packet is sent.
   * - Core reset around a cancel
     - A core reset ends every capture. A cancel access cut off by the core reset takes effect
       before the reset or not at all, and after the reset no capture is active and a
       CAPTURE_CANCEL has no effect.
   * - APB reset around a cancel
     - A cancel access cut off by the APB reset may or may not be performed, as for every write,
       and it is never performed twice. STATUS tells whether the capture goes on, as in the
       table above, and with CAPTURE_ACTIVE and STREAM_IDLE both 1 the cancel is written again.
   * - CAPTURE_CANCEL and message reception
     - A cancel never touches a message packet, because messages are neither accepted nor queued
       while a capture is active and the cancel acts only then. RX_EN can be set once
       CAPTURE_ACTIVE reads 0.

Concurrent requests
-------------------

Accesses are performed one at a time, so two APB requests never meet. The register file performs
each access in one core cycle, called ACCESS as in the APB slave and register file section of
the specification. A register write takes effect at the core edge that ends that cycle, and the
units see the new value from the next cycle on. The pulses of COMMAND, SLOT, INJECT_SAMPLE, BSEL_COEF and PFB_COEF_DATA are high in the
cycle after ACCESS and act at the edge that ends it. A read returns the value of the ACCESS
cycle, which lies between the first ``core_clk`` edge after the access phase begins and the
``apb_pready`` edge. Nothing waits for a sample, frame or packet boundary. Where an APB request
and the hardware meet on one register or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests that meet
     - Outcome
   * - SLOT write, slot end in the same cycle
     - The write wins. The written slot starts at phase 0 and the natural advance is lost.
   * - SLOT write, start flag in the same cycle
     - The flag's timestamp takes SLOT and SLOT_PHASE from before the write.
   * - FRAME_CLEAR, frame start in the same cycle
     - Both registers are cleared and the frame is then counted. FRAME_COUNT reads 1 and the next
       interval is measured from this frame.
   * - FAULT_CLEAR, fault in the same cycle
     - The fault bit is set after the clear.
   * - COUNTER_CLEAR, count event in the same cycle
     - The clear wins and the event is not counted, in all six counters. A counter at 0xFFFF
       ignores further events.
   * - Read of a counter, status bit or estimate while it changes
     - The read returns the value of the ACCESS cycle, and an event in that cycle shows in the
       next read. Each access reads one register, so SLOT and SLOT_PHASE, FRAME_COUNT and
       FRAME_INTERVAL_MAX, or the three estimates of a lane can come from different cycles. To
       read the slot time, read SLOT, SLOT_PHASE and SLOT again, and repeat if the two SLOT values
       differ.
   * - NCO_FCW write while data flows
     - The new word applies from the first vector that the mixer accepts after the write, to that
       vector's element phases and to its step. The phase continues and nothing restarts, so the
       filter outputs and channel vectors in progress hold samples of both settings.
   * - BSEL_COEF write while data flows
     - The write is accepted and the tap is used for every vector accepted after its pulse. An
       output whose block of four vectors straddles the write mixes old and new taps. Outputs
       are clean once every tap of the new set is written and one more block has completed.
       Reads of BSEL_COEF do not disturb the filter.
   * - PFB_COEF_DATA access while PFB_EN is 1
     - PSLVERR, and PFB_COEF_ADDR does not advance. The filter bank never reads a coefficient
       that is being written.
   * - FFT_SHIFT write
     - The shift is taken when a frame's transform starts, so the frame in progress keeps its
       shift.
   * - CHAN_SEL write
     - Each context's channel and enable are read at its turn in the frame's readout. A write
       during a readout applies to that frame if the context has not been read yet, and from the
       next frame otherwise. The demodulator and HDLC context keeps its state, so a frame in
       progress on that context is lost. Change CHAN_SEL while RX_EN is 0 to avoid this.
   * - DEMOD_CFG write
     - The demodulator registers the settings one cycle later. A sample that has passed a stage
       keeps the old setting there.
   * - EST_STEP, OFFSET_MAN, GAIN_MAN, SKEW_MAN, EST_EN or CORR_MANUAL write
     - Each correction stage uses the value present when it processes a vector, so a vector in
       flight can see both values. The three manual registers of a lane change one access at a
       time. The estimates hold their values while EST_EN is 0.
   * - INJECT_SAMPLE write
     - The sample is queued only while RX_EN and INJECT_EN are both 1, and discarded otherwise
       with an OKAY response. A channel sample in the same cycle goes first and the injected
       sample waits in a one-entry register. A channel sample for the injected context is
       ignored. A second injected sample would replace a waiting one, which cannot happen at APB
       rates because the filter bank delivers at most 16 samples in a row.
   * - INJECT_CTRL write while a sample waits
     - The waiting sample keeps the context it was written for. It is discarded if INJECT_EN or
       RX_EN falls.
   * - RX_EN falls during a message
     - In the next cycle every demodulator and HDLC context is cleared and samples in flight are
       dropped. A frame in progress is lost without a count. A good frame whose closing flag was
       taken in the last cycle with RX_EN at 1 is still queued. Queued messages and the packet on
       the stream are sent as usual.
   * - RX_EN rises
     - Every context starts from zero, so a frame needs its training sequence and start flag
       after the write.
   * - CTRL write setting RX_EN while CAPTURE_ACTIVE is 1
     - PSLVERR, and no CTRL bit changes.
   * - CAPTURE_START with messages queued or in flight
     - PSLVERR unless CAPTURE_READY is 1 (RX_EN 0, every message slot free, the slot queue empty
       and the stream master idle), and then no bit of that COMMAND write pulses. A capture is
       started by clearing RX_EN, polling CAPTURE_READY and writing CAPTURE_START. A CAPTURE_START
       that is accepted always starts the capture. While it runs the message store ignores
       message words and completions, of which none can arrive with RX_EN at 0.
   * - Capture while its tap delivers nothing
     - A capture has no time-out. Taps 0 to 5 need the ingress aligned and tap 6 needs PFB_EN.
       CAPTURE_ACTIVE stays 1 until 512 words have been captured and sent, and CAPTURE writes
       and setting RX_EN are refused until then. CAPTURE_CANCEL ends such a capture and keeps
       the rest of the receiver's state (see Capture cancel). A core reset also ends it.
   * - CAPTURE_CANCEL and the capture or stream
     - See Capture cancel.
   * - Ingress realignment during a capture at taps 0 to 5
     - Items on both sides of the realignment are captured. They are consecutive in sample
       number but not continuous in time.
   * - PFB_EN falls
     - The filter bank and FFT stop at once, their queues and the frames in progress are dropped,
       and no channel sample or frame start follows. During a tap 6 capture the vector being read
       out is cut and the capture goes on with later frames after PFB_EN rises again, so the
       packet holds a partial frame.
   * - PFB_EN rises
     - Sample numbering in the filter bank restarts at 0, history not yet written reads as zero,
       and the next frame goes into the first half of the FFT buffer.
   * - ``m_axis_tready`` low
     - ``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tlast`` hold until the transfer.
       Completed messages wait in their slots, one per context. A context whose slot is still
       waiting drops its next frame and counts it in DROP_COUNT, and the other contexts carry on.
       A capture packet that is held keeps CAPTURE_ACTIVE at 1.
   * - Core reset during a packet
     - The packet is abandoned without ``m_axis_tlast`` and ``m_axis_tvalid`` falls during the
       reset.
   * - Reset during an APB transfer
     - The access takes effect completely or not at all, as given under Resets.
   * - SRAM ports
     - Every SRAM is used through one port, and no address is read and written in the same cycle.
       The schedules are given in the filter bank section (history and coefficient memories), the
       FFT section (working buffer, with the filter-bank output queue) and the message store
       section (assembly writes before stream reads).
