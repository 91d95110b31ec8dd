diff --git a/model/aisrx/msg_buf.py b/model/aisrx/msg_buf.py
index 1d4197e..07b46e2 100644
--- a/model/aisrx/msg_buf.py
+++ b/model/aisrx/msg_buf.py
@@ -6,6 +6,14 @@ SLOTS = 16
 SLOT_WORDS = 32
 CAPTURE_WORDS = 512
 COUNTER_MAX = 0xFFFF
+CAPTURE_TAPS = 7
+
+# COMMAND bits and APB responses
+CAPTURE_START = 1 << 0
+COUNTER_CLEAR = 1 << 2
+CAPTURE_CANCEL = 1 << 4
+OKAY = 'OKAY'
+PSLVERR = 'PSLVERR'
 
 
 def message_packet(ctx, length, slot, phase, words):
@@ -28,8 +36,31 @@ def pack_bytes(data):
     return words
 
 
+def cancel_effect(capture_active, tvalid):
+    """Whether a CAPTURE_CANCEL acts, from CAPTURE_ACTIVE and m_axis_tvalid in its pulse cycle."""
+    return bool(capture_active) and not tvalid
+
+
+def cancel_status(cycle):
+    """STATUS bits in core cycle `cycle` after the pulse cycle (0) of a cancel that took effect.
+
+    RX_EN is always 0 here. None marks a bit whose value depends on how far the packet had got.
+    """
+    assert cycle >= 0
+    if cycle == 0:
+        return {'capture_active': 1, 'capture_ready': 0, 'stream_idle': None}
+    if cycle == 1:
+        return {'capture_active': 0, 'capture_ready': 0, 'stream_idle': None}
+    return {'capture_active': 0, 'capture_ready': 1, 'stream_idle': 1}
+
+
 class MsgBuf:
-    """Takes the receiver's events in order; drain() stands for the stream sending every queued packet."""
+    """Takes the receiver's events in order; drain() stands for the stream sending every queued packet.
+
+    A capture is driven by the register writes (write_ctrl, write_capture, command), one
+    capture_word() per captured word, and offer_capture() and finish_capture() for the first
+    and last word of its packet on the stream.
+    """
 
     def __init__(self):
         self.memory = [[0] * SLOT_WORDS for _ in range(SLOTS)]
@@ -38,6 +69,17 @@ class MsgBuf:
         self.packets = []
         self.counts = {'msg': 0, 'crc_error': 0, 'drop': 0, 'abort': 0}
 
+        self.rx_enable = False
+        self.tap = 0
+        self.phase = 0
+        self.capture_active = False
+        self.capture_offered = False
+        self.capture_first = 0
+        self.captured = []
+
+    def reset(self):
+        self.__init__()
+
     def count(self, name):
         self.counts[name] = min(self.counts[name] + 1, COUNTER_MAX)
 
@@ -47,6 +89,8 @@ class MsgBuf:
 
     def event(self, item):
         kind, ctx = item[0], item[1]
+        if self.capture_active and kind in ('write', 'done'):
+            return
         if kind == 'start':
             if self.busy[ctx]:
                 self.count('drop')
@@ -68,6 +112,88 @@ class MsgBuf:
         while self.queue:
             self.busy[self.queue.popleft()] = False
 
