diff --git a/tests/unit/apb_csr/apb_csr_tb.sv b/tests/unit/apb_csr/apb_csr_tb.sv
index 0bf8dea..a741e27 100644
--- a/tests/unit/apb_csr/apb_csr_tb.sv
+++ b/tests/unit/apb_csr/apb_csr_tb.sv
@@ -92,6 +92,7 @@ module apb_csr_tb;
   logic [3:0]   cap_tap_sel;
   logic [1:0]   cap_phase;
   logic         cap_start;
+  logic         cap_cancel;
   logic         cap_active = 1'b0;
   logic         cap_ready = 1'b1;
   logic         stream_idle = 1'b1;
@@ -183,6 +184,7 @@ module apb_csr_tb;
     .cap_tap_sel        (cap_tap_sel),
     .cap_phase          (cap_phase),
     .cap_start          (cap_start),
+    .cap_cancel         (cap_cancel),
     .cap_active         (cap_active),
     .cap_ready          (cap_ready),
     .stream_idle        (stream_idle),
@@ -245,6 +247,7 @@ module apb_csr_tb;
 
   // Pulses seen by the units
   int seen_cap_start = 0;
+  int seen_cap_cancel = 0;
   int seen_fault_clear = 0;
   int seen_counter_clear = 0;
   int seen_frame_clear = 0;
@@ -255,13 +258,14 @@ module apb_csr_tb;
   int seen_pfb_re = 0;
   logic [11:0] last_slot;
   logic [31:0] last_inject;
-  logic [8:0] pulse_before;
+  logic [9:0] pulse_before;
   int pulse_errors = 0;
 
   always_ff @(posedge core_clk) begin
-    pulse_before <= {cap_start, fault_clear, counter_clear, frame_clear, slot_we, inject_valid,
-                     bsel_coef_we, pfb_coef_we, pfb_coef_re};
+    pulse_before <= {cap_start, cap_cancel, fault_clear, counter_clear, frame_clear, slot_we,
+                     inject_valid, bsel_coef_we, pfb_coef_we, pfb_coef_re};
     if (cap_start) seen_cap_start <= seen_cap_start + 1;
+    if (cap_cancel) seen_cap_cancel <= seen_cap_cancel + 1;
     if (fault_clear) seen_fault_clear <= seen_fault_clear + 1;
     if (counter_clear) seen_counter_clear <= seen_counter_clear + 1;
     if (frame_clear) seen_frame_clear <= seen_frame_clear + 1;
@@ -276,8 +280,8 @@ module apb_csr_tb;
     if (bsel_coef_we) seen_bsel_we <= seen_bsel_we + 1;
     if (pfb_coef_we) seen_pfb_we <= seen_pfb_we + 1;
     if (pfb_coef_re) seen_pfb_re <= seen_pfb_re + 1;
-    if (core_reset_n && |(pulse_before & {cap_start, fault_clear, counter_clear, frame_clear,
-        slot_we, inject_valid, bsel_coef_we, pfb_coef_we, pfb_coef_re})) begin
+    if (core_reset_n && |(pulse_before & {cap_start, cap_cancel, fault_clear, counter_clear,
+        frame_clear, slot_we, inject_valid, bsel_coef_we, pfb_coef_we, pfb_coef_re})) begin
       $display("FAIL pulse longer than one cycle at %0t", $realtime);
       pulse_errors <= pulse_errors + 1;
     end
@@ -315,6 +319,7 @@ module apb_csr_tb;
   // Expected state
   logic [31:0] shadow [int];
   int want_cap_start = 0;
+  int want_cap_cancel = 0;
   int want_fault_clear = 0;
   int want_counter_clear = 0;
   int want_frame_clear = 0;
@@ -436,6 +441,7 @@ module apb_csr_tb;
 
   function automatic void check_pulses();
     if (seen_cap_start != want_cap_start) fail($sformatf("cap_start pulses %0d, want %0d", seen_cap_start, want_cap_start));
