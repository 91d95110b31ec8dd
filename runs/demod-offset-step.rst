Demodulator: change of carrier offset between frames
====================================================

A demodulator context keeps its offset estimate from one frame to the next. This model study
measures how large a change of carrier offset from one frame to the next still lets the second
frame decode. It runs the project's bit-exact models of the demodulator and the HDLC receiver
(``model/aisrx/gmsk_demod.py``, ``model/aisrx/hdlc.py``), not the RTL; the unit test of the
demodulator compares the RTL with the same model bit for bit at three settings.

Set-up (``model/tools/offset_step.py``): per trial, two clean frames (21-byte payloads, 24
training bits, amplitude 12,000, no noise) in one sample stream on one context, 300 zero samples
between them. The first frame is at a carrier offset drawn uniformly from -500 to +500 Hz, the
second at that offset plus or minus the change (sign drawn per trial); each frame has its own
timing phase and payload. A frame counts as decoded when the HDLC model gives its payload with a
good CRC. The trials are seeded, so the run repeats exactly.

Run: ``python3 model/tools/offset_step.py --jobs 4`` on the models of commit a19b355 (the
study's commit changes no model file), 17 s.

::

    DEMOD_CFG 0x00100172, first frame offset uniform in +-500 Hz, 200 trials per change
     change (Hz)  first decoded  second decoded
               0        200 of 200        200 of 200
             250        200 of 200        200 of 200
             500        200 of 200        200 of 200
             750        200 of 200        198 of 200
            1000        200 of 200        185 of 200
            1500        200 of 200        179 of 200

With offset tracking off (``--cfg 0x00100102``, k = 0, so the estimate stays at zero and the
second frame sees the whole offset of up to 2,000 Hz), the same trials decode the second frame
in 198, 173, 134, 86, 23 and 1 of 200, so the study does respond to the tracking.

The demodulator section of the specification (Settings) states the range from this run: up to
500 Hz of change is decoded with the reset setting, and larger changes can lose the frame. Not
studied: noise, weaker frames, other settings than these two, gaps of other lengths, and frames
that follow each other without a gap.