+    # Register writes
+    def capture_ready(self):
+        return not (self.capture_active or self.rx_enable or any(self.busy) or self.queue)
+
+    def write_ctrl(self, rx_enable):
+        if rx_enable and not self.rx_enable and self.capture_active:
+            return PSLVERR
+        self.rx_enable = bool(rx_enable)
+        return OKAY
+
+    def write_capture(self, tap, phase):
+        if self.capture_active or tap >= CAPTURE_TAPS:
+            return PSLVERR
+        self.tap, self.phase = tap, phase & 3
+        return OKAY
+
+    def command(self, bits, count=0):
+        """COMMAND write. count is the tap's item count since core reset when a capture starts."""
+        if bits & CAPTURE_START and not self.capture_ready():
+            return PSLVERR
+
+        # Every pulse acts on the state of the pulse cycle, so a cancel never sees a capture
+        # that a START in the same write begins.
+        if bits & CAPTURE_CANCEL:
+            self.cancel_capture()
+        if bits & CAPTURE_START:
+            self.start_capture(count)
+        if bits & COUNTER_CLEAR:
+            self.clear_counters()
+        return OKAY
+
+    # Capture pulses
+    def cancel_takes_effect(self):
+        return cancel_effect(self.capture_active, self.capture_offered)
+
+    def cancel_capture(self):
+        if not self.cancel_takes_effect():
+            return False
+        self.capture_active = False
+        self.captured = []
+        return True
+
+    def start_capture(self, count):
+        self.capture_active = True
+        self.capture_offered = False
+        self.capture_first = first_kept(self.tap, self.phase, count)
+        self.captured = []
+
+    # Capture words and packet
+    def capture_word(self, word):
+        if self.capture_active and len(self.captured) < CAPTURE_WORDS:
+            self.captured.append(word & 0xFFFFFFFF)
+
+    def offer_capture(self):
+        """The packet's first word is offered (m_axis_tvalid rises); gives the whole packet."""
+        assert self.capture_active and not self.capture_offered
+        assert len(self.captured) == CAPTURE_WORDS
+        self.capture_offered = True
+        return capture_packet(self.tap, self.capture_first, self.captured)
+
+    def finish_capture(self):
+        """The packet's last word is transferred."""
+        assert self.capture_offered
+        self.packets.append(capture_packet(self.tap, self.capture_first, self.captured))
+        self.capture_active = False
+        self.capture_offered = False
+
+    def status(self):
+        """STATUS bits 1 to 3 once settled, two core cycles after the latest change.
+
+        STREAM_IDLE is None while a capture fills or waits to be offered, where the block's
+        progress decides it.
+        """
+        if not self.capture_active:
+            idle = int(not self.queue)
+        elif self.capture_offered:
+            idle = 0
+        else:
+            idle = None
+        return {'capture_active': int(self.capture_active), 'capture_ready': int(self.capture_ready()),
+                'stream_idle': idle}
+
 
 def first_kept(tap, phase, start):
     """Sample number of the first item a capture keeps, given the tap's count when it starts."""
diff --git a/model/tests/test_msg_buf.py b/model/tests/test_msg_buf.py
index 48f5b28..d40d52b 100644
--- a/model/tests/test_msg_buf.py
+++ b/model/tests/test_msg_buf.py
@@ -1,5 +1,6 @@
 """Tests of the message store model."""
 
+import copy
 import os
 import sys
 
@@ -41,8 +42,297 @@ def test_capture_selection():
     assert words[:4] == [0xFFFF0000, 0x00030002, 0xFFFF0002, 0x00030002]
 
 