+    if (seen_cap_cancel != want_cap_cancel) fail($sformatf("cap_cancel pulses %0d, want %0d", seen_cap_cancel, want_cap_cancel));
     if (seen_fault_clear != want_fault_clear) fail("fault_clear pulses");
     if (seen_counter_clear != want_counter_clear) fail("counter_clear pulses");
     if (seen_frame_clear != want_frame_clear) fail("frame_clear pulses");
@@ -576,6 +582,7 @@ module apb_csr_tb;
   task automatic reset_expectations();
     reset_shadow();
     want_cap_start = seen_cap_start;
+    want_cap_cancel = seen_cap_cancel;
     want_fault_clear = seen_fault_clear;
     want_counter_clear = seen_counter_clear;
     want_frame_clear = seen_frame_clear;
@@ -620,17 +627,19 @@ module apb_csr_tb;
     write_rw(14'h001, 32'h0);
 
     // Pulses and their data
-    for (int bit_index = 0; bit_index < 4; bit_index++) begin
+    for (int bit_index = 0; bit_index < 5; bit_index++) begin
       expect_write(14'h002, 32'(1 << bit_index), 1'b0);
       if (bit_index == 0) want_cap_start++;
       if (bit_index == 1) want_fault_clear++;
       if (bit_index == 2) want_counter_clear++;
       if (bit_index == 3) want_frame_clear++;
+      if (bit_index == 4) want_cap_cancel++;
       settle();
       check_pulses();
     end
-    expect_write(14'h002, 32'hF, 1'b0);
+    expect_write(14'h002, 32'h1F, 1'b0);
     want_cap_start++;
+    want_cap_cancel++;
     want_fault_clear++;
     want_counter_clear++;
     want_frame_clear++;
@@ -722,6 +731,28 @@ module apb_csr_tb;
     cap_ready = 1'b1;
     expect_write(14'h002, 32'h1, 1'b0);
     want_cap_start++;
+    settle();
+    check_pulses();
+
+    // CAPTURE_START decides a write that also cancels
+    cap_ready = 1'b0;
+    expect_write(14'h002, 32'h11, 1'b1);
+    settle();
+    check_pulses();
+    cap_ready = 1'b1;
+    expect_write(14'h002, 32'h11, 1'b0);
+    want_cap_start++;
+    want_cap_cancel++;
+    settle();
+    check_pulses();
+
+    // A cancel alone is never refused
+    cap_active = 1'b1;
+    cap_ready = 1'b0;
+    expect_write(14'h002, 32'h10, 1'b0);
+    want_cap_cancel++;
+    cap_active = 1'b0;
+    cap_ready = 1'b1;
     end_check();
   endtask
 
@@ -842,7 +873,7 @@ module apb_csr_tb;
     repeat (CORE_RESET_CYCLES) @(posedge apb_clk);
     expect_write(14'h040, 32'hDEAD_BEEF, 1'b1);
     expect_read(14'h000, 32'h0, 1'b1);
-    expect_write(14'h002, 32'hF, 1'b1);
+    expect_write(14'h002, 32'h1F, 1'b1);
     #2.1;
     core_rst_pin_n = 1'b1;
     reset_expectations();
diff --git a/tests/unit/apb_csr/mutants.py b/tests/unit/apb_csr/mutants.py
index 9cbe4c3..a147ba9 100755
--- a/tests/unit/apb_csr/mutants.py
+++ b/tests/unit/apb_csr/mutants.py
@@ -35,6 +35,12 @@ FAULTS = [
     ("core reset at every cycle of a transfer", "apb_slave.sv",
      "    end else if (!core_ready) begin\n      req <= 1'b0;\n    end else if (start)",
      "    end else if (start)"),
+    ("read and write", "csr.sv",
+     "cap_cancel <= write_ok && (access_addr == WORD_COMMAND) && access_wdata[4];",
+     "cap_cancel <= write_ok && (access_addr == WORD_COMMAND) && access_wdata[3];"),
+    ("PSLVERR CAPTURE_START without CAPTURE_READY", "csr.sv",
+     "cap_cancel <= write_ok && (access_addr == WORD_COMMAND) && access_wdata[4];",
+     "cap_cancel <= (state == ACCESS) && access_write && (access_addr == WORD_COMMAND) && access_wdata[4];"),
     ("handshake latency", "csr.sv",
      "(state == WAIT) && (!waits || bsel_done || pfb_done)",
      "(state == WAIT) && ((!waits && wait_count == '0) || bsel_done || pfb_done)"),
diff --git a/tests/unit/cap_tap/check.py b/tests/unit/cap_tap/check.py
index 2bb3a52..7334826 100644
--- a/tests/unit/cap_tap/check.py
+++ b/tests/unit/cap_tap/check.py
@@ -31,44 +31,70 @@ def item(tap, n):
     return frame * 256 + channel, channel * 3
 
 
+def is_word(fields):
+    return len(fields) == 1 and len(fields[0]) == 8 and all(c in '0123456789abcdefABCDEF' for c in fields[0])
+
+
 def main():
     directory = sys.argv[1]
     wrong = len(sys.argv) > 2 and sys.argv[2] == 'wrong'
     errors = 0
     packets = 0
+    cancelled = 0
     with open(os.path.join(directory, 'packets.txt')) as handle:
         lines = [line.split() for line in handle if line.strip()]
-    position = 0
-    while position < len(lines):
-        head = lines[position]
-        position += 1
+
+    # Header lines, each with the stream words that followed it
+    records = []
+    for fields in lines:
+        if is_word(fields):
+            if not records:
+                print('FAIL [model] stream words before the first packet header')
+                errors += 1
+                continue
+            records[-1][1].append(int(fields[0], 16))
+        else:
+            records.append((fields, []))
+
+    for index, (head, words) in enumerate(records):
+        after_cancel = index > 0 and records[index - 1][0][0] == 'X'
+        if head[0] == 'X':
+            continue
         if head[0] == 'M':
-            count = int(head[1])
-            words = [int(w, 16) for w, in lines[position:position + count]]
-            position += count
             expected = msg_buf.message_packet(3, 21, 100, 5000, msg_buf.pack_bytes(list(range(1, 22))))
             if words != expected:
-                print('FAIL message packet', [hex(w) for w in words])
+                print('FAIL [model] message packet', [hex(w) for w in words])
                 errors += 1
             packets += 1
             continue
         tap, phase, start = int(head[1]), int(head[2]), int(head[3])
-        words = [int(w, 16) for w, in lines[position:position + 514]]
-        position += 514
+        if index + 1 < len(records) and records[index + 1][0][0] == 'X':
+            if words or records[index + 1][1]:
+                print(f'FAIL [cancelled packet] {len(words) + len(records[index + 1][1])} words of a '
+                      f'cancelled tap {tap} capture on the stream')
+                errors += 1
+            cancelled += 1
+            continue
         first = msg_buf.first_kept(tap, phase, start)
         if wrong:
             first += 1
         number = first * CHANNEL_FRAME if tap == 6 else first
         data = msg_buf.capture_words(tap, number, lambda n, tap=tap: item(tap, n))
         expected = msg_buf.capture_packet(tap, first, data)
-        bad = [k for k in range(514) if words[k] != expected[k]]
-        if bad:
-            k = bad[0]
-            print(f'FAIL capture tap {tap} phase {phase}: {len(bad)} words differ, '
-                  f'word {k} {words[k]:08x} expected {expected[k]:08x}')
+        note = ' after a cancel' if after_cancel else ''
+        if len(words) != len(expected):
+            print(f'FAIL [model] capture {index} tap {tap} phase {phase}{note}: {len(words)} words')
             errors += 1
+        else:
+            bad = [k for k in range(len(expected)) if words[k] != expected[k]]
+            if bad:
+                k = bad[0]
+                print(f'FAIL [model] capture {index} tap {tap} phase {phase}{note}: {len(bad)} words '
+                      f'differ, word {k} {words[k]:08x} expected {expected[k]:08x}')
+                errors += 1
         packets += 1
-    print(f'cap_tap/msg_buf: {packets} packets checked, {errors} failing')
+    print(f'cap_tap/msg_buf: {packets} packets checked, {cancelled} cancelled captures without words, '
+          f'{errors} failing')
     print('PASS' if errors == 0 and packets else 'FAIL')
     sys.exit(0 if errors == 0 and packets else 1)
 
diff --git a/tests/unit/cap_tap/mutants.py b/tests/unit/cap_tap/mutants.py
new file mode 100755
index 0000000..9102939
--- /dev/null
+++ b/tests/unit/cap_tap/mutants.py
@@ -0,0 +1,73 @@
+#!/usr/bin/env python3
+"""Run the unit test on copies of the RTL with one deliberate fault each; every run must fail."""
+import pathlib
+import shutil
+import subprocess
+import sys
+
+HERE = pathlib.Path(__file__).resolve().parent
+ROOT = HERE.parents[2]
+BUILD = pathlib.Path(sys.argv[1]).resolve() if len(sys.argv) > 1 else ROOT / "build" / "unit" / "cap_tap_mutants"
+
+# check that must fail, file, original text, faulty text
+FAULTS = [
+    ("cancel outcome", "msg_buf.sv",
+     "assign capture_cancel = cap_cancel & cap_active & ~tvalid;", "assign capture_cancel = 1'b0;"),
+    ("cancel outcome", "msg_buf.sv",
+     "assign capture_cancel = cap_cancel & cap_active & ~tvalid;",
+     "assign capture_cancel = cap_cancel & cap_active;"),
+    ("cancel without capture", "msg_buf.sv",
+     "assign capture_cancel = cap_cancel & cap_active & ~tvalid;",
+     "assign capture_cancel = cap_cancel & ~tvalid;"),
+    ("gap", "msg_buf.sv", "localparam int TX_DEPTH = 5;", "localparam int TX_DEPTH = 4;"),
+    ("cancelled packet", "axis_tx.sv",
+     "      if (flush) begin\n        tvalid <= 1'b0;\n      end\n", ""),
+    ("cancelled packet", "msg_buf.sv",
+     "      if (capture_cancel) begin\n        tag[0].valid <= 1'b0;\n        tag[1].valid <= 1'b0;\n"
+     "        tag[2].valid <= 1'b0;\n      end\n", ""),
+    ("cancelled packet", "msg_buf.sv",
+     "        capturing <= 1'b0;\n        capture_request <= 1'b0;\n      end\n    end\n",
+     "        capturing <= 1'b0;\n      end\n    end\n"),
+]
+
+
+def main():
+    missed = 0
+    for index, (check, name, original, faulty) in enumerate(FAULTS):
+        rtl = BUILD / f"rtl{index}"
+        build = BUILD / f"obj{index}"
+        for folder in (rtl, build):
+            if folder.exists():
+                shutil.rmtree(folder)
+        shutil.copytree(ROOT / "rtl", rtl)
+        build.mkdir(parents=True)
+        text = (rtl / name).read_text()
+        if text.count(original) != 1:
+            print(f"MUTANT {index} [{check}]: original text not found once")
+            missed += 1
+            continue
+        (rtl / name).write_text(text.replace(original, faulty))
+        result = subprocess.run(["make", "-j1", "-C", str(HERE), f"RTL={rtl}", f"BUILD={build}"],
+                                capture_output=True, text=True, timeout=600)
+        lines = result.stdout.splitlines()
+        # The model check runs after a failing testbench too, so both kinds of failure are listed
+        if (build / "packets.txt").exists() and not any("packets checked" in line for line in lines):
+            model = subprocess.run([sys.executable, str(HERE / "check.py"), str(build)],
+                                   capture_output=True, text=True, timeout=600)
+            lines += model.stdout.splitlines()
+        failed = {}
+        for line in lines:
+            if line.startswith("FAIL [") and "]" in line:
+                tag = line[6:line.index("]")]
+                failed[tag] = failed.get(tag, 0) + 1
+        caught = check in failed and result.returncode != 0
+        if not caught:
+            missed += 1
+        detail = ", ".join(f"{tag} {count}" for tag, count in sorted(failed.items())) or "no failing check"
+        print(f"MUTANT {index} [{check}]: {'caught' if caught else 'MISSED'} ({detail})")
+    print(f"{len(FAULTS) - missed} of {len(FAULTS)} faults caught by their check")
+    return 1 if missed else 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff --git a/tests/unit/cap_tap/tb.sv b/tests/unit/cap_tap/tb.sv
index 782408d..e3b6029 100644
--- a/tests/unit/cap_tap/tb.sv
+++ b/tests/unit/cap_tap/tb.sv
@@ -3,7 +3,7 @@
 
 module tb;
 
-  localparam int WATCHDOG = 1000000;
+  localparam int WATCHDOG = 4000000;
 
   logic        clk = 1'b0;
   logic        rst_n = 1'b0;
@@ -11,6 +11,7 @@ module tb;
   logic [3:0]  tap_sel = '0;
   logic [1:0]  phase = '0;
   logic        cap_start = 1'b0;
+  logic        cap_cancel = 1'b0;
   logic        tready = 1'b0;
 
   logic        ing_valid = 1'b0;
@@ -119,6 +120,7 @@ module tb;
     .slot_busy       (slot_busy),
     .cap_tap_sel     (tap_sel),
     .cap_start       (cap_start),
+    .cap_cancel      (cap_cancel),
     .cap_valid       (cap_valid),
     .cap_word        (cap_word),
     .cap_number      (cap_number),
@@ -245,6 +247,48 @@ module tb;
     end
   end
 
+  // Cancel outcome, cancelled packets and gaps inside a capture packet
+  logic cancel_due = 1'b0;
+  logic active_before = 1'b0;
+  logic last_before = 1'b0;
+  logic cancelled_quiet = 1'b0;
+  logic in_capture_packet = 1'b0;
+
+  always @(posedge clk) begin
+    if (rst_n) begin
+      if (cancel_due && cap_active) begin
+        $display("FAIL [cancel outcome] cap_active still 1 after a cancel with tvalid 0 at %0t", $time);
+        errors++;
+      end
+      if (active_before && !cap_active && !cancel_due && !last_before) begin
+        $display("FAIL [cancel outcome] cap_active fell without a last word or a cancel at %0t", $time);
+        errors++;
+      end
+      if (cancelled_quiet && tvalid) begin
+        $display("FAIL [cancelled packet] word %08h offered after a cancel at %0t", tdata, $time);
+        errors++;
+      end
+      if (in_capture_packet && !tvalid) begin
+        $display("FAIL [gap] tvalid low inside a capture packet at %0t", $time);
+        errors++;
+      end
+
+      cancel_due <= cap_cancel && cap_active && !tvalid;
+      active_before <= cap_active;
+      last_before <= tvalid && tready && tlast;
+      if (cap_cancel && cap_active && !tvalid) begin
+        cancelled_quiet <= 1'b1;
+      end else if (cap_start) begin
+        cancelled_quiet <= 1'b0;
+      end
+      if (tvalid && tready && tlast) begin
+        in_capture_packet <= 1'b0;
+      end else if (tvalid && words_in_packet == 0 && tdata[31:28] == 4'h2) begin
+        in_capture_packet <= 1'b1;
+      end
+    end
+  end
+
   task automatic capture(input integer tap, input integer start_phase);
     integer waited;
     waited = 0;
@@ -307,6 +351,203 @@ module tb;
     done_valid = 1'b0;
   endtask
 
+  // One capture with a cap_cancel pulse in cycle offset, counted from the cap_start cycle (0).
+  // A negative offset sends no pulse and measures the fill and offer cycles instead.
+  integer fill_cycle;
+  integer offer_cycle;
+  logic   active_seen;
+  logic   took_effect;
+
+  task automatic cancel_run(input integer tap, input integer start_phase, input integer offset,
+                            input integer mode);
+    integer k;
+    integer words;
+    integer waited;
+    logic   valid_seen;
+    logic   done;
+
+    waited = 0;
+    while (!cap_ready && waited < 5000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (!cap_ready) begin
+      $display("FAIL [after cancel] capture not ready before offset %0d", offset);
+      errors++;
+    end
+
+    // Tap 2 keeps every fourth item, so a fixed start keeps the timing of every run the same
+    while (u_cap_tap.tap_count[2][1:0] != 2'd3) begin
+      @(negedge clk);
+    end
+    ready_mode = mode;
+    tap_sel = 4'(tap);
+    phase = 2'(start_phase);
+    recorded = 1'b0;
+    cap_start = 1'b1;
+
+    k = 0;
+    words = 0;
+    fill_cycle = -1;
+    offer_cycle = -1;
+    took_effect = 1'b0;
+    active_seen = 1'b0;
+    valid_seen = 1'b0;
+    done = 1'b0;
+    while (!done) begin
+      if (k == 1) begin
+        cap_start = 1'b0;
+      end
+      if (k == 2) begin
+        $fwrite(packets_file, "C %0d %0d %0d\n", tap, start_phase, start_count);
+      end
+      if (cap_active && cap_valid && words < 512) begin
+        words++;
+        if (words == 512) begin
+          fill_cycle = k;
+        end
+      end
+      if (tvalid && offer_cycle < 0 && k > 0) begin
+        offer_cycle = k;
+      end
+
+      cap_cancel = k == offset;
+      if (k == offset) begin
+        active_seen = cap_active;
+        valid_seen = tvalid;
+        took_effect = cap_active && !tvalid;
+      end
+
+      // Two cycles to the registered conditions
+      if (took_effect && k == offset + 1 && (cap_active || cap_ready)) begin
+        $display("FAIL [cancel outcome] offset %0d: cap_active %0d cap_ready %0d in the cycle after the pulse",
+                 offset, cap_active, cap_ready);
+        errors++;
+      end
+      if (took_effect && k == offset + 2 && !(cap_ready && stream_idle)) begin
+        $display("FAIL [cancel outcome] offset %0d: cap_ready %0d stream_idle %0d two cycles after the pulse",
+                 offset, cap_ready, stream_idle);
+        errors++;
+      end
+
+      // A packet already offered waits for the sink
+      if (!took_effect && active_seen && valid_seen && k == offset + 1 && mode == 0
+          && !(cap_active && tvalid)) begin
+        $display("FAIL [cancel outcome] offset %0d: stalled packet left the stream", offset);
+        errors++;
+      end
+      if (mode == 0 && offer_cycle >= 0 && k >= offset + 20 && k >= offer_cycle + 20) begin
+        ready_mode = 2;
+      end
+
+      done = k >= offset + 8 && (took_effect || (k > 1 && !cap_active));
+      if (k > 60000) begin
+        $display("FAIL [cancel sweep] offset %0d: capture did not finish", offset);
+        errors++;
+        done = 1'b1;
+      end
+      @(negedge clk);
+      k++;
+    end
+    cap_cancel = 1'b0;
+    ready_mode = 2;
+    if (took_effect) begin
+      $fwrite(packets_file, "X\n");
+    end else begin
+      wait_idle();
+    end
+  endtask
+
+  // Sweep of one tready mode against the reference timing of tap 2
+  integer fill_reference;
+  integer offer_reference;
+  integer effect_runs = 0;
+  integer kept_runs = 0;
+  integer sweep_hits [string];
+  integer follow_tap [4] = '{2, 0, 6, 1};
+
+  function automatic string sweep_case(input integer offset);
+    if (offset == 0) return "cap_start cycle";
+    if (offset > offer_reference && !active_seen) return "after the packet";
+    if (offset < fill_reference) return "fill";
+    if (offset == fill_reference) return "512th word";
+    if (offset < offer_reference - 1) return "read-out before the offer";
+    if (offset == offer_reference - 1) return "cycle before the offer";
+    if (offset == offer_reference) return "first word offered";
+    return "packet on the stream";
+  endfunction
+
+  task automatic cancel_sweep(input integer mode);
+    integer offsets [$];
+    integer run;
+    string  name;
+
+    offsets = '{0, 1, 2, 3, 5, 64, 300};
+    for (int k = fill_reference - 2; k <= offer_reference + 3; k++) begin
+      offsets.push_back(k);
+    end
+    offsets.push_back(offer_reference + 20);
+    offsets.push_back(offer_reference + 400);
+    offsets.push_back(offer_reference + 700);
+
+    run = 0;
+    foreach (offsets[n]) begin
+      cancel_run(2, 3, offsets[n], mode);
+      name = $sformatf("%s, tready mode %0d, effect %0d", sweep_case(offsets[n]), mode, took_effect);
+      sweep_hits[name] = sweep_hits.exists(name) ? sweep_hits[name] + 1 : 1;
+      if (took_effect) begin
+        effect_runs++;
+      end else begin
+        kept_runs++;
+      end
+      if (took_effect != (offsets[n] > 0 && offsets[n] < offer_reference)) begin
+        $display("FAIL [cancel sweep] offset %0d (%s): effect %0d", offsets[n], sweep_case(offsets[n]),
+                 took_effect);
+        errors++;
+      end
+      if ((fill_cycle >= 0 && fill_cycle != fill_reference)
+          || (offer_cycle >= 0 && offer_cycle != offer_reference)) begin
+        $display("FAIL [cancel sweep] offset %0d: fill %0d offer %0d, reference %0d and %0d", offsets[n],
+                 fill_cycle, offer_cycle, fill_reference, offer_reference);
+        errors++;
+      end
+
+      // The next capture must be whole
+      capture(follow_tap[run % 4], run % 4);
+      wait_idle();
+      run++;
+    end
+  endtask
+
+  // A message with a cancel pulse in cycle offset after its done_valid, tready low until then
+  task automatic message_cancel(input integer offset);
+    logic [15:0] count_before;
+
+    count_before = msg_count;
+    rx_enable = 1'b1;
+    ready_mode = 0;
+    for (int w = 0; w < 6; w++) begin
+      write_word(3, w, (w == 5) ? 32'h00000015 : {8'(4 * w + 4), 8'(4 * w + 3), 8'(4 * w + 2),
+                                                  8'(4 * w + 1)});
+    end
+    $fwrite(packets_file, "M 8\n");
+    complete(3, 21, 100, 5000);
+    rx_enable = 1'b0;
+    repeat (offset) @(negedge clk);
+    cap_cancel = 1'b1;
+    @(negedge clk);
+    cap_cancel = 1'b0;
+    repeat (20) @(negedge clk);
+    if (cap_active || msg_count != count_before + 16'd1 || slot_busy != 16'h0008 || !tvalid
+        || tdata != 32'h13150064) begin
+      $display("FAIL [cancel without capture] offset %0d: active %0d count %0d busy %04h tvalid %0d tdata %08h",
+               offset, cap_active, msg_count, slot_busy, tvalid, tdata);
+      errors++;
+    end
+    ready_mode = 2;
+    wait_idle();
+  endtask
+
   string directory;
   logic [31:0] counted;
 
@@ -433,6 +674,38 @@ module tb;
     end
     wait_idle();
 
+    // Cancel without a capture, from the cycle after done_valid to a stalled header
+    for (int offset = 0; offset < 10; offset++) begin
+      message_cancel(offset);
+    end
+    message_cancel(40);
+
+    // Cancel sweep
+    cancel_run(2, 3, -1, 1);
+    fill_reference = fill_cycle;
+    offer_reference = offer_cycle;
+    $display("cancel sweep: 512th word in cycle %0d, first word offered in cycle %0d", fill_reference,
+             offer_reference);
+    for (int mode = 0; mode < 3; mode++) begin
+      cancel_sweep(mode);
+    end
+
+    // Cancels during the fill of other taps, then a capture of the same tap
+    for (int tap = 0; tap < 7; tap += 3) begin
+      cancel_run(tap, 1, (tap == 3) ? 2000 : 450, 2);
+      if (!took_effect) begin
+        $display("FAIL [cancel sweep] tap %0d: cancel during the fill had no effect", tap);
+        errors++;
+      end
+      capture(tap, 1);
+      wait_idle();
+    end
+
+    foreach (sweep_hits[name]) begin
+      $display("cancel sweep: %0d x %s", sweep_hits[name], name);
+    end
+    $display("cancel sweep: %0d cancels took effect, %0d did not", effect_runs, kept_runs);
+
     $fclose(packets_file);
     $display("cap_tap/msg_buf: testbench checks %0d errors", errors);
     if (errors == 0) begin
