Capture tap
===========

``cap_tap`` feeds capture words into the message store. Every tap counts its own valid items from
core reset, and this count is the item's sample number. While ``active`` is 1, the selected tap's
kept items are split into 32-bit words, at most one per cycle, and the sample number of the first
kept item is held on cap_number for the capture packet.

=========== ============================ ===============================================
Tap         Item counted                 Words of a kept item
=========== ============================ ===============================================
0 ingress   vector (ing_valid)           {sext16(lane1), sext16(lane0)}, {sext16(lane3), sext16(lane2)}
1 corrected vector (cor_valid)           {lane1, lane0}, {lane3, lane2}
2 mixed     vector (mix_valid)           {Q_k, I_k} for k = 0 to 3
3, 4, 5     sample (bs, hb1, hb2 valid)  {Q, I}
6 channels  frame (frame_strobe)          {Q, I} of every chvec item
=========== ============================ ===============================================

Taps 0 and 1 keep the vectors whose sample number has the parity of the start phase, tap 2 the
vectors whose sample number mod 4 equals the start phase, and taps 3 to 5 every sample. Tap 6
starts at the first channel-vector item with index 0 and then keeps every item. The first item
kept is the first such item in a cycle where active is 1. Words after the first of a vector wait
in a three-word holding register. A kept vector arrives at most every second (taps 0 and 1) or
fourth (tap 2) cycle, so the register is always free in time.

chvec_all is registered from active and tap 6, so the FFT reads all 256 channels while a
channel-vector capture runs. Because the FFT presents channel vectors only while chvec_all is
set, tap 6 counts frame_strobe pulses instead of chvec items. A frame's strobe comes before its
readout, so the frame index of a channel-vector item is the strobe count less one.

Verification
------------

``make -C tests/unit/cap_tap`` drives every tap with numbered test data, captures at every tap
with several start phases under random tready, and ``check.py`` compares each capture packet with
``model/aisrx/msg_buf.py`` (``first_kept`` and ``capture_words``), including the sample number in
word 1.