+# Capture cancel
+OKAY = msg_buf.OKAY
+PSLVERR = msg_buf.PSLVERR
+START = msg_buf.CAPTURE_START
+CANCEL = msg_buf.CAPTURE_CANCEL
+
+
+def words_from(base):
+    return [(base + 0x10001 * n) & 0xFFFFFFFF for n in range(msg_buf.CAPTURE_WORDS)]
+
+
+def started(model, tap=3, phase=0, count=100):
+    store = model()
+    assert store.write_capture(tap, phase) == OKAY
+    assert store.command(START, count) == OKAY
+    assert store.capture_active
+    return store
+
+
+def filled(model, words, **settings):
+    store = started(model, **settings)
+    for word in words:
+        store.capture_word(word)
+    return store
+
+
+def with_message(model):
+    store = model()
+    store.write_ctrl(1)
+    store.event(('start', 2))
+    store.event(('write', 2, 0, 0x11223344))
+    store.event(('done', 2, 4, 7, 99))
+    return store
+
+
+def state(store):
+    return copy.deepcopy(vars(store))
+
+
+def test_cancel_rule():
+    assert msg_buf.cancel_effect(1, 0)
+    assert not msg_buf.cancel_effect(1, 1)
+    assert not msg_buf.cancel_effect(0, 0)
+    assert not msg_buf.cancel_effect(0, 1)
+
+
+def test_cancel_without_capture(model=msg_buf.MsgBuf):
+    store = model()
+    before = state(store)
+    assert store.command(CANCEL) == OKAY
+    assert state(store) == before
+
+    # message queued and on the stream
+    store = with_message(model)
+    before = state(store)
+    assert store.command(CANCEL) == OKAY
+    assert state(store) == before
+    assert store.packets == [[0x12040007, 99, 0x11223344]] and list(store.queue) == [2]
+
+    # after a capture packet has been sent
+    store = filled(model, words_from(5))
+    store.offer_capture()
+    store.finish_capture()
+    before = state(store)
+    assert store.command(CANCEL) == OKAY
+    assert state(store) == before
+    assert len(store.packets) == 1
+
+
+def test_start_and_cancel_in_one_write(model=msg_buf.MsgBuf):
+    # CAPTURE_READY 0 with a capture active: nothing pulses
+    words = words_from(1)
+    store = filled(model, words[:100], count=40)
+    store.counts['drop'] = 3
+    before = state(store)
+    assert store.command(START | CANCEL | msg_buf.COUNTER_CLEAR, 900) == PSLVERR
+    assert state(store) == before
+    for word in words[100:]:
+        store.capture_word(word)
+    assert store.offer_capture() == msg_buf.capture_packet(3, 40, words)
+
+    # CAPTURE_READY 0 with RX_EN 1 and no capture
+    store = model()
+    store.write_ctrl(1)
+    before = state(store)
+    assert store.command(START | CANCEL) == PSLVERR
+    assert state(store) == before
+
+    # CAPTURE_READY 1: the capture starts and the cancel has no effect
+    store = model()
+    assert store.write_capture(2, 3) == OKAY
+    assert store.command(START | CANCEL, 8) == OKAY
+    assert store.capture_active and store.capture_first == 11
+    assert store.status()['capture_active'] == 1
+
+    # a later write with CAPTURE_START at 0 cancels
+    assert store.command(CANCEL) == OKAY
+    assert not store.capture_active
+
+
+def test_cancel_as_the_last_word_is_captured(model=msg_buf.MsgBuf):
+    words = words_from(2)
+    for cancel_first in (False, True):
+        store = filled(model, words[:-1])
+        packets = list(store.packets)
+        if cancel_first:
+            assert store.command(CANCEL) == OKAY
+            store.capture_word(words[-1])
+        else:
+            store.capture_word(words[-1])
+            assert store.command(CANCEL) == OKAY
+        assert not store.capture_active and store.captured == []
+        assert store.packets == packets
+        try:
+            store.offer_capture()
+        except AssertionError:
+            pass
+        else:
+            raise AssertionError('a cancelled capture offered a packet')
+
+
+def test_cancel_with_the_first_word_offered(model=msg_buf.MsgBuf):
+    words = words_from(3)
+    store = filled(model, words, tap=4, count=77)
+    packet = store.offer_capture()
+    assert packet == msg_buf.capture_packet(4, 77, words)
+    before = state(store)
+    assert store.command(CANCEL) == OKAY
+    assert state(store) == before
+    assert store.status() == {'capture_active': 1, 'capture_ready': 0, 'stream_idle': 0}
+    store.finish_capture()
+    assert store.packets == [packet]
+    assert store.status() == {'capture_active': 0, 'capture_ready': 1, 'stream_idle': 1}
+
+
+def test_cancel_before_the_first_word_is_offered(model=msg_buf.MsgBuf):
+    store = filled(model, words_from(4))
+    assert store.cancel_capture()
+    assert not store.capture_active and store.packets == []
+    try:
+        store.offer_capture()
+    except AssertionError:
+        pass
+    else:
+        raise AssertionError('m_axis_tvalid rose after a cancel')
+    assert store.status() == {'capture_active': 0, 'capture_ready': 1, 'stream_idle': 1}
+
+
+def test_tready_plays_no_part(model=msg_buf.MsgBuf):
+    # The sink holds tready low through many cancels; only the offered first word counts.
+    words = words_from(6)
+    store = filled(model, words)
+    packet = store.offer_capture()
+    for _ in range(20):
+        assert store.command(CANCEL) == OKAY
+        assert store.capture_active
+    store.finish_capture()
+    assert store.packets == [packet]
+
+    store = filled(model, words)
+    assert store.command(CANCEL) == OKAY
+    assert not store.capture_active
+
+
+def test_first_access_after_a_cancel(model=msg_buf.MsgBuf):
+    # cancel took effect
+    old = words_from(7)
+    store = filled(model, old[:300], tap=0, phase=1, count=50)
+    assert store.command(CANCEL) == OKAY
+    assert store.status()['capture_ready'] == 1
+    assert store.write_capture(2, 2) == OKAY
+    assert store.write_ctrl(1) == OKAY
+    assert store.command(START, 60) == PSLVERR
+    assert store.write_ctrl(0) == OKAY
+    assert store.command(START, 61) == OKAY
+    assert store.capture_first == msg_buf.first_kept(2, 2, 61) == 62
+    assert store.captured == []
+
+    # the new capture starts at word 0 and numbers its first item afresh
+    new = words_from(8)
+    for word in new:
+        store.capture_word(word)
+    assert store.offer_capture() == msg_buf.capture_packet(2, 62, new)
+    store.finish_capture()
+    assert store.packets == [[0x20200000, 62] + new]
+
+    # cancel without effect: all three refused while the packet is sent
+    store = filled(model, old)
+    store.offer_capture()
+    assert store.command(CANCEL) == OKAY
+    assert store.write_capture(1, 0) == PSLVERR
+    assert store.write_ctrl(1) == PSLVERR
+    assert store.command(START) == PSLVERR
+    assert (store.tap, store.rx_enable) == (3, False)
+    store.finish_capture()
+    assert store.write_capture(1, 0) == OKAY
+    assert store.command(START, 9) == OKAY
+
+
+def test_core_reset_around_a_cancel(model=msg_buf.MsgBuf):
+    cancelled = filled(model, words_from(9)[:10])
+    assert cancelled.command(CANCEL) == OKAY
+    cancelled.reset()
+    plain = filled(model, words_from(9)[:10])
+    plain.reset()
+    assert state(cancelled) == state(plain) == state(model())
+    before = state(plain)
+    assert plain.command(CANCEL) == OKAY
+    assert state(plain) == before
+    assert plain.status()['capture_active'] == 0
+
+
+def test_apb_reset_around_a_cancel(model=msg_buf.MsgBuf):
+    # The write is performed once or not at all, and STATUS tells which.
+    performed = filled(model, words_from(10)[:10])
+    lost = filled(model, words_from(10)[:10])
+    assert performed.command(CANCEL) == OKAY
+    assert performed.status()['capture_active'] == 0
+    assert lost.status()['capture_active'] == 1
+    assert lost.command(CANCEL) == OKAY
+    assert state(lost) == state(performed)
+
+
+def test_cancel_and_message_reception(model=msg_buf.MsgBuf):
+    store = filled(model, words_from(11)[:5])
+    store.event(('write', 5, 0, 0xDEADBEEF))
+    store.event(('done', 5, 4, 1, 2))
+    assert store.packets == [] and not store.queue and store.counts['msg'] == 0
+    assert store.write_ctrl(1) == PSLVERR
+
+    assert store.command(CANCEL) == OKAY
+    assert store.write_ctrl(1) == OKAY
+    store.event(('start', 5))
+    store.event(('write', 5, 0, 0xCAFEF00D))
+    store.event(('done', 5, 4, 1, 2))
+    assert store.packets == [[0x15040001, 2, 0xCAFEF00D]] and list(store.queue) == [5]
+
+
+def test_status_after_cancel():
+    assert msg_buf.cancel_status(0) == {'capture_active': 1, 'capture_ready': 0, 'stream_idle': None}
+    assert msg_buf.cancel_status(1) == {'capture_active': 0, 'capture_ready': 0, 'stream_idle': None}
+    for cycle in (2, 3, 8):
+        assert msg_buf.cancel_status(cycle) == {'capture_active': 0, 'capture_ready': 1, 'stream_idle': 1}
+
+
+# Wrong stores that the checks above must reject
+class CutsPacket(msg_buf.MsgBuf):
+    def cancel_takes_effect(self):
+        return self.capture_active
+
+
+class CancelsOnRefusal(msg_buf.MsgBuf):
+    def command(self, bits, count=0):
+        if bits & CANCEL:
+            self.cancel_capture()
+        return super().command(bits & ~CANCEL, count)
+
+
+class CancelsAfterStart(msg_buf.MsgBuf):
+    def command(self, bits, count=0):
+        response = super().command(bits & ~CANCEL, count)
+        if response == OKAY and bits & CANCEL:
+            self.cancel_capture()
+        return response
+
+
+class ClearsQueue(msg_buf.MsgBuf):
+    def cancel_capture(self):
+        self.queue.clear()
+        return super().cancel_capture()
+
+
+WRONG_STORES = [
+    (CutsPacket, test_cancel_with_the_first_word_offered),
+    (CancelsOnRefusal, test_start_and_cancel_in_one_write),
+    (CancelsAfterStart, test_start_and_cancel_in_one_write),
+    (ClearsQueue, test_cancel_without_capture),
+]
+
+
+def test_wrong_stores_fail():
+    for model, check in WRONG_STORES:
+        try:
+            check(model)
+        except AssertionError:
+            continue
+        raise AssertionError(f'{check.__name__} passed with {model.__name__}')
+
+
 if __name__ == '__main__':
-    test_packets()
-    test_store()
-    test_capture_selection()
+    for name, function in list(globals().items()):
+        if name.startswith('test_'):
+            function()
     print('PASS')
